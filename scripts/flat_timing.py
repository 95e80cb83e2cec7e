#!/usr/bin/env python3
"""Flat timing across the hierarchy: every mode at the slow and the fast corner.

    flat_timing.py --top peu --netlist build/signoff/peu/layout/final.v \
        --netlist build/signoff/peu_slice/layout/final.v --sdc constraints/peu.sdc \
        --spef build/signoff/peu/parasitics/{corner}.spef \
        --block-spef peu_slice=build/signoff/peu_slice/parasitics/{corner}.spef
    flat_timing.py --top peu_slice --netlist build/signoff/peu_slice/layout/final.v \
        --sdc constraints/peu_slice.sdc --spef build/signoff/peu_slice/parasitics/{corner}.spef
    flat_timing.py ... --no-parasitics      placed netlists, wires not counted

{corner} stands for SS or FF, as signoff names its parasitics.
"""
import argparse
import concurrent.futures
import gzip
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sim_common import (ROOT, CheckError, ended, guarded, need_file, relative, strip_comments,  # noqa: E402
                        table, write_netlist, write_report)
import spef_stitch  # noqa: E402

MODES = ["func", "bist", "shift", "tap"]
CORNERS = ["SS", "FF"]
GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = ["LVT", "RVT", "SLVT"]
MEMORIES = ["fakeram_256x64", "fakeram7_256x32"]
UNREACHABLE = 1e29
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")


# OpenSTA passes no clock edge through an ICG whose enable is held at 1 while
# the arc has this condition, and the gated registers go untimed. signoff
# drops it from its copy of the Liberty, and so does flat timing.
GATE_CONDITION = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$', re.M)
NUMBER = r"(-?\d+\.\d+)"
MARKERS = {
    "FLAT LINKED": r"FLAT LINKED (\S+) (\d+)",
    "FLAT UNANNOTATED": r"FLAT UNANNOTATED (\S+)",
    "FLAT ANNOTATION": r"FLAT ANNOTATION (\d+) (\d+)",
    "FLAT RESULT": rf"FLAT RESULT (\S+) (\S+) setup {NUMBER} {NUMBER} hold {NUMBER} {NUMBER}",
    "FLAT WORST": rf"FLAT WORST (setup|hold) {NUMBER} (\S+) (\S+)",
    "FLAT REGISTERS": r"FLAT REGISTERS (\d+) (\d+)",
    "FLAT DONE": r"FLAT DONE",
}
NOT_FOUND = re.compile(r"^Warning \d+: (.*?),? line \d+, (\w[\w ]*) '([^']*)' not found\.$", re.M)


