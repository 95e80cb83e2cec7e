#!/usr/bin/env python3
"""Scan shift simulation with one stuck-at fault at a time, for a sample of the ATPG's chain-test faults.

    chain_faults.py --chains scan_chains.json --netlist 6_final.v --faults build/atpg/peu_slice/faults.txt.gz \
        --sample 100 --seed 1
"""
import argparse
import concurrent.futures
import gzip
import os
import random
import re
import subprocess
import sys
import time
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import asap7_models  # noqa: E402
from atpg import CLASS_NAMES, unescape  # noqa: E402
from scan_shift import MEMORY_MODELS, SHIFT_PERIOD_NS, bench, describe, load_chains, measure, patterns  # noqa: E402
from sim_common import (ROOT, CheckError, guarded, marker_lines, need_file, ports, relative, run,  # noqa: E402
                        signal_bit, strip_comments, table, write_netlist, write_report)

SCRIPTS = ["scripts/chain_faults.py", "scripts/scan_shift.py", "scripts/sim_common.py", "scripts/asap7_models.py",
           "scripts/atpg.py"]
FAULT_LINE = re.compile(r"([A-Z]) (\S+)/([^/\s]+) ([01]) (-?\d+)")
SELECT = "chain_fault_select"
NO_FAULT = -1
UNCONNECTED = "1'bz"
CONNECTION = re.compile(r"\.\s*([A-Za-z_][\w$]*)\s*(?=\()")


class Fault:
    def __init__(self, instance, pin, value):
        self.instance = instance
        self.pin = pin
        self.value = value
        self.name = f"{instance}/{pin} stuck-at-{value}"


def read_faults(path, wanted):
    """The faults of one class in the ATPG's fault list, in file order, and the size of the whole list."""
    need_file(path, "ATPG fault list")
    found = []
    total = 0
    try:
        with gzip.open(path, "rt") as file:
            for number, line in enumerate(file, 1):
                if line.startswith("#"):
                    continue
                match = FAULT_LINE.fullmatch(line.rstrip("\n"))
                if not match or match.group(1) not in CLASS_NAMES:
                    raise CheckError(f"unparsed line {number} of {relative(path)}: {line.strip()[:200]!r}")
                total += 1
                if match.group(1) == wanted:
                    found.append(Fault(match.group(2), match.group(3), int(match.group(4))))
    except (OSError, EOFError, zlib.error, UnicodeDecodeError) as error:
        raise CheckError(f"can't read {relative(path)}: {error}")
    if not total:
        raise CheckError(f"{relative(path)} lists no faults")
    if not found:
        raise CheckError(f"{relative(path)} has no fault of class {wanted} ({CLASS_NAMES[wanted]})")
    return found, total


# netlist copy with the faults

def blank_comments(text):
    """The text with comments turned to spaces, so that offsets still match the original."""
    return re.sub(r"/\*.*?\*/|//[^\n]*", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)


def skip_escaped(text, position):
    while position < len(text) and not text[position].isspace():
        position += 1
    return position


def pin_spans(text, position, instance):
    """{pin: (start, end)} of each connection's expression, read from the instance's opening parenthesis."""
    spans = {}
    depth = 0
    start = None
    pin = None
    while position < len(text):
        character = text[position]
        if character == "\\":
            position = skip_escaped(text, position)
            continue
        if character == "(":
            depth += 1
            if depth == 2:
                start = position + 1
        elif character == ")":
            depth -= 1
            if depth == 1:
                if pin is None or pin in spans:
                    raise CheckError(f"instance {instance}: a connection that is not by name, or a pin twice")
                spans[pin] = (start, position)
                pin = None
            elif depth == 0:
                return spans
        elif character == "." and depth == 1:
            match = CONNECTION.match(text, position)
            if not match:
                raise CheckError(f"instance {instance}: unparsed connection near {text[position:position + 40]!r}")
            pin = match.group(1)
            position = match.end()
            continue
        elif character == ";":
            break
        position += 1
    raise CheckError(f"instance {instance}: no end of its connections")


INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "initial", "always"}


def instances_of(text, top):
    """(header end, module end, {instance name: (cell, offset of its opening parenthesis)}) of the module top."""
    clean = blank_comments(text)
    header = re.search(rf"^\s*module\s+{re.escape(top)}\b[^;]*;", clean, re.M)
    if not header:
        raise CheckError(f"module {top} has no header that could be read")
    end = clean.find("endmodule", header.end())
    if end < 0:
        raise CheckError(f"module {top} has no endmodule")
    found = {}
    for match in INSTANCE.finditer(clean, header.end(), end):
        cell, name = match.group(1), unescape(match.group(2).strip())
        if cell in KEYWORDS:
            continue
        if name in found:
            raise CheckError(f"instance {name} of {top} is defined twice")
        found[name] = (cell, match.end() - 1)
    return header.end(), end, found


