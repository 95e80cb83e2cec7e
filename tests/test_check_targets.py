#!/usr/bin/env python3
"""The floorplan and scan target check must fail on a deliberately bad slice and a bad top.

The inputs in tests/cases/check_targets break one target each. The slice has
overlapping memories, cells without supply, SLVT cells over a quarter, a top
routing layer of M7, pins on M7 and on the north edge, no supply pins,
unequal chains without lockup latches or scan flops, too low a utilization,
a memory off the north edge and unpaired, unmirrored banks. The top has a
signal wire on M1 and one on M8, an SDC that limits clock-path slew, and
chain files (written here) whose segments follow a slice chain of the wrong
length and whose 68 chains are far apart. A flip-flop without a scan cell
that no chain lists fails the chain membership. A missing or garbled chain file and
a crashing OpenROAD must stop the check with their cause.
"""
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from selftest import stub  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases", "check_targets")
WORK = os.path.join(ROOT, "build", "scripts", "tests", "check_targets")
SCRIPT = os.path.join(ROOT, "scripts", "check_targets.py")
SLICE_EXPECTED = [
    "macro_legal", "supply_connected", "slvt_share", "routing_layer_setting", "routing_layers", "supply_pins",
    "chain_membership", "lockup_latches", "chain_balance", "utilization", "pin_sides", "clock_pin", "memory_row",
    "memory_orientation",
]
TOP_EXPECTED = ["routing_layers", "signal_layers", "clock_slew_limit", "chain_segments", "chain_balance"]


def chain(name, port, flops, **more):
    return dict(name=name, scan_in=f"scan_in[{port}]", scan_out=f"scan_out[{port}]", lockup="lockup",
                flops=flops, length=len(flops), **more)


def top_chains():
    """Four top chains of one flop and 64 segments of one flop behind slice chains of ten."""
    slice_chains = {"design": "peu_slice", "chains": [chain(f"chain{index}", index, [f"slice_flop_{index}_{bit}"
                                                                                    for bit in range(10)])
                                                      for index in range(8)]}
    top = {"design": "peu", "chains": [chain(f"chain{index}", index, ["flop_a" if index else "flop_b"])
                                       for index in range(4)], "segments": []}
    for copy in range(8):
        for index in range(8):
            port = 4 + 8 * copy + index
            # one segment stitched for a slice chain of nine flops
            stated = 9 if (copy, index) == (3, 5) else 10
            segment = chain(f"chain{port}", port, [f"segment_flop_{port}"],
                            slice={"instance": f"u_slice{copy}", "chain": index, "length": stated})
            segment["length"] = stated + 1
            top["segments"].append(segment)
    os.makedirs(WORK, exist_ok=True)
    paths = []
    for name, description in (("top_chains.json", top), ("slice_chains.json", slice_chains)):
        paths.append(os.path.join(WORK, name))
        with open(paths[-1], "w") as file:
            json.dump(description, file, indent=1)
    return paths


def run(level, arguments, expected):
    command = [sys.executable, SCRIPT, "--level", level] + arguments
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    print(result.stdout, end="")
    failed = {line.split()[1].rstrip(":") for line in result.stdout.splitlines() if line.startswith("FAIL ")}
    missed = [name for name in expected if name not in failed]
    if result.returncode != 1 or missed:
        print(f"test_check_targets: {level} not as expected (exit {result.returncode}, not caught: {missed})\n"
              f"{result.stderr}")
        return False
    return True


def cannot_run(name, arguments, wanted, path=None):
    """A run that must stop with its cause, before any target is judged."""
    environment = dict(os.environ, PATH=path) if path else None
    result = subprocess.run([sys.executable, SCRIPT, "--level", "slice"] + arguments, capture_output=True, text=True,
                            env=environment, timeout=900)
    lines = result.stdout.strip().splitlines()
    good = (result.returncode == 1 and wanted in result.stdout and lines
            and lines[-1].startswith("check_targets: FAIL"))
    print(f"{'ok  ' if good else 'MISS'} {name}: exit {result.returncode}, {lines[-1] if lines else ''}")
    if not good:
        print(f"     wanted {wanted!r}\n{result.stdout}{result.stderr}")
    return good


def membership(name, design, wanted):
    """The chain membership line alone, for a design whose chain holds flop_a and flop_b."""
    chains = os.path.join(WORK, "two_flops.json")
    with open(chains, "w") as file:
        json.dump({"design": "peu_slice", "chains": [chain("chain0", 0, ["flop_a", "flop_b"])]}, file)
    result = subprocess.run([sys.executable, SCRIPT, "--level", "slice", "--design", os.path.join(CASES, design),
                             "--config", os.path.join(CASES, "bad_config.mk"),
                             "--limits", os.path.join(ROOT, "signoff", "peu_slice.limits.toml"), "--chains", chains],
                            capture_output=True, text=True, timeout=900)
    lines = [line for line in result.stdout.splitlines() if line.split()[1:2] == ["chain_membership:"]]
    good = len(lines) == 1 and lines[0].startswith(wanted[0]) and wanted[1] in lines[0]
    print(f"{'ok  ' if good else 'MISS'} {name}: {lines[0] if lines else 'no chain_membership line'}")
    if not good:
        print(f"     wanted {wanted!r}\n{result.stdout}{result.stderr}")
    return good


def main():
    slice_inputs = ["--design", os.path.join(CASES, "bad_slice.def"), "--config", os.path.join(CASES, "bad_config.mk"),
                    "--limits", os.path.join(ROOT, "signoff", "peu_slice.limits.toml")]
    good = run("slice", slice_inputs + ["--chains", os.path.join(CASES, "bad_chains.json")], SLICE_EXPECTED)
    top, slice_chains = top_chains()
    good &= run("top", ["--design", os.path.join(CASES, "bad_top.def"),
                        "--config", os.path.join(CASES, "top_config.mk"),
                        "--limits", os.path.join(ROOT, "signoff", "peu.limits.toml"),
                        "--sdc", os.path.join(CASES, "clock_slew.sdc"),
                        "--chains", top, "--chains", slice_chains], TOP_EXPECTED)

    # a flip-flop without a scan cell, off every chain, against the same
    # layout without it
    good &= membership("flop without a scan cell", "unscanned_flop.def", ("FAIL", "1 unchained ['reset_flop']"))
    good &= membership("every flop on the chain", "bad_top.def", ("PASS", "0 unchained"))

    # inputs that stop the check
    garbled = os.path.join(WORK, "garbled_chains.json")
    with open(garbled, "w") as file:
        file.write('{"chains": [')
    crashing = stub(os.path.join(WORK, "stubs", "crashing"), "openroad", "kill -SEGV $$")
    good &= cannot_run("missing chain file", slice_inputs + ["--chains", os.path.join(WORK, "none.json")],
                       "none.json is missing")
    good &= cannot_run("unreadable chain file", slice_inputs + ["--chains", garbled], "can't read")
    good &= cannot_run("OpenROAD crash", slice_inputs + ["--chains", os.path.join(CASES, "bad_chains.json")],
                       "OpenROAD could not read", crashing)
    if not good:
        print("test_check_targets: FAIL")
        return 1
    print(f"test_check_targets: PASS, all {len(SLICE_EXPECTED) + len(TOP_EXPECTED) + 1} planted faults caught, "
          "and a missing, a garbled and a crashed input stop the check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
