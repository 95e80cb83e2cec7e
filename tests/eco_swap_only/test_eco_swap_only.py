#!/usr/bin/env python3
"""flow/common/eco_swap_only.tcl must swap cells between flavours on a routed database, and stop on bad inputs.

build.tcl routes and fills the six-cell block of tests/eco_route_held in ASAP7 LVT and extracts it.
The script runs on that database and SPEF at a slow and a fast corner, as the flow's make run would
start it. With a swap file that swaps b2 to SLVT by eco_vt_swap it must report the one swap and write
6_1_fill.odb and 6_1_fill.sdc, in which b2 alone has a new master, no cell has moved and every wire
is as it was. It must stop when the swap file also moves a cell, adds a cell, removes a cell,
connects a pin to another net, changes a master outside eco_vt_swap or destroys a wire, and when ECO_SPEF or ECO_SWAP_TCL is empty.
"""
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
WORK = os.path.join(ROOT, "build", "scripts", "tests", "eco_swap_only")
TESTS = os.path.join(ROOT, "tests", "eco_swap_only")
SCRIPT = os.path.join(ROOT, "flow", "common", "eco_swap_only.tcl")
TIMEOUT = 20

FILL = ["FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]


def fresh(name):
    folder = os.path.join(WORK, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    return folder


def openroad(script, env, folder, log):
    """Exit code (None on a timeout) and output of one openroad run, single thread."""
    path = os.path.join(folder, log)
    with open(path, "w") as handle:
        try:
            code = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", script], env=env, cwd=folder,
                                  stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            code = None
    with open(path) as handle:
        return code, handle.read()


def build():
    """The routed block and its SPEF, or None with the reason."""
    folder = fresh("block")
    env = dict(os.environ, TEST_WORK=folder, MIN_ROUTING_LAYER="M2", MIN_CLK_ROUTING_LAYER="M4",
               MAX_ROUTING_LAYER="M7")
    code, text = openroad(os.path.join(TESTS, "build.tcl"), env, folder, "build.log")
    spef = os.path.join(folder, "routed.spef")
    if code != 0 or not os.path.isfile(os.path.join(folder, "routed.odb")) or not os.path.isfile(spef):
        return None, f"the block did not build, exit {code} ({folder}/build.log)"
    text = open(spef).read()
    index = re.search(r"^\*(\d+) n2$", text, re.M)
    if not index or f"*D_NET *{index.group(1)} " not in text:
        return None, f"the block's SPEF holds no parasitics of n2 ({spef})"
    return folder, ""


def environment(block, folder, case):
    """What the flow's make run gives the script, for the small block at a slow and a fast corner."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lib = os.path.join(platform, "lib", "NLDM")

    def libs(corner):
        return " ".join(os.path.join(lib, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib.gz")
                        for flavour in ("LVT", "SLVT") for group, date in (("INVBUF", "220122"), ("SIMPLE", "211120")))

    spef = os.path.join(block, "routed.spef")
    return dict(os.environ, TEST_CASE=case, SCRIPTS_DIR=os.path.join(os.environ["FLOW_HOME"], "scripts"),
                PLATFORM_TCL=os.path.join(platform, "liberty_suppressions.tcl"), CORNERS="slow fast",
                SLOW_LIB_FILES=libs("SS"), FAST_LIB_FILES=libs("FF"),
                ECO_SOURCE=os.path.join(block, "routed.odb"),
                ECO_VT_LEFS=os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
                ECO_SDC=os.path.join(TESTS, "tiny.sdc"), ECO_SPEF=f"slow {spef} fast {spef}",
                ECO_SWAP_TCL=os.path.join(TESTS, "swaps.tcl"), ECO_SETUP_MARGIN="10", ECO_HOLD_MARGIN="5",
                REPORTS_DIR=folder, RESULTS_DIR=folder,
                FILL_CELLS=" ".join(f"{cell}_ASAP7_75t_{flavour}" for flavour in ("L", "SL") for cell in FILL))


def inspect(database, folder, name):
    """Cells (name: master, location, orientation), filler count, routed flag and DEF nets of a database."""
    env = dict(os.environ, TEST_DB=database, TEST_DEF=os.path.join(folder, f"{name}.def"))
    code, text = openroad(os.path.join(TESTS, "inspect.tcl"), env, folder, f"inspect_{name}.log")
    if code != 0:
        return None
    cells = {}
    for match in re.finditer(r"^CELL (\S+) (\S+) (.*)$", text, re.M):
        cells[match.group(1)] = (match.group(2), match.group(3))
    fillers = re.search(r"^FILLERS (\d+)$", text, re.M)
    routed = re.search(r"^ROUTED (\d)$", text, re.M)
    nets = re.search(r"^NETS .*?^END NETS", open(env["TEST_DEF"]).read(), re.M | re.S)
    if not (cells and fillers and routed and nets):
        return None
    return cells, int(fillers.group(1)), routed.group(1) == "1", nets.group(0)


def good(block):
    """Failures of the good case, and its line."""
    folder = fresh("good")
    code, text = openroad(SCRIPT, environment(block, folder, "good"), folder, "swap.log")
    log = os.path.join(folder, "swap.log")
    if code != 0 or re.search(r"^Error", text, re.M):
        return [f"good: exit {code}, expected the round to complete ({log})"], None
    failures = []
    report = os.path.join(folder, "eco.rpt")
    lines = open(report).read().splitlines() if os.path.isfile(report) else []
    for line in ("cells swapped to another flavour, in place, wires kept: 1",
                 "  b2  BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL  (self-test)",
                 "swaps (self-test): 1",
                 "fill placed again; cells moved or added: 0; wires kept: all"):
        if line not in lines:
            failures.append(f"good: eco.rpt lacks the line '{line}' ({report})")
    figures = [line.split()[:2] for line in lines if re.match(r"(routed|swapped)\s+(slow|fast)\s+setup", line)]
    if sorted(figures) != [["routed", "fast"], ["routed", "slow"], ["swapped", "fast"], ["swapped", "slow"]]:
        failures.append(f"good: eco.rpt lacks the figures before and after the swaps at both corners ({report})")
    sdc = os.path.join(folder, "6_1_fill.sdc")
    if not os.path.isfile(sdc) or "create_clock" not in open(sdc).read():
        failures.append(f"good: no constraints with the clock in {sdc}")
    result = os.path.join(folder, "6_1_fill.odb")
    if not os.path.isfile(result):
        return failures + [f"good: no {result}"], None
    before = inspect(os.path.join(block, "routed.odb"), folder, "source")
    after = inspect(result, folder, "result")
    if before is None or after is None:
        return failures + [f"good: the source or the result could not be read back (inspect_*.log in {folder})"], None
    expected = dict(before[0])
    expected["b2"] = ("BUFx2_ASAP7_75t_SL", expected["b2"][1])
    if before[0]["b2"][0] != "BUFx2_ASAP7_75t_L" or after[0] != expected:
        changed = sorted(name for name in set(after[0]) | set(before[0]) if after[0].get(name) != before[0].get(name))
        failures.append(f"good: expected b2 alone to change master, in place; changed: {changed}")
    if not after[2]:
        failures.append("good: 6_1_fill.odb is not routed")
    if after[3] != before[3]:
        failures.append(f"good: the wires of 6_1_fill.odb differ from the source's (source.def, result.def in {folder})")
    if after[1] == 0:
        failures.append("good: 6_1_fill.odb holds no fill")
    return failures, f"good: 1 swap (b2 to BUFx2_ASAP7_75t_SL), 6_1_fill.odb written with {after[1]} fill cells, " \
                     f"no other cell changed, every wire kept"


def stopped(block, case, message, settings=None):
    """The failure of a case that must stop with the message, or None."""
    folder = fresh(case)
    env = environment(block, folder, case)
    env.update(settings or {})
    code, text = openroad(SCRIPT, env, folder, "swap.log")
    log = os.path.join(folder, "swap.log")
    if code is None:
        return f"{case}: timed out after {TIMEOUT} s ({log})"
    errors = re.findall(r"^Error.*$", text, re.M)
    if code == 0 or not any(message in line for line in errors):
        return f"{case}: exit {code}, expected a stop with '{message}', got {errors or 'no error'} ({log})"
    if os.path.exists(os.path.join(folder, "6_1_fill.odb")):
        return f"{case}: stopped, but 6_1_fill.odb was written ({folder})"
    return None


def main():
    start = time.time()
    if not os.environ.get("FLOW_HOME") or not shutil.which("openroad"):
        print("test_eco_swap_only: FLOW_HOME is not set or openroad is not on the path")
        print("ECO SWAP ONLY SELFTEST FAIL")
        return 1
    block, reason = build()
    if block is None:
        print(f"test_eco_swap_only: {reason}")
        print("ECO SWAP ONLY SELFTEST FAIL")
        return 1
    failures, line = good(block)
    if line and not failures:
        print(line)
    for case, message, settings in (
            ("moved", "eco_swap_only.tcl: b5 moved", None),
            ("added", "eco_swap_only.tcl: eco_b was added", None),
            ("master", "eco_swap_only.tcl: 2 cells changed master, against 1 swaps", None),
            ("removed", "eco_swap_only.tcl: b5 was removed", None),
            ("rewired", "eco_swap_only.tcl: a pin of b4 changed net", None),
            ("unrouted", "eco_swap_only.tcl: unrouted nets after the swaps", None),
            ("no_spef", "eco_swap_only.tcl: ECO_SPEF must name the routed database's extraction", {"ECO_SPEF": ""}),
            ("no_swaps", "eco_swap_only.tcl: ECO_SWAP_TCL names no swaps", {"ECO_SWAP_TCL": ""})):
        failure = stopped(block, case, message, settings)
        if failure:
            failures.append(failure)
        else:
            print(f"{case}: stopped with '{message}'")
    print(f"test_eco_swap_only: {time.time() - start:.0f} s")
    if failures:
        print("  " + "\n  ".join(failures))
        print("ECO SWAP ONLY SELFTEST FAIL")
        return 1
    print("ECO SWAP ONLY SELFTEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