def inject(text, top, faults, models):
    """The netlist text with each fault behind a mux that the plusarg chain_fault selects. Without the plusarg no
    fault is active."""
    header_end, module_end, instances = instances_of(text, top)
    directions = {}
    sites = {}
    for number, fault in enumerate(faults):
        if fault.instance not in instances:
            raise CheckError(f"{fault.name}: no instance {fault.instance} in module {top}")
        cell, _ = instances[fault.instance]
        if cell not in directions:
            directions[cell] = ports(models, cell)
        if fault.pin not in directions[cell] or directions[cell][fault.pin][0] == "inout":
            raise CheckError(f"{fault.name}: {cell} has no input or output {fault.pin}")
        sites.setdefault((fault.instance, fault.pin), []).append(number)

    declarations = [f" integer {SELECT} = {NO_FAULT};",
                    f" initial if (!$value$plusargs(\"chain_fault=%d\", {SELECT})) {SELECT} = {NO_FAULT};"]
    assigns = []
    edits = []
    for site, ((instance, pin), numbers) in enumerate(sorted(sites.items())):
        cell, opening = instances[instance]
        span = pin_spans(text, opening, instance).get(pin)
        if span is None:
            raise CheckError(f"{instance}/{pin}: the pin is not connected in the netlist")
        connected = text[span[0]:span[1]].strip()
        wire = f"chain_fault_site_{site}"
        choices = "".join(f"{SELECT} == {number} ? 1'b{faults[number].value} : " for number in numbers)
        declarations.append(f" wire {wire};")
        if directions[cell][pin][0] == "input":
            assigns.append(f" assign {wire} = {choices}{connected or UNCONNECTED} ;")
        elif connected:
            assigns.append(f" assign {connected} = {choices}{wire};")
        else:
            raise CheckError(f"{instance}/{pin}: the output drives no net")
        edits.append((span, wire))

    # Icarus wants a net declared before it is used, so the new wires go after the header and their muxes before
    # endmodule. Edits go from the end of the text, so that the earlier offsets still hold.
    edits.append(((module_end, module_end), "\n".join(assigns) + "\n"))
    edits.append(((header_end, header_end), "\n" + "\n".join(declarations) + "\n"))
    for (start, end), replacement in sorted(edits, key=lambda edit: edit[0], reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


# shift runs

def chain_failures(chains, stimulus, samples, cycles):
    """[(chain, effect)] of every chain whose flush does not come out as its definition says."""
    failed = []
    size = len(stimulus[0])
    for index, chain in enumerate(chains):
        trace = "".join(samples[cycle][index] for cycle in range(cycles))
        expected = (chain["cycles"], chain["inversions"] % 2)
        arrivals = measure(stimulus[index], trace)
        if arrivals == [expected]:
            continue
        if arrivals:
            effect = "delivers after " + ", ".join(f"{delay}{' inverted' if flip else ''}" for delay, flip in arrivals)
        else:
            effect = describe(trace, chain["cycles"], size)
        failed.append((chain["name"], effect))
    return failed


def shift(image, number, work, chain_count, cycles, timeout):
    """scan_out of every chain in every cycle, with one fault selected (NO_FAULT for none)."""
    label = "reference" if number == NO_FAULT else f"fault_{number}"
    log = os.path.join(work, "runs", f"{label}.log")
    output = run(["vvp", "-n", image, f"+chain_fault={number}"], log, timeout)
    found = marker_lines(output, {"SCAN BENCH DONE": "SCAN BENCH DONE",
                                  "SAMPLE": rf"SAMPLE (\d+) ([01xz]{{{chain_count}}})"}, log)
    samples = {}
    for cycle, bits in found["SAMPLE"]:
        samples[int(cycle)] = bits[::-1]
    if not found["SCAN BENCH DONE"] or sorted(samples) != list(range(cycles)):
        raise CheckError(f"the {label.replace('_', ' ')} run printed {len(samples)} of {cycles} samples "
                         f"(log {relative(log)})")
    return samples


def scripts_commit():
    """HEAD, marked when one of the scripts that the check runs differs from it."""
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True,
                              timeout=30).stdout.strip()
        local = subprocess.run(["git", "status", "--porcelain", "--"] + SCRIPTS, cwd=ROOT, capture_output=True,
                               text=True, timeout=30).stdout.strip()
    except (OSError, subprocess.TimeoutExpired):
        return "an unknown commit (no git)"
    if not head:
        return "an unknown commit (not a checkout)"
    return f"commit {head}" + (", with local changes to " + ", ".join(line[3:] for line in local.splitlines())
                               if local else "")


