#!/usr/bin/env python3
"""Four-state simulation in Icarus: no control output is unknown after reset.

    xprop_sim.py                                   the top's RTL, from design.json
    xprop_sim.py --design designs/peu_slice.json   the partition's RTL
    xprop_sim.py --netlist peu.v --netlist peu_slice.v    a netlist of the design named in --design
    xprop_sim.py --design designs/peu_slice.json --odb 6_final.odb
"""
import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import asap7_models  # noqa: E402
from sim_common import (ROOT, CheckError, guarded, load_json, marker_lines, need_file, ports,  # noqa: E402
                        relative, run, table, write_netlist, write_report)

# the specification's minimum reset of the core clock, in its cycles
RESET_CYCLES = 16
TAP_RESET_PERIODS = 2
TAP_RESET_EDGES = 5

CONTROL_OUTPUTS = {
    "peu": ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "cmd_valid", "cpl_ready", "tdo"],
    "peu_slice": ["res_valid", "sts_busy", "sts_done", "sts_tag_error", "sts_parity_error", "bist_done",
                  "op_credit"],
}
MEMORY_MODELS = [os.path.join(ROOT, "tb", "models", name) for name in ("fakeram_256x64.sv", "fakeram7_256x32.sv")]


def load_design(path):
    design = load_json(path, "design description")
    for key in ("top", "files", "clocks", "reset"):
        if not design.get(key):
            raise CheckError(f"{relative(path)} has no {key}")
    return design


def bench(path, top, dut_ports, design, outputs, cycles, fixed):
    clocks = [(clock["port"], float(clock["period_ns"])) for clock in design["clocks"]]
    main_clock, main_period = clocks[0]
    reset = design["reset"]
    resets = [(reset["port"], reset["active"])] + [(item["port"], item["active"])
                                                 for item in design.get("more_resets") or []]
    tap = all(name in dut_ports for name in ("tck", "tms", "tdo")) and "tck" in dict(clocks)

    lines = ["`timescale 1ns/1ps", "module xprop_bench;"]
    for name, (direction, msb, lsb) in dut_ports.items():
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  {'wire' if direction == 'output' else 'logic'} {width}{name};")
    lines.append("  logic checking = 1'b0;")
    lines.append("  logic tap_checking = 1'b0;")
    for name, period in clocks:
        lines.append(f"  initial {name} = 1'b0;")
        lines.append(f"  always #{period / 2:.4f} {name} = ~{name};")
    held = {name for name, _ in clocks} | {name for name, _ in resets} | ({"tms"} if tap else set())
    for name, (direction, msb, lsb) in dut_ports.items():
        if direction == "input" and name not in held:
            width = msb - lsb + 1 if msb is not None else 1
            lines.append(f"  assign {name} = {{{width}{{1'b{fixed.get(name, 0)}}}}};")
    connections = ",\n".join(f"    .{name}({name})" for name in dut_ports)
    lines.append(f"  {top} dut (\n{connections}\n  );")

    # resets: each asserted from time 0
    lines.append("  initial begin")
    for name, active in resets:
        lines.append(f"    {name} = 1'b{0 if active == 'low' else 1};")
    if tap:
        lines.append("    tms = 1'b1;")
    lines.append("  end")
    for name, active in resets:
        if name == reset["port"]:
            lines += ["  initial begin",
                      f"    repeat ({RESET_CYCLES}) @(posedge {main_clock});",
                      f"    @(negedge {main_clock});",
                      f"    {name} = 1'b{1 if active == 'low' else 0};",
                      "    checking = 1'b1;",
                      f"    repeat ({cycles}) @(negedge {main_clock});",
                      "    $display(\"XPROP BENCH DONE\");",
                      "    $finish;",
                      "  end"]
        else:
            lines += ["  initial begin",
                      f"    #{TAP_RESET_PERIODS * dict(clocks).get('tck', main_period):.4f};",
                      f"    {name} = 1'b{1 if active == 'low' else 0};",
                      "  end"]
    if tap:
        lines += ["  initial begin",
                  f"    #{TAP_RESET_PERIODS * dict(clocks)['tck']:.4f};",
                  f"    repeat ({TAP_RESET_EDGES}) @(posedge tck);",
                  "    @(negedge tck);",
                  "    tms = 1'b0;",
                  "    tap_checking = 1'b1;",
                  "  end"]

    # samples: once a cycle of the main clock, tdo once a TCK cycle
    for name in outputs:
        if name == "tdo" and tap:
            event, enable = "posedge tck", "tap_checking"
        else:
            event, enable = f"negedge {main_clock}", "checking"
        lines += [f"  int samples_{name} = 0;",
                  f"  always @({event}) if ({enable}) begin",
                  f"    samples_{name}++;",
                  f"    if ((^{name}) === 1'bx)",
                  f"      $display(\"XPROP UNKNOWN {name} %0d %b %t\", samples_{name}, {name}, $time);",
                  "  end",
                  f"  final $display(\"XPROP SAMPLES {name} %0d %b\", samples_{name}, {name});"]
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    return tap