def ungated(path, work):
    """A run-time copy of a sequential library without the clock gates' arc condition."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read()
    text, count = GATE_CONDITION.subn("", text)
    if not count:
        raise CheckError(f"no clock gate arc condition in {path}: the kit's Liberty has changed")
    os.makedirs(work, exist_ok=True)
    copy = os.path.join(work, os.path.basename(path).removesuffix(".gz"))
    with open(copy + ".tmp", "w") as file:
        file.write(text)
    os.replace(copy + ".tmp", copy)
    return copy


def liberty(corner, work):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    directory = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    if not os.path.isdir(directory):
        raise CheckError(f"no Liberty folder {directory}")
    names = os.listdir(directory)
    files = []
    for flavour in FLAVOURS:
        for group in GROUPS:
            pattern = re.compile(rf"^asap7sc7p5t_{group}_{flavour}_{corner}_nldm_\d+\.lib(\.gz)?$")
            matches = sorted(name for name in names if pattern.match(name))
            if not matches:
                raise CheckError(f"no {group} {flavour} {corner} Liberty in {directory}")
            path = os.path.join(directory, matches[-1])
            files.append(ungated(path, work) if group == "SEQ" else path)
    # The fakeram Liberty is one nominal view for every corner; the SDC derates it.
    files += [need_file(os.path.join(directory, f"{name}.lib"), "memory Liberty") for name in MEMORIES]
    return files


def modules(netlists):
    """{module: [(cell, instance)]} of every netlist."""
    found = {}
    for path in netlists:
        text = strip_comments(open(path, errors="replace").read())
        for match in re.finditer(r"^\s*module\s+(\S+?)\s*[(;](.*?)^\s*endmodule", text, re.S | re.M):
            found[match.group(1)] = re.findall(r"^\s*(\\?\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", match.group(2), re.M)
    return found


def instances(found, top, block):
    """Hierarchical paths of every copy of block below top."""
    paths = []

    def walk(module, prefix):
        for cell, name in found.get(module, []):
            name = name.lstrip("\\")
            if cell == block:
                paths.append(prefix + name)
            elif cell in found:
                walk(cell, prefix + name + "/")

    walk(top, "")
    return paths


def session(arguments, mode, corner, libraries, netlists, spef, stitched, work):
    report = os.path.join(work, f"{mode}_{corner}.paths")
    log = os.path.join(work, f"{mode}_{corner}.log")
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_TOP=arguments.top,
                       FLAT_PARASITICS="0" if arguments.no_parasitics else "1",
                       FLAT_LIBERTY=" ".join(libraries), FLAT_NETLISTS=" ".join(netlists),
                       FLAT_SDC=" ".join(arguments.sdc), FLAT_REPORT=report,
                       FLAT_INPUTS="1" if arguments.inputs else "0",
                       FLAT_SPEF=stitched.get(corner, arguments.spef.format(corner=corner)) if spef else "",
                       FLAT_BLOCK_SPEF=" ".join(f"{instance} {path.format(corner=corner)}"
                                                for instance, path in spef if instance))
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
               os.path.join(ROOT, "scripts", "flat_timing.tcl")]
    started = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT, env=environment,
                                    timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            return mode, corner, None, f"timed out after {arguments.timeout:.0f} s"
        except FileNotFoundError:
            return mode, corner, None, "sta is not installed"
    text = open(log, errors="replace").read()
    if result.returncode != 0:
        error = [line for line in text.splitlines() if "Error" in line or "ERROR" in line]
        return mode, corner, None, f"{ended('sta', result.returncode)}: {(error or ['see ' + relative(log)])[0]}"
    found = {name: [] for name in MARKERS}
    for line in text.splitlines():
        name = next((name for name in MARKERS if line.startswith(name + " ") or line == name), None)
        if (name is None and line.startswith("FLAT")) or (name and not re.fullmatch(MARKERS[name], line)):
            return mode, corner, None, f"unparsed line in {relative(log)}: {line[:200]}"
        if name:
            found[name].append(re.fullmatch(MARKERS[name], line).groups())
    if not arguments.no_parasitics:
        if len(found["FLAT ANNOTATION"]) != 1:
            return mode, corner, None, f"no annotation count in {relative(log)}"
        unannotated = int(found["FLAT ANNOTATION"][0][0])
        if unannotated:
            return mode, corner, None, f"{unannotated} loaded drivers without parasitics ({relative(log)})"
        # With the nets across the blocks' edges stitched, every load of a driver is on its network.
        partial = int(found["FLAT ANNOTATION"][0][1])
        if stitched and partial:
            return mode, corner, None, f"{partial} drivers with loads off their parasitic network ({relative(log)})"
    if any(instance for instance, _ in spef):
        # the port budgets' mean is taken over the top's own registers, as at sign-off
        if any(int(left) == 0 for _, left in found["FLAT REGISTERS"]):
            return mode, corner, None, f"the blocks' registers were not left out of the port budgets' mean ({relative(log)})"
    boxes = [cell for cell, _ in re.findall(r"module (\S+) not found\. Creating black box for (\S+)", text)
             if not PHYSICAL_ONLY.match(cell)]
    if boxes:
        return mode, corner, None, f"no netlist or Liberty for {', '.join(sorted(set(boxes)))}"
    unmatched = [f"{kind} {name}" for source, kind, name in NOT_FOUND.findall(text)
                 if os.path.basename(source) != "flat_timing.tcl"]
    if unmatched:
        return mode, corner, None, f"the SDC names what is not in the design: {', '.join(sorted(set(unmatched))[:5])}"
    if len(found["FLAT RESULT"]) != 1 or not found["FLAT DONE"]:
        return mode, corner, None, f"no result line in {relative(log)}"
    values = [float(value) for value in found["FLAT RESULT"][0][2:]]
    worst = {check: (float(slack), start, end) for check, slack, start, end in found["FLAT WORST"]}
    if abs(values[0]) >= UNREACHABLE or abs(values[2]) >= UNREACHABLE:
        return mode, corner, None, "no constrained path"
    return mode, corner, values + [time.time() - started, worst], None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", default=[], help="netlist of a level (repeat)")
    parser.add_argument("--odb", action="append", default=[], help="database whose netlist OpenROAD writes")
    parser.add_argument("--sdc", action="append", default=[], help="the top's SDC, read for each mode")
    parser.add_argument("--spef", help="the top's SPEF; {corner} stands for SS or FF")
    parser.add_argument("--block-spef", action="append", default=[], metavar="MODULE=SPEF",
                        help="a block's SPEF, read for every copy of the module")
    parser.add_argument("--inputs", action="store_true",
                        help="also list the worst hold slack from each input port (MODE_CORNER.paths.inputs)")
    parser.add_argument("--no-parasitics", action="store_true", help="time the netlists with pin loads only")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--jobs", type=int, default=1, help="sessions at once, one thread each")
    parser.add_argument("--work", help="build folder (default build/scripts/flat_timing/TOP)")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for each session")
    arguments = parser.parse_args()

    label = " (no parasitics: wires not counted, not a sign-off result)" if arguments.no_parasitics else ""
    started = time.time()
    # The timer runs from the project's root, where the SDC finds its own sources, so every path goes in whole.
    work = os.path.abspath(arguments.work or os.path.join(ROOT, "build", "scripts", "flat_timing", arguments.top))
    arguments.sdc = [os.path.abspath(path) for path in arguments.sdc]
    arguments.spef = arguments.spef and os.path.abspath(arguments.spef)
    os.makedirs(work, exist_ok=True)
    modes = arguments.modes.split(",")
    corners = arguments.corners.split(",")
    try:
        for corner in corners:
            if corner not in CORNERS:
                raise CheckError(f"unknown corner {corner}")
        netlists = [os.path.abspath(need_file(path, "netlist")) for path in arguments.netlist]
        for number, odb in enumerate(arguments.odb):
            netlists.append(write_netlist(odb, os.path.join(work, f"netlist_{number}.v"),
                                          os.path.join(work, f"netlist_{number}.log"), arguments.timeout))
        if not netlists:
            raise CheckError("no netlist: give --netlist or --odb")
        if not arguments.sdc:
            raise CheckError("no SDC: give --sdc")
        for path in arguments.sdc:
            need_file(path, "SDC")
        found = modules(netlists)
        if arguments.top not in found:
            raise CheckError(f"no module {arguments.top} in the netlists")
        libraries = {corner: liberty(corner, os.path.join(work, "liberty", corner)) for corner in corners}

        spef = []
        if not arguments.no_parasitics:
            if not arguments.spef:
                raise CheckError("no SPEF for the top: give --spef, or --no-parasitics")
            for item in arguments.block_spef:
                block, _, path = item.partition("=")
                copies = instances(found, arguments.top, block)
                if not copies:
                    raise CheckError(f"{arguments.top} has no copy of {block}")
                spef += [(copy, os.path.abspath(path)) for copy in copies]
            spef.append(("", arguments.spef))
            for corner in corners:
                for _, path in spef:
                    need_file(path.format(corner=corner), f"{corner} SPEF")
        else:
            for item in arguments.block_spef:
                raise CheckError(f"--block-spef {item} given with --no-parasitics")
    except CheckError as error:
        print(f"flat_timing.py: {error}")
        print(f"FLAT TIMING FAIL: the check could not run ({error})")
        return 1

    # The nets that cross a block's edge, stitched into one network each in a
    # copy of the top's SPEF (scripts/spef_stitch.py gives the reason).
    copies = {path for path, _ in spef if path}
    stitched = {}
    if copies:
        for corner in corners:
            blocks = {}
            loaded = {}
            try:
                for instance, path in spef:
                    if instance:
                        path = path.format(corner=corner)
                        loaded.setdefault(path, spef_stitch.Block(path))
                        blocks[instance] = loaded[path]
                out = os.path.join(work, f"stitched_{corner}.spef")
                count, missing = spef_stitch.stitch(arguments.spef.format(corner=corner), blocks, out)
            except (spef_stitch.StitchError, OSError, ValueError) as error:
                print(f"flat_timing.py: {error}")
                print(f"FLAT TIMING FAIL: the check could not run (stitching the {corner} SPEF: {error})")
                return 1
            if missing:
                print(f"flat_timing.py: {corner}: {len(missing)} block pins without a port net in the block's "
                      f"SPEF, {', '.join(missing[:5])}")
                print(f"FLAT TIMING FAIL: the check could not run (block pins without parasitics at {corner})")
                return 1
            print(f"flat_timing.py: {corner}: {count} block pins stitched into the top's nets")
            stitched[corner] = out
    print(f"flat_timing.py: {arguments.top} from {len(netlists)} netlists"
          f"{', block SPEF under ' + ', '.join(sorted(copies)) if copies else ''}{label}")
    jobs = [(mode, corner) for mode in modes for corner in corners]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = [pool.submit(session, arguments, mode, corner, libraries[corner], netlists, spef, stitched, work)
                   for mode, corner in jobs]
        for future in concurrent.futures.as_completed(futures):
            try:
                mode, corner, values, error = future.result()
            except (CheckError, OSError) as failure:
                print(f"flat_timing.py: {failure}")
                print(f"FLAT TIMING FAIL: the check could not run ({failure})")
                return 1
            results[(mode, corner)] = (values, error)

    rows = [("mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "seconds", "result")]
    failures = []
    for mode, corner in jobs:
        values, error = results[(mode, corner)]
        if error:
            rows.append((mode, corner, "-", "-", "-", "-", "-", "FAIL"))
            failures.append(f"{mode} {corner}: {error}")
            continue
        setup_wns, setup_tns, hold_wns, hold_tns, seconds, _ = values
        verdict = "PASS" if setup_wns >= 0 and hold_wns >= 0 else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{mode} {corner}: setup {setup_wns:.1f} ps, hold {hold_wns:.1f} ps")
        rows.append((mode, corner, f"{setup_wns:.1f}", f"{setup_tns:.1f}", f"{hold_wns:.1f}", f"{hold_tns:.1f}",
                     f"{seconds:.0f}", verdict))
    paths = []
    for check, column in (("setup", 0), ("hold", 2)):
        timed = [job for job in jobs if results[job][0]]
        if not timed:
            continue
        mode, corner = min(timed, key=lambda job: results[job][0][column])
        slack, start, end = results[(mode, corner)][0][5].get(check, (None, "-", "-"))
        paths.append(f"worst {check}: {mode} {corner}, {start} to {end}")
    summary = f"slack in ps{label}; paths and logs in {relative(work)}; {time.time() - started:.0f} s in all"
    text = "\n".join([table(rows), ""] + paths + [summary])
    write_report(work, text + "\n")
    for failure in failures:
        print(f"flat_timing.py: {failure}")
    if failures:
        print(f"FLAT TIMING FAIL: {len(failures)} of {len(jobs)} sessions{label} ({failures[0]})")
        return 1
    worst_setup = min(results[job][0][0] for job in jobs)
    worst_hold = min(results[job][0][2] for job in jobs)
    print(f"FLAT TIMING PASS: {len(modes)} modes at {' and '.join(corners)}, worst setup {worst_setup:.1f} ps, "
          f"worst hold {worst_hold:.1f} ps{label}")
    return 0


if __name__ == "__main__":
    sys.exit(guarded(main, "FLAT TIMING", "flat_timing.py"))