def options():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    level = parser.add_argument_group("level under test")
    level.add_argument("--chains", required=True, help="its scan chain file")
    level.add_argument("--netlist", action="append", default=[],
                       help="its final netlist, then one for each level below it")
    level.add_argument("--odb", action="append", default=[], help="a database in place of a netlist, written out "
                       "by OpenROAD")
    level.add_argument("--top", help="module that holds the faulty instances (default the chain file's design)")
    level.add_argument("--models", action="append", default=[],
                       help="simulation models beyond the kit's cells and the memories")
    faults = parser.add_argument_group("faults")
    faults.add_argument("--faults", required=True, help="fault list of the ATPG (faults.txt.gz)")
    faults.add_argument("--class", dest="fault_class", default="S",
                        help="class letter of the sampled faults (default S, detected by the chain test)")
    faults.add_argument("--sample", type=int, required=True, help="faults drawn from the class")
    faults.add_argument("--seed", type=int, required=True, help="seed of the draw and of the shift patterns")
    shift_options = parser.add_argument_group("shift")
    shift_options.add_argument("--clock", default="clk", help="shift clock (default clk)")
    shift_options.add_argument("--set", action="append", default=[], metavar="PORT=0|1",
                               help="an input held at 0 or 1 (test_mode is held at 1 and the rest at 0)")
    shift_options.add_argument("--random-bits", type=int, default=128, help="random bits after each pattern's header")
    shift_options.add_argument("--extra-cycles", type=int,
                               help="shift cycles after the pattern has passed the longest chain "
                               "(default a quarter of its length)")
    session = parser.add_argument_group("runs")
    session.add_argument("--jobs", type=int, default=4, help="simulations at once, one thread each")
    session.add_argument("--work", help="build folder (default build/chain-faults/TOP)")
    session.add_argument("--timeout", type=float, default=1800.0, help="seconds for each build or simulation")
    return parser.parse_args()


def netlist_files(arguments, work):
    """The netlists given, then those that OpenROAD writes from the databases given."""
    written = []
    for number, odb in enumerate(arguments.odb):
        stem = os.path.join(work, f"netlist_{number}")
        written.append(write_netlist(odb, f"{stem}_{os.path.splitext(os.path.basename(odb))[0]}.v", f"{stem}.log",
                                     arguments.timeout))
    files = arguments.netlist + written
    if not files:
        raise CheckError("no netlist: give --netlist or --odb")
    for path in files + arguments.models:
        need_file(path, "netlist or model")
    return files


def held_inputs(description, settings):
    """{port: value} of the inputs that the shift holds."""
    held = {"test_mode": 1, description.get("scan_enable", "scan_en"): int(description.get("shift_value", 1))}
    for setting in settings:
        match = re.fullmatch(r"([A-Za-z_][\w$]*)=([01])", setting)
        if not match:
            raise CheckError(f"--set {setting}: give PORT=0 or PORT=1")
        held[match.group(1)] = int(match.group(2))
    return held


