#!/usr/bin/env python3
"""The four-state simulation must pass a clean unit and fail every bad input or setting."""
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from selftest import CASES, Case, edited, broken, place, run_cases  # noqa: E402

INPUTS = os.path.join(CASES, "xprop")
WORK = os.path.join(ROOT, "build", "scripts", "tests", "xprop")
SCRIPT = os.path.join(ROOT, "scripts", "xprop_sim.py")
OUTPUTS = "busy,done,flag"


def source(*edits):
    return edited(os.path.join(INPUTS, "xprop_unit.sv"), *edits)


def case(number, name, text, reset, extra, expected, wanted, path=None):
    """Writes the case's source and design description; text None leaves the source out."""
    work = os.path.join(WORK, f"case{number}")
    source_file = place(os.path.join(work, "xprop_unit.sv"), text)
    description = json.load(open(os.path.join(INPUTS, "xprop_unit.json")))
    description["reset"].update(reset)
    description["files"] = [os.path.relpath(source_file, ROOT)]
    design_file = place(os.path.join(work, "design.json"), json.dumps(description))
    outputs = [] if "--outputs" in extra else ["--outputs", OUTPUTS]
    arguments = ["--design", design_file, "--work", os.path.join(work, "run")] + outputs + extra
    return Case(name, arguments, expected, wanted, path)


def main():
    garbled, crashing = broken(os.path.join(WORK, "stubs"), "vvp", "XPROP SAMPLES busy many 0")
    # name, source, reset changes, extra arguments, expected exit, text the output must hold, PATH
    table = [
        ("clean unit", source(), {}, [], 0, "XPROP PASS"),
        ("state flop without reset", source(("      busy <= 1'b0;\n      count", "      count")), {}, [], 1,
         "unknown after reset on busy"),
        ("memory data on an output", source(("assign flag = read_valid && ^read_data;",
                                             "assign flag = ^read_data;")), {}, [], 1,
         "unknown after reset on flag"),
        ("reset of the wrong polarity", source(), {"active": "high"}, [], 1, "unknown after reset on busy"),
        ("output not in the design", source(), {}, ["--outputs", "busy,ready"], 1,
         "could not run (xprop_unit has no output ready)"),
        ("source Icarus can't read", source(("  logic [1:0] count;", "  logic [1:0] count\n")), {}, [], 1,
         "could not run (iverilog exited"),
        ("missing source", None, {}, [], 1, "could not run (no source or model"),
        ("no simulator", source(), {}, [], 1, "could not run", "/nonexistent"),
        ("unparsed sample line", source(), {}, [], 1, "could not run (unparsed line 1", garbled),
        ("simulator crash", source(), {}, [], 1, "could not run (vvp crashed (SIGSEGV)", crashing),
        ("time-out", source(), {}, ["--cycles", "20000000", "--timeout", "2"], 1, "timed out"),
    ]
    cases = [case(number, *row) for number, row in enumerate(table)]
    return run_cases("test_xprop.py", SCRIPT, "XPROP", cases)


if __name__ == "__main__":
    sys.exit(main())
