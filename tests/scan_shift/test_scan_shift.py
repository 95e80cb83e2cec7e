#!/usr/bin/env python3
"""The scan shift simulation must pass a good pair of chains and fail every bad input or setting."""
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from selftest import CASES, Case, edited, broken, place, run_cases  # noqa: E402

INPUTS = os.path.join(CASES, "scan_shift")
WORK = os.path.join(ROOT, "build", "scripts", "tests", "scan_shift")
SCRIPT = os.path.join(ROOT, "scripts", "scan_shift.py")


def chains(**changes):
    description = json.load(open(os.path.join(INPUTS, "scan_pair_chains.json")))
    for key, value in changes.items():
        if key == "shift_value":
            description[key] = value
        else:
            index, field = key.split("_", 1)
            description["chains"][int(index.removeprefix("chain"))][field] = value
    return json.dumps(description)


# b_reg_3 on the falling edge, as the TAP's TDO flop is at the top
FALLING = (("wire mix, lock_0, lock_1;", "wire mix, lock_0, lock_1, clk_n;\n"
            " INVx1_ASAP7_75t_L clock_inverter (.A(clk), .Y(clk_n));"),
           ("b_reg_3 (.CLK(clk),", "b_reg_3 (.CLK(clk_n),"))


def netlist(*edits):
    return edited(os.path.join(INPUTS, "scan_pair.v"), *edits)


def case(number, name, text, description, extra, expected, wanted, path=None):
    """Writes the case's netlist and chain file; text None leaves the netlist out."""
    work = os.path.join(WORK, f"case{number}")
    netlist_file = place(os.path.join(work, "scan_pair.v"), text)
    chain_file = place(os.path.join(work, "chains.json"), description)
    arguments = ["--chains", chain_file, "--netlist", netlist_file, "--work", os.path.join(work, "run")] + extra
    return Case(name, arguments, expected, wanted, path)


def main():
    garbled, crashing = broken(os.path.join(WORK, "stubs"), "vvp", "SAMPLE 0 1?")
    # name, netlist, chain file, extra arguments, expected exit, text the output must hold, PATH
    table = [
        ("good pair", netlist(), chains(), [], 0, "SCAN SHIFT PASS"),
        ("flop left out of a chain", netlist((".SI(a2), .QN(a3)", ".SI(a1), .QN(a3)")), chains(), [], 1,
         "chain0 delivers after 5 inverted, not 6"),
        ("length stated wrong", netlist(), chains(chain1_length=7, chain1_inversions=7), [], 1,
         "chain1 delivers after 6, not 7 inverted"),
        ("inversion stated wrong", netlist(), chains(chain0_inversions=5), [], 1,
         "chain0 delivers after 6, not 6 inverted"),
        ("open scan input", netlist((".A(scan_in[1]), .Y(in_1)", ".A(1'bz), .Y(in_1)")), chains(), [], 1,
         "chain1: scan_out stays unknown"),
        ("unbalanced chains", netlist((".SI(b3), .QN(b4)", ".SI(b2), .QN(b4)")),
         chains(chain1_length=5, chain1_inversions=5), [], 1, "chain balance: 5 to 6 flops"),
        ("falling-edge flop listed", netlist(*FALLING), chains(chain1_falling_edge=["b_reg_3"]), [], 0,
         "SCAN SHIFT PASS"),
        ("falling-edge flop not listed", netlist(*FALLING), chains(), [], 1, "chain1 delivers after 5, not 6"),
        ("rising-edge flop listed as falling", netlist(), chains(chain0_falling_edge=["a_reg_3"]), [], 1,
         "chain0 delivers after 6, not 5"),
        ("falling-edge flop of another chain", netlist(), chains(chain0_falling_edge=["b_reg_3"]), [], 1,
         "could not run (chain chain0 lists falling-edge flops"),
        ("scan enable held off", netlist(), chains(shift_value=0), [], 1, "SCAN SHIFT FAIL"),
        ("missing netlist", None, chains(), [], 1, "could not run (no netlist or model"),
        ("unreadable chain file", netlist(), "{ not json", [], 1, "could not run (can't read"),
        ("no simulator", netlist(), chains(), [], 1, "could not run", "/nonexistent"),
        ("unparsed sample line", netlist(), chains(), [], 1, "could not run (unparsed line 1", garbled),
        ("simulator crash", netlist(), chains(), [], 1, "could not run (vvp crashed (SIGSEGV)", crashing),
        ("time-out", netlist(), chains(), ["--random-bits", "2000000", "--timeout", "2"], 1, "timed out"),
    ]
    cases = [case(number, *row) for number, row in enumerate(table)]
    return run_cases("test_scan_shift.py", SCRIPT, "SCAN SHIFT", cases)


if __name__ == "__main__":
    sys.exit(main())