def main():
    arguments = options()

    started = time.time()
    try:
        if arguments.sample < 1 or arguments.jobs < 1:
            raise CheckError("--sample and --jobs must be at least 1")
        if arguments.fault_class not in CLASS_NAMES:
            raise CheckError(f"no fault class {arguments.fault_class!r} in the ATPG's list")
        description, chains = load_chains(arguments.chains)
        top = arguments.top or description.get("design") or ""
        work = os.path.abspath(arguments.work or os.path.join(ROOT, "build", "chain-faults", top))
        if not top:
            raise CheckError("the chain file names no design: give --top")
        os.makedirs(os.path.join(work, "runs"), exist_ok=True)

        # sample
        population, total = read_faults(arguments.faults, arguments.fault_class)
        count = min(arguments.sample, len(population))
        sample = random.Random(arguments.seed).sample(population, count)

        # netlists, the one holding the top with the faults
        netlists = netlist_files(arguments, work)
        dut_ports = ports(netlists, top)
        models = asap7_models.models()
        holder = next(path for path in netlists
                      if re.search(rf"^\s*module\s+{re.escape(top)}\b", strip_comments(open(path).read()), re.M))
        faulty = os.path.join(work, "faulty_" + os.path.basename(holder))
        with open(faulty, "w") as file:
            file.write(inject(open(holder, errors="replace").read(), top, sample, [models] + MEMORY_MODELS))
        simulated = [faulty if path == holder else path for path in netlists]

        # bench of the scan shift simulation
        fixed = held_inputs(description, arguments.set)
        for name in list(fixed) + [arguments.clock] + [signal_bit(chain["scan_in"])[0] for chain in chains]:
            if dut_ports.get(name, ("",))[0] != "input":
                raise CheckError(f"{top} has no input {name}")
        stimulus = patterns(chains, arguments.random_bits, arguments.seed)
        longest = max(chain["length"] for chain in chains)
        cycles = longest + len(stimulus[0]) + (longest // 4 if arguments.extra_cycles is None
                                               else arguments.extra_cycles)
        stimulus_file = os.path.join(work, "stimulus.mem")
        with open(stimulus_file, "w") as file:
            for cycle in range(cycles):
                column = [pattern[cycle] if cycle < len(pattern) else 0 for pattern in stimulus]
                file.write("".join(map(str, column[::-1])) + "\n")
        bench_file = os.path.join(work, "scan_shift_bench.sv")
        bench(bench_file, top, dut_ports, chains, stimulus_file, cycles, arguments.clock, fixed, SHIFT_PERIOD_NS)

        # one build, then the reference and every fault
        image = os.path.join(work, "chain_faults.vvp")
        run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_bench", bench_file, models]
            + MEMORY_MODELS + arguments.models + simulated, os.path.join(work, "compile.log"), arguments.timeout)
        built = time.time()
        reference = shift(image, NO_FAULT, work, len(chains), cycles, arguments.timeout)
        broken = chain_failures(chains, stimulus, reference, cycles)
        if broken:
            raise CheckError(f"the shift fails with no fault selected, so no fault can be judged: "
                             f"{broken[0][0]} {broken[0][1]}")
        pool = concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs)
        try:
            runs = [pool.submit(shift, image, number, work, len(chains), cycles, arguments.timeout)
                    for number in range(count)]
            results = [chain_failures(chains, stimulus, job.result(), cycles) for job in runs]
        finally:
            pool.shutdown(cancel_futures=True)
    except CheckError as error:
        print(f"chain_faults.py: {error}")
        print(f"CHAIN FAULTS FAIL: the check could not run ({str(error).splitlines()[0]})")
        return 1

    # table and verdict
    rows = [("fault", "chain", "result", "effect")]
    passing = []
    for fault, failed in zip(sample, results):
        if failed:
            names = failed[0][0] if len(failed) == 1 else f"{len(failed)} chains"
            rows.append((fault.name, names, "detected", failed[0][1]))
        else:
            rows.append((fault.name, "-", "undetected", "every chain shifts as without the fault"))
            passing.append(fault.name)
    detected = count - len(passing)
    text = (f"Chain test faults of {top}, scripts at {scripts_commit()}\n"
            f"netlist: {', '.join(relative(path) for path in netlists)}, faults injected into {relative(faulty)}\n"
            f"chains: {relative(arguments.chains)}\n"
            f"faults: {relative(arguments.faults)}, class {arguments.fault_class} "
            f"({CLASS_NAMES[arguments.fault_class]}) {len(population)} of {total}\n"
            f"sample: {count} drawn evenly at random with seed {arguments.seed}\n"
            f"shift: {len(chains)} chains, {len(stimulus[0])} pattern bits, {cycles} cycles at "
            f"{SHIFT_PERIOD_NS:g} ns, every chain passes with no fault selected\n\n")
    text += table(rows) + "\n\n"
    text += (f"{detected} of {count} sampled faults break the shift, {len(passing)} leave it passing\n"
             f"fault list, injection and one build in {built - started:.0f} s, {count + 1} runs on "
             f"{arguments.jobs} jobs, {time.time() - started:.0f} s in all\n")
    write_report(work, text)
    if passing:
        for name in passing:
            print(f"chain_faults.py: {name} is in class {arguments.fault_class} "
                  f"({CLASS_NAMES[arguments.fault_class]}), but the shift passes with it")
        print(f"CHAIN FAULTS FAIL: {len(passing)} of {count} sampled faults of class {arguments.fault_class} "
              f"leave the shift passing ({passing[0]})")
        return 1
    print(f"CHAIN FAULTS PASS: all {count} sampled faults of class {arguments.fault_class} break the shift of {top} "
          f"(seed {arguments.seed}, {len(population)} in the class)")
    return 0


if __name__ == "__main__":
    sys.exit(guarded(main, "CHAIN FAULTS", "chain_faults.py"))
