#!/usr/bin/env python3
"""Flat timing must read a two-copy hierarchy with and without parasitics, and fail every bad input or setting.

The SPEF of each level is written here from its netlist, one lumped
capacitance and a star of resistors a net, so that no parasitics are committed.
"""
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from selftest import CASES, Case, edited, broken, place, run_cases, stub  # noqa: E402

INPUTS = os.path.join(CASES, "flat_timing")
WORK = os.path.join(ROOT, "build", "scripts", "tests", "flat_timing")
SCRIPT = os.path.join(ROOT, "scripts", "flat_timing.py")
OUTPUT_PINS = {"Y", "QN", "Q"}


def module_text(path):
    return re.sub(r"//[^\n]*", "", open(path).read())


def port_directions(text):
    return {name: direction for direction, name in re.findall(r"^\s*(input|output)\s+(\w+);", text, re.M)}


def spef(path, blocks, left_out=()):
    """Lumped SPEF of one module; block instances take their pin directions from the block's ports."""
    text = module_text(path)
    design = re.search(r"module (\w+)", text).group(1)
    ports = port_directions(text)
    nets = {name: [("*P", name, "I" if direction == "input" else "O")] for name, direction in ports.items()}
    for cell, instance, body in re.findall(r"^\s*(\w+)\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
        for pin, net in re.findall(r"\.(\w+)\((\w+)\)", body):
            if cell in blocks:
                direction = "O" if blocks[cell][pin] == "output" else "I"
            else:
                direction = "O" if pin in OUTPUT_PINS else "I"
            nets.setdefault(net, []).append(("*I", f"{instance}:{pin}", direction))
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
             '*VERSION ""', '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", ""]
    for net, connections in nets.items():
        if net in left_out or len(connections) < 2:
            continue
        lines += [f"*D_NET {net} 1.5", "*CONN"]
        lines += [f"{kind} {name} {direction}" for kind, name, direction in connections]
        lines += ["*CAP", f"1 {net}:1 1.5", "*RES"]
        lines += [f"{number} {name} {net}:1 0.05" for number, (_, name, _) in enumerate(connections, 1)]
        lines += ["*END", ""]
    return "\n".join(lines) + "\n"


def main():
    top_netlist = os.path.join(INPUTS, "pair_top.v")
    block_netlist = os.path.join(INPUTS, "pair_block.v")
    sdc = os.path.join(INPUTS, "pair_top.sdc")
    blocks = {"pair_block": port_directions(module_text(block_netlist))}

    # parasitics named by corner, as signoff writes them
    for corner in ("SS", "FF"):
        place(os.path.join(WORK, "top", f"{corner}.spef"), spef(top_netlist, blocks))
        place(os.path.join(WORK, "block", f"{corner}.spef"), spef(block_netlist, blocks))
        place(os.path.join(WORK, "short", f"{corner}.spef"), spef(block_netlist, blocks, left_out=("stage_2",)))
        place(os.path.join(WORK, "no_port_net", f"{corner}.spef"), spef(block_netlist, blocks, left_out=("data_in",)))
        good = os.path.join(WORK, "block", f"{corner}.spef")
        place(os.path.join(WORK, "feedthrough", f"{corner}.spef"),
              edited(good, ("*D_NET data_in 1.5\n*CONN\n", "*D_NET data_in 1.5\n*CONN\n*P data_out O\n")))
        place(os.path.join(WORK, "units", f"{corner}.spef"), edited(good, ("*C_UNIT 1 FF", "*C_UNIT 1 PF")))
    place(os.path.join(WORK, "old_names", "slow.spef"), spef(block_netlist, blocks))
    place(os.path.join(WORK, "old_names", "fast.spef"), spef(block_netlist, blocks))
    top_spef = os.path.join(WORK, "top", "{corner}.spef")
    block_spef = os.path.join(WORK, "block", "{corner}.spef")
    short_spef = os.path.join(WORK, "short", "{corner}.spef")
    fast_clock = place(os.path.join(WORK, "fast_clock.sdc"), edited(sdc, ("set period 400.0", "set period 100.0")))
    no_hold_margin = place(os.path.join(WORK, "no_hold_margin.sdc"), edited(sdc, ("-min 30.0", "-min 0.0")))
    unmatched = place(os.path.join(WORK, "unmatched.sdc"),
                      edited(sdc, ("{data_in spare_in}]\nset_input_delay -clock clk -min",
                                   "{data_in spare_in data_valid}]\nset_input_delay -clock clk -min")))

    garbled, crashing = broken(os.path.join(WORK, "stubs"), "sta",
                               "FLAT RESULT func SS setup fast 0.00 hold 1.00 0.00")

    # a timer whose port budgets' mean kept the blocks' registers: a good run's lines, with none left out
    kept_registers = stub(os.path.join(WORK, "stubs", "kept_registers"), "sta",
                          "printf '%s\\n' 'FLAT LINKED pair_top 12' 'FLAT ANNOTATION 0 0' 'FLAT REGISTERS 4 0' "
                          "'FLAT RESULT func SS setup 10.00 0.00 hold 10.00 0.00' 'FLAT DONE'")
    # a timer that left loads off the stitched networks: a good run's lines but for the partial count
    partial_loads = stub(os.path.join(WORK, "stubs", "partial_loads"), "sta",
                         "printf '%s\\n' 'FLAT LINKED pair_top 12' 'FLAT ANNOTATION 0 3' 'FLAT REGISTERS 4 2' "
                         "'FLAT RESULT func SS setup 10.00 0.00 hold 10.00 0.00' 'FLAT DONE'")

    netlists = ["--netlist", top_netlist, "--netlist", block_netlist]
    parasitics = ["--spef", top_spef, "--block-spef", f"pair_block={block_spef}"]
    plain = ["--top", "pair_top", "--modes", "func,shift", "--jobs", "3"]
    placed = plain + netlists + ["--sdc", sdc, "--no-parasitics"]
    # name, arguments, expected exit, text the output must hold, PATH
    table = [
        ("placed netlists without parasitics", placed, 0, "(no parasitics"),
        ("both copies with their SPEF", plain + netlists + ["--sdc", sdc] + parasitics, 0,
         "block SPEF under u_block0, u_block1"),
        ("the nets across the blocks' edges stitched", plain + netlists + ["--sdc", sdc] + parasitics, 0,
         "SS: 6 block pins stitched into the top's nets"),
        ("a port net left out of the block's SPEF", plain + netlists + ["--sdc", sdc, "--spef", top_spef,
                                                                        "--block-spef",
                                                                        f"pair_block={os.path.join(WORK, 'no_port_net', '{corner}.spef')}"],
         1, "could not run (block pins without parasitics at SS)"),
        ("a block port net joining two ports", plain + netlists + ["--sdc", sdc, "--spef", top_spef, "--block-spef",
                                                                   f"pair_block={os.path.join(WORK, 'feedthrough', '{corner}.spef')}"],
         1, "a feedthrough"),
        ("a block SPEF in other units", plain + netlists + ["--sdc", sdc, "--spef", top_spef, "--block-spef",
                                                            f"pair_block={os.path.join(WORK, 'units', '{corner}.spef')}"],
         1, "could not run (stitching the SS SPEF: *C_UNIT"),
        ("loads left off the stitched networks", plain + netlists + ["--sdc", sdc] + parasitics, 1,
         "3 drivers with loads off their parasitic network", partial_loads),
        ("clock too fast for the block's path", plain + netlists + ["--sdc", fast_clock, "--no-parasitics"], 1,
         "func SS: setup -"),
        ("input without hold margin", plain + netlists + ["--sdc", no_hold_margin, "--no-parasitics"], 1, "hold -"),
        ("SDC names a port that is not there", plain + netlists + ["--sdc", unmatched, "--no-parasitics"], 1,
         "the SDC names what is not in the design: port data_valid"),
        ("a net left out of the block's SPEF", plain + netlists + ["--sdc", sdc, "--spef", top_spef,
                                                                   "--block-spef", f"pair_block={short_spef}"],
         1, "loaded drivers without parasitics"),
        ("block netlist missing", plain + ["--netlist", top_netlist, "--sdc", sdc, "--no-parasitics"], 1,
         "no netlist or Liberty for pair_block"),
        ("SPEF named slow and fast, not SS and FF",
         plain + netlists + ["--sdc", sdc, "--spef", top_spef, "--block-spef",
                             f"pair_block={os.path.join(WORK, 'old_names', '{corner}.spef')}"], 1,
         "could not run (no SS SPEF"),
        ("SPEF of a block that is not there", plain + netlists + ["--sdc", sdc, "--spef", top_spef,
                                                                  "--block-spef", f"other_block={block_spef}"],
         1, "could not run (pair_top has no copy of other_block)"),
        ("no SPEF and no flag", plain + netlists + ["--sdc", sdc], 1, "could not run (no SPEF for the top"),
        ("SDC missing", plain + netlists + ["--sdc", f"{WORK}/none.sdc", "--no-parasitics"], 1,
         "could not run (no SDC"),
        ("blocks' registers kept in the port budgets' mean", plain + netlists + ["--sdc", sdc] + parasitics, 1,
         "the blocks' registers were not left out of the port budgets' mean", kept_registers),
        ("no timer", placed, 1, "sta is not installed", "/nonexistent"),
        ("unparsed result line", placed, 1, "unparsed line in", garbled),
        ("timer crash", placed, 1, "sta crashed (SIGSEGV)", crashing),
        ("time-out", placed + ["--timeout", "1"], 1, "timed out"),
    ]
    cases = []
    for number, (name, arguments, expected, wanted, *path) in enumerate(table):
        work = ["--work", os.path.join(WORK, f"case{number}")]
        cases.append(Case(name, work + arguments, expected, wanted, *path))
    return run_cases("test_flat_timing.py", SCRIPT, "FLAT TIMING", cases)


if __name__ == "__main__":
    sys.exit(main())
