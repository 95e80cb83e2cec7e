#!/usr/bin/env python3
"""The chain fault check must pass faults that break the shift and fail every bad input or setting."""
import gzip
import json
import os
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from selftest import CASES, Case, broken, place, run_cases, stub  # noqa: E402

INPUTS = os.path.join(CASES, "scan_shift")
WORK = os.path.join(ROOT, "build", "chain-faults", "selftest")
SCRIPT = os.path.join(ROOT, "scripts", "chain_faults.py")

# faults on the scan path of scan_pair.v, each of which breaks the shift
ON_PATH = """S scan_in_buffer_0/A 1 -1
S scan_in_buffer_1/Y 0 -1
S a_reg_1/SE 0 -1
S a_reg_3/SI 1 -1
S a_reg_3/CLK 0 -1
S b_reg_5/QN 0 -1
S b_reg_5/QN 1 -1
S scan_lockup_0/D 0 -1
S scan_lockup_1/Q 1 -1
S scan_out_buffer_1/A 0 -1
"""
OTHERS = """P mixer/A 0 0
P mixer/A 1 1
P output_inverter/Y 0 2
R a_reg_2/D 1 -1
"""
HEADER = "# class pin stuck-at pattern (-1: none; classes as in report.txt)\n"


def fault_list(path, *lines):
    """A gzipped fault list in the ATPG's format, or none when no lines are given."""
    os.makedirs(os.path.dirname(path), exist_ok=True)
    if os.path.exists(path):
        os.remove(path)
    if lines:
        with gzip.open(path, "wt") as file:
            file.write(HEADER + "".join(lines))
    return path


def raw(path, data):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "wb") as file:
        file.write(data)
    return path


def case(number, name, faults, extra, expected, wanted, path=None, netlist=True, chains=None):
    work = os.path.join(WORK, f"case{number}")
    netlist_file = os.path.join(INPUTS, "scan_pair.v") if netlist else os.path.join(work, "missing.v")
    if chains is None:
        chain_file = os.path.join(INPUTS, "scan_pair_chains.json")
    else:
        chain_file = place(os.path.join(work, "chains.json"), chains)
    list_file = faults(os.path.join(work, "faults.txt.gz"))
    arguments = ["--chains", chain_file, "--netlist", netlist_file, "--faults", list_file,
                 "--work", os.path.join(work, "run")] + extra
    return Case(name, arguments, expected, wanted.replace("CASE", f"case{number}"), path)


def listing(*lines):
    return lambda path: fault_list(path, *lines)


def main():
    garbled, crashing = broken(os.path.join(WORK, "stubs"), "vvp", "SAMPLE 0 1?")

    # A fault run that crashes or stops early must fail the check, never count as a broken shift.
    simulator = shutil.which("vvp") or "vvp"
    fault_crash = stub(os.path.join(WORK, "stubs", "fault_crash"), "vvp",
                       f'case "$*" in *chain_fault=-1*) exec {simulator} "$@";; esac\nkill -SEGV $$')
    fault_cut = stub(os.path.join(WORK, "stubs", "fault_cut"), "vvp",
                     f'case "$*" in *chain_fault=-1*) exec {simulator} "$@";; esac\n{simulator} "$@" | head -n 50')
    good = listing(OTHERS, ON_PATH)
    compressed = gzip.compress((HEADER + OTHERS + ON_PATH).encode())
    shift_off = json.load(open(os.path.join(INPUTS, "scan_pair_chains.json")))
    shift_off["shift_value"] = 0
    sample = ["--sample", "20", "--seed", "1"]
    # name, fault list, extra arguments, expected exit, text the output must hold (CASE for the case's folder),
    # PATH, netlist, chain file
    table = [
        ("every fault on the scan path", good, sample, 0, "all 10 sampled faults of class S break the shift"),
        ("sample of three", good, ["--sample", "3", "--seed", "7"], 0, "3 drawn evenly at random with seed 7"),
        ("functional pin listed in the class", listing(ON_PATH, "S output_inverter/A 1 -1\n"), sample, 1,
         "output_inverter/A stuck-at-1 is in class S (detected by the chain test), but the shift passes"),
        ("scan enable of a flop whose D is its scan input", listing(ON_PATH, "S a_reg_2/SE 0 -1\n"), sample, 1,
         "1 of 11 sampled faults of class S leave the shift passing (a_reg_2/SE stuck-at-0)"),
        ("lockup latch held transparent", listing(ON_PATH, "S scan_lockup_1/CLK 0 -1\n"), sample, 1,
         "(scan_lockup_1/CLK stuck-at-0)"),
        ("shift broken without a fault", good, sample, 1, "could not run (the shift fails with no fault selected",
         None, True, json.dumps(shift_off)),
        ("missing fault list", listing(), sample, 1, "could not run (no ATPG fault list"),
        ("garbled fault list line", listing(ON_PATH, "S a_reg_1.SE 0 -1\n"), sample, 1,
         "could not run (unparsed line 12"),
        ("unknown class letter", listing(ON_PATH, "Z a_reg_1/SE 0 -1\n"), sample, 1, "could not run (unparsed line 12"),
        ("truncated fault list", lambda path: raw(path, compressed[:len(compressed) // 2]), sample, 1,
         "could not run (can't read"),
        ("fault list not compressed", lambda path: raw(path, (HEADER + ON_PATH).encode()), sample, 1,
         "could not run (can't read"),
        ("no fault of the class", listing(OTHERS), sample, 1, "has no fault of class S (detected by the chain test)"),
        ("instance not in the netlist", listing("S a_reg_9/SI 0 -1\n"), sample, 1, "no instance a_reg_9"),
        ("pin not on the cell", listing("S a_reg_1/SJ 0 -1\n"), sample, 1,
         "SDFHx1_ASAP7_75t_L has no input or output SJ"),
        ("unknown class asked for", good, sample + ["--class", "W"], 1, "no fault class 'W'"),
        ("input held at a value that is no bit", good, sample + ["--set", "data_in=2"], 1,
         "--set data_in=2: give PORT=0 or PORT=1"),
        ("empty sample", good, ["--sample", "0", "--seed", "1"], 1, "--sample and --jobs must be at least 1"),
        ("missing netlist", good, sample, 1, "could not run (no netlist or model", None, False),
        ("unreadable chain file", good, sample, 1, "could not run (can't read", None, True, "{ not json"),
        ("no simulator", good, sample, 1, "could not run", "/nonexistent"),
        ("unparsed sample line", good, sample, 1, "could not run (unparsed line 1", garbled),
        ("simulator crash", good, sample, 1, "could not run (vvp crashed (SIGSEGV)", crashing),
        ("simulator crash in a fault run", good, sample, 1, "could not run (vvp crashed (SIGSEGV) (log "
         "build/chain-faults/selftest/CASE/run/runs/fault_0.log", fault_crash),
        ("fault run cut short", good, sample, 1, "could not run (the fault 0 run printed 50 of 184 samples", fault_cut),
        ("time-out", good, sample + ["--random-bits", "2000000", "--timeout", "2"], 1, "timed out"),
    ]
    cases = [case(number, *row) for number, row in enumerate(table)]
    return run_cases("test_chain_faults.py", SCRIPT, "CHAIN FAULTS", cases)


if __name__ == "__main__":
    sys.exit(main())