def omitted(log):
    """What Icarus left out or approximated, by message, with the number of places and the first one."""
    found = {}
    for line in log.splitlines():
        match = re.match(r"^(\S+?):(\d+): (?:vvp\.tgt )?sorry: (.*)$", line)
        if match:
            message = re.sub(r"'[^']*'", "'...'", match.group(3))
            found.setdefault(message, []).append(f"{relative(match.group(1))}:{match.group(2)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--netlist", action="append", default=[], help="netlist in place of the RTL (repeat)")
    parser.add_argument("--odb", action="append", default=[], help="database whose netlist OpenROAD writes")
    parser.add_argument("--models", action="append", default=[], help="more simulation models")
    parser.add_argument("--outputs", help="control outputs, comma-separated (default: the level's own list)")
    parser.add_argument("--set", action="append", default=[], metavar="PORT=0|1", help="value of another input")
    parser.add_argument("--cycles", type=int, default=400, help="cycles of the first clock after the reset")
    parser.add_argument("--work", help="build folder (default build/scripts/xprop/TOP_rtl or TOP_netlist)")
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds for each tool")
    arguments = parser.parse_args()

    started = time.time()
    kind = "netlist" if arguments.netlist or arguments.odb else "RTL"
    try:
        design = load_design(arguments.design)
        top = design["top"]
        outputs = arguments.outputs.split(",") if arguments.outputs else CONTROL_OUTPUTS.get(top)
        if not outputs:
            raise CheckError(f"no list of control outputs for {top}: give --outputs")
        work = arguments.work or os.path.join(ROOT, "build", "scripts", "xprop", f"{top}_{kind.lower()}")
        os.makedirs(work, exist_ok=True)
        netlists = list(arguments.netlist)
        for number, odb in enumerate(arguments.odb):
            netlists.append(write_netlist(odb, os.path.join(work, f"netlist_{number}.v"),
                                          os.path.join(work, f"netlist_{number}.log"), arguments.timeout))
        sources = netlists or [os.path.join(ROOT, path) for path in design["files"]]
        for path in sources + arguments.models:
            need_file(path, "source or model")
        dut_ports = ports(sources, top)
        for name in outputs:
            if dut_ports.get(name, ("",))[0] != "output":
                raise CheckError(f"{top} has no output {name}")
        fixed = {"scan_en": 0, "test_mode": 0}
        for item in arguments.set:
            name, _, value = item.partition("=")
            if value not in ("0", "1") or dut_ports.get(name, ("",))[0] != "input":
                raise CheckError(f"--set {item}: not an input of {top} set to 0 or 1")
            fixed[name] = int(value)

        bench_file = os.path.join(work, "xprop_bench.sv")
        tap = bench(bench_file, top, dut_ports, design, outputs, arguments.cycles, fixed)
        image = os.path.join(work, "xprop.vvp")
        log = run(["iverilog", "-g2012", "-gsupported-assertions", "-o", image, "-s", "xprop_bench", bench_file,
                   asap7_models.models()] + MEMORY_MODELS + arguments.models + sources,
                  os.path.join(work, "compile.log"), arguments.timeout)
        simulate_log = os.path.join(work, "simulate.log")
        output = run(["vvp", "-n", image], simulate_log, arguments.timeout)
        found = marker_lines(output, {"XPROP BENCH DONE": "XPROP BENCH DONE",
                                      "XPROP UNKNOWN": r"XPROP UNKNOWN (\w+) (\d+) ([01xz]+) +(\d+)",
                                      "XPROP SAMPLES": r"XPROP SAMPLES (\w+) (\d+) ([01xz]+)"}, simulate_log)
        if not found["XPROP BENCH DONE"]:
            raise CheckError("the simulation ended before its last cycle")
        samples = {name: (int(number), value) for name, number, value in found["XPROP SAMPLES"]}
        missing = [name for name in outputs if samples.get(name, (0,))[0] == 0]
        if missing:
            raise CheckError(f"no samples of {', '.join(missing)}")
    except CheckError as error:
        print(f"xprop_sim.py: {error}")
        print(f"XPROP FAIL: the simulation could not run ({str(error).splitlines()[0]})")
        return 1

    assertions = sum(len(re.findall(r"\b(?:assert|assume|cover)\s+property\b", open(path).read()))
                     for path in sources)
    if assertions:
        print(f"xprop_sim.py: Icarus skips the {assertions} concurrent assertions of the sources")
    for message, places in omitted(log).items():
        print(f"xprop_sim.py: Icarus left out or approximated in {len(places)} places ({places[0]} first): {message}")
    unknown = {}
    for name, number, value, _ in found["XPROP UNKNOWN"]:
        unknown.setdefault(name, []).append((int(number), value))
    rows = [("output", "samples", "unknown", "first unknown", "at the end")]
    for name in outputs:
        seen = unknown.get(name, [])
        first = f"sample {seen[0][0]}, {seen[0][1]}" if seen else "-"
        rows.append((name, samples[name][0], len(seen), first, samples[name][1]))
    text = table(rows)
    text += (f"\n\n{top} {kind}, {len(sources)} source files, reset {RESET_CYCLES} cycles, "
               f"{arguments.cycles} cycles checked after it{', TAP reset by trst_n and tms' if tap else ''}, "
               f"{time.time() - started:.0f} s\n")
    write_report(work, text)
    if unknown:
        names = ", ".join(f"{name} ({len(seen)} sample{'s' if len(seen) > 1 else ''})"
                          for name, seen in unknown.items())
        print(f"XPROP FAIL: unknown after reset on {names}")
        return 1
    print(f"XPROP PASS: {len(outputs)} control outputs of the {top} {kind} known in every sample after reset")
    return 0


if __name__ == "__main__":
    sys.exit(guarded(main, "XPROP", "xprop_sim.py"))
