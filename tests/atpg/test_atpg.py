#!/usr/bin/env python3
"""The ATPG must classify the faults of three small netlists as counted by hand and fail every bad input."""
import argparse
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from selftest import Case, broken, edited, place, run_cases, stub  # noqa: E402

INPUTS = os.path.dirname(os.path.abspath(__file__))
WORK = os.path.join(ROOT, "build", "scripts", "tests", "atpg")
SCRIPT = os.path.join(ROOT, "scripts", "atpg.py")


def chains(**changes):
    description = json.load(open(os.path.join(INPUTS, "chains.json")))
    description["chains"][0].update(changes)
    return json.dumps(description)


def netlist(name, *edits):
    return edited(os.path.join(INPUTS, f"{name}.v"), *edits)


# a DLLx1 lockup latch between the two flops of the detectable netlist
LOCKUP = [(" wire q1;", " wire q1;\n wire q0_held;"),
          ("    .SI(q0));", "    .SI(q0_held));\n DLLx1_ASAP7_75t_L u_lockup (.CLK(clk),\n    .D(q0),\n    .Q(q0_held));")]


# A stand-in for Verilator whose bench prints scan_out and the outputs at 0 in every cycle.
WRONG_SIMULATOR = r"""
for argument in "$@"; do
  case "$argument" in *atpg_bench.sv) bench="$argument" ;; esac
  if [ "$previous" = "-Mdir" ]; then folder="$argument"; fi
  previous="$argument"
done
cycles=$(grep -o 'cycle < [0-9]*' "$bench" | grep -o '[0-9]*$')
mkdir -p "$folder"
cat > "$folder/atpg_bench" <<END
#!/bin/sh
i=0
while [ \$i -lt $cycles ]; do echo "S \$i 0 0"; i=\$((i + 1)); done
echo "ATPG BENCH DONE"
END
chmod +x "$folder/atpg_bench"
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", required=True)
    engine = os.path.abspath(parser.parse_args().engine)

    stubs = os.path.join(WORK, "stubs")
    broken(stubs, "atpg_engine", "garbled")
    stub(os.path.join(stubs, "sleeping"), "atpg_engine", "sleep 30")
    stub(os.path.join(stubs, "silent"), "atpg_engine", "exit 0")
    wrong = stub(os.path.join(stubs, "wrong"), "verilator", WRONG_SIMULATOR)

    # name, netlist, chain file, extra arguments, expected exit, text the output must hold, PATH, engine
    table = [
        ("detectable faults", netlist("detectable"), chains(), [], 0,
         "detected 30 of 30: fault coverage 100.00%, test coverage 100.00%"),
        ("detectable faults by class", netlist("detectable"), chains(), [], 0,
         "detected by patterns                                   14"),
        ("redundant faults", netlist("redundant"), chains(), [], 0,
         "detected 30 of 36: fault coverage 83.33%, test coverage 100.00% (untestable 6)"),
        ("redundant fault of the absorbed AND", netlist("redundant"), chains(), [], 0,
         "redundant                                              6"),
        ("lockup latch held transparent", netlist("detectable", *LOCKUP), chains(), [], 0,
         "detected 35 of 36: fault coverage 97.22%, test coverage 97.22% (untestable 0)"),
        ("lockup latch held transparent by its clock buffer",
         netlist("detectable", *LOCKUP, (" wire q0_held;", " wire q0_held;\n wire lockup_clk;"),
                 (" DLLx1_ASAP7_75t_L u_lockup (.CLK(clk),",
                  " BUFx2_ASAP7_75t_L u_lockup_clock (.A(clk),\n    .Y(lockup_clk));\n"
                  " DLLx1_ASAP7_75t_L u_lockup (.CLK(lockup_clk),")), chains(), [], 0,
         "lockup latch held transparent (shifts at zero delay)   3"),
        ("captured values agree with Verilator", netlist("detectable"), chains(), ["--validate", "4"], 0,
         "9 of 9 known bits agree"),
        ("captured values differ from the simulation", netlist("detectable"), chains(), ["--validate", "4"], 1,
         "captured bits differ from the independent simulation", wrong),
        ("unknown cell", netlist("detectable", ("AND2x2_ASAP7_75t_L", "AND2x9_ASAP7_75t_L")), chains(), [], 1,
         "could not run (unknown cell AND2x9_ASAP7_75t_L (instance u_and)"),
        ("chain names a flop that is not in the netlist", netlist("detectable"), chains(flops=["f0", "f9"]), [], 1,
         "chain chain0 names f9, which is no flip-flop of the netlist"),
        ("chain order against the netlist", netlist("detectable"), chains(flops=["f1", "f0"]), [], 1,
         "the netlist does not match the chain file"),
        ("flop on no chain", netlist("detectable"), chains(flops=["f0"], length=1), [], 1,
         "could not run (chain chain0: scan_out does not trace back to f0"),
        ("chain length stated wrong", netlist("detectable"), chains(length=3), [], 1,
         "chain chain0 states 3 flops and lists 2"),
        ("unparsed netlist statement", netlist("detectable", (" wire n1;", " wire n1;\n bogus;")), chains(), [], 1,
         "unparsed statement bogus"),
        ("undriven net", netlist("detectable", (".A(a),", ".A(floating),")), chains(), [], 1,
         "net floating has no driver"),
        ("unreadable chain file", netlist("detectable"), "{ not json", [], 1, "could not run (can't read"),
        ("missing netlist", None, chains(), [], 1, "could not run (no netlist at"),
        ("engine time limit", netlist("detectable"), chains(), ["--time-limit", "0", "--random-words", "0"], 1,
         "the engine stopped at its time limit"),
        ("engine crash", netlist("detectable"), chains(), [], 1, "crashed (SIGSEGV)", None,
         os.path.join(stubs, "crashing", "atpg_engine")),
        ("engine without results", netlist("detectable"), chains(), [], 1, "could not run (no engine results", None,
         os.path.join(stubs, "silent", "atpg_engine")),
        ("engine time-out", netlist("detectable"), chains(), ["--timeout", "2"], 1, "timed out", None,
         os.path.join(stubs, "sleeping", "atpg_engine")),
        ("no Liberty", netlist("detectable"), chains(), [], 1, "FLOW_HOME is not set", None, None, {"FLOW_HOME": ""}),
    ]
    cases = []
    for number, row in enumerate(table):
        name, text, description, extra, expected, wanted = row[:6]
        path = row[6] if len(row) > 6 else None
        chosen = row[7] if len(row) > 7 and row[7] else engine
        environment = row[8] if len(row) > 8 else {}
        work = os.path.join(WORK, f"case{number}")
        netlist_file = place(os.path.join(work, "tiny.v"), text)
        chain_file = place(os.path.join(work, "chains.json"), description)
        arguments = ["--chains", chain_file, "--netlist", netlist_file, "--engine", chosen,
                     "--work", os.path.join(work, "run")] + extra
        cases.append(Case(name, arguments, expected, wanted, path, environment))
    return run_cases("test_atpg.py", SCRIPT, "ATPG", cases)


if __name__ == "__main__":
    sys.exit(main())
