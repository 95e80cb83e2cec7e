#!/usr/bin/env python3
"""flow/common/eco_vt.tcl must swap cells between flavours only in place, and stop on bad inputs.

vt.tcl places the six-cell block of tests/eco_route_held in ASAP7 LVT with the SLVT views read.
The footprint test must find BUFx2's LVT and SLVT masters alike (implants aside) and BUFx2 and
BUFx3 different, and a master that is not loaded different too. A swap must change the master
and leave every pin's shape where it was. The setup repair by swaps must better a path that a
20 ps limit fails, by SLVT cells alone. A swap must stop on a cell that is not there, on a
flavour whose views are not read, on the flavour that the cell has, and a missing LEF must stop
the reading.
"""
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
WORK = os.path.join(ROOT, "build", "scripts", "tests", "eco_vt")
SCRIPT = os.path.join(ROOT, "tests", "eco_vt", "vt.tcl")


def run(case):
    if not os.environ.get("FLOW_HOME"):
        sys.exit("test_eco_vt: FLOW_HOME is not set")
    folder = os.path.join(WORK, case)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    # the settings that the block's route reads (tests/eco_route_held)
    env = dict(os.environ, TEST_CASE=case, MIN_ROUTING_LAYER="M2", MIN_CLK_ROUTING_LAYER="M4", MAX_ROUTING_LAYER="M7")
    log = os.path.join(folder, "vt.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", SCRIPT], env=env,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=600, cwd=folder)
    with open(log) as handle:
        text = handle.read()
    # openroad -exit returns 0 after a script error, so a case counts as stopped by the error line
    stopped = "eco_vt.tcl:" in text and ("Error" in text or "ERROR" in text)
    return result.returncode, stopped, text, log


def main():
    failures = []
    checks = [
        ("footprints", [r"RESULT same BUFx2 L SL 1", r"RESULT same BUFx2 BUFx3 0", r"RESULT same BUFx2 unknown 0"]),
        ("swap", [r"RESULT master BUFx2_ASAP7_75t_SL", r"RESULT pins kept 1", r"RESULT swaps 1"]),
        ("setup", [r"RESULT setup (-?[0-9.]+) -> (-?[0-9.]+) ps, ([1-9][0-9]*) swaps",
                   r"RESULT swapped \S+ \S+_ASAP7_75t_SL"]),
    ]
    for case, patterns in checks:
        code, stopped, text, log = run(case)
        missing = [pattern for pattern in patterns if not re.search(pattern, text)]
        if code or stopped or missing:
            failures.append(f"{case}: exit {code}, missing {missing} ({log})")
            continue
        if case == "setup":
            match = re.search(patterns[0], text)
            if float(match.group(2)) <= float(match.group(1)):
                failures.append(f"{case}: setup did not improve ({match.group(0)})")
                continue
            print(f"{case}: {match.group(0)[7:]}")
        else:
            print(f"{case}: as expected")
    for case, message in (("no_cell", "no cell b9"), ("no_flavour", "no master BUFx2_ASAP7_75t_R"),
                          ("same", "is BUFx2_ASAP7_75t_L already"), ("missing_lef", "no LEF")):
        code, stopped, text, log = run(case)
        if not stopped or message not in text:
            failures.append(f"{case}: expected the script to stop with '{message}' ({log})")
        else:
            print(f"{case}: stopped with '{message}'")
    if failures:
        print("test_eco_vt: FAIL\n  " + "\n  ".join(failures))
        return 1
    print("test_eco_vt: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
