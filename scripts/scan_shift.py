#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist.

    scan_shift.py --chains scan_chains.json --odb 3_place.odb
    scan_shift.py --chains peu/scan_chains.json --netlist peu.v --netlist peu_slice.v
"""
import argparse
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import asap7_models  # noqa: E402
from sim_common import (ROOT, CheckError, guarded, load_json, marker_lines, need_file, ports, relative,  # noqa: E402
                        run, signal_bit, table, write_netlist, write_report)

# targets of the specification
SHIFT_PERIOD_NS = 10.0
BALANCE_LIMIT = 0.03

MEMORY_MODELS = [os.path.join(ROOT, "tb", "models", name) for name in ("fakeram_256x64.sv", "fakeram7_256x32.sv")]
HEADER = [0] * 8 + [1] + [0] * 8 + [0, 0, 1, 1] * 8


def load_chains(path):
    description = load_json(path, "scan chain definitions")
    chains = list(description.get("chains", [])) + list(description.get("segments", []))
    if not chains:
        raise CheckError(f"{relative(path)} lists no chains")
    for chain in chains:
        for key in ("name", "scan_in", "scan_out", "length"):
            if key not in chain:
                raise CheckError(f"chain {chain.get('name', '?')} in {relative(path)} has no {key}")
        if not isinstance(chain["length"], int) or chain["length"] < 1:
            raise CheckError(f"chain {chain['name']} has length {chain['length']!r}")
        # Every flop of the kit's scan cells has QN only, so a chain inverts once per flop unless told otherwise.
        chain.setdefault("inversions", chain["length"])
        # A flop on the falling edge between rising-edge neighbours adds half a cycle to each side of it, so
        # the chain delivers one cycle earlier for each one.
        falling = chain.get("falling_edge", [])
        if not isinstance(falling, list) or not all(name in chain.get("flops", []) for name in falling):
            raise CheckError(f"chain {chain['name']} lists falling-edge flops that are not its own: {falling!r}")
        chain["cycles"] = chain["length"] - len(falling)
    for key in ("scan_in", "scan_out"):
        names = [chain[key] for chain in chains]
        if len(set(names)) != len(names):
            raise CheckError(f"two chains share a {key} port in {relative(path)}")
    return description, chains


def bench(path, top, dut_ports, chains, stimulus_file, cycles, clock, fixed, period):
    """Bench that drives the chains from the stimulus file and prints scan_out in every cycle."""
    count = len(chains)
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;", f"  logic [{count - 1}:0] stimulus [{cycles}];",
             f"  logic [{count - 1}:0] drive = '0;", f"  logic [{count - 1}:0] observe;", f"  logic {clock} = 1'b0;"]
    driven = {}
    for name, (direction, msb, lsb) in dut_ports.items():
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        if direction == "output":
            lines.append(f"  wire {width}{name};")
        elif name != clock:
            lines.append(f"  logic {width}{name};")
    for index, chain in enumerate(chains):
        port, bit = signal_bit(chain["scan_in"])
        lines.append(f"  assign {port}{'' if bit is None else f'[{bit}]'} = drive[{index}];")
        driven.setdefault(port, set()).add(bit)
        port, bit = signal_bit(chain["scan_out"])
        lines.append(f"  assign observe[{index}] = {port}{'' if bit is None else f'[{bit}]'};")
    for name, (direction, msb, lsb) in dut_ports.items():
        if direction != "input" or name == clock:
            continue
        bits = [None] if msb is None else range(min(msb, lsb), max(msb, lsb) + 1)
        for bit in bits:
            if bit in driven.get(name, set()):
                continue
            value = fixed.get(name, 0)
            lines.append(f"  assign {name}{'' if bit is None else f'[{bit}]'} = 1'b{value};")
    connections = ",\n".join(f"    .{name}({name})" for name in dut_ports)
    half = period / 2
    lines += [f"  {top} dut (\n{connections}\n  );",
              f"  always #{half} {clock} = ~{clock};",
              "  initial begin",
              f"    $readmemb(\"{stimulus_file}\", stimulus);",
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              "      drive = stimulus[cycle];",
              f"      #{half - 1.0};",
              "      $display(\"SAMPLE %0d %b\", cycle, observe);",
              f"      #{half + 1.0};",
              "    end",
              "    $display(\"SCAN BENCH DONE\");",
              "    $finish;",
              "  end",
              "endmodule"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def patterns(chains, random_bits, seed):
    result = []
    for index, _ in enumerate(chains):
        generator = random.Random(seed * 1000 + index)
        result.append(HEADER + [generator.randint(0, 1) for _ in range(random_bits)])
    return result


def measure(pattern, trace):
    """Every (delay, inversion) at which the trace repeats the pattern."""
    found = []
    for inversion in (0, 1):
        text = "".join(str(bit ^ inversion) for bit in pattern)
        start = trace.find(text, 1)
        while start >= 0:
            found.append((start, inversion))
            start = trace.find(text, start + 1)
    return sorted(found)


def describe(trace, length, size):
    window = trace[length:length + size]
    if not window:
        return "no samples after the chain's length"
    if set(window) <= {"x", "z"}:
        return f"scan_out stays unknown ({window[0]}): the chain is open, or longer than {len(trace) - size} flops"
    if len(set(window)) == 1:
        return f"scan_out stays at {window[0]}"
    unknown = sum(value not in "01" for value in window)
    if unknown:
        return f"scan_out unknown in {unknown} of {size} cycles after the chain's length"
    return "the pattern never arrives"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--chains", required=True, help="scan chain definitions of the simulated level")
    parser.add_argument("--netlist", action="append", default=[], help="gate-level netlist (repeat for each level)")
    parser.add_argument("--odb", action="append", default=[], help="database whose netlist OpenROAD writes")
    parser.add_argument("--top", help="module under test (default: the design named in the chain file)")
    parser.add_argument("--models", action="append", default=[], help="more simulation models")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--set", action="append", default=[], metavar="PORT=0|1",
                        help="value of another input (default 0; test_mode is 1)")
    parser.add_argument("--random-bits", type=int, default=128)
    parser.add_argument("--extra-cycles", type=int, help="cycles beyond the longest chain and the pattern, so that "
                        "a chain longer than stated is measured (default a quarter of the longest chain)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", help="build folder (default build/scripts/scan_shift/TOP)")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for each tool")
    arguments = parser.parse_args()

    started = time.time()
    try:
        description, chains = load_chains(arguments.chains)
        top = arguments.top or description.get("design")
        if not top:
            raise CheckError("no module under test: give --top")
        work = arguments.work or os.path.join(ROOT, "build", "scripts", "scan_shift", top)
        os.makedirs(work, exist_ok=True)

        netlists = list(arguments.netlist)
        for number, odb in enumerate(arguments.odb):
            name = os.path.splitext(os.path.basename(odb))[0]
            netlists.append(write_netlist(odb, os.path.join(work, f"netlist_{number}_{name}.v"),
                                          os.path.join(work, f"netlist_{number}.log"), arguments.timeout))
        if not netlists:
            raise CheckError("no netlist: give --netlist or --odb")
        for path in netlists + arguments.models:
            need_file(path, "netlist or model")
        dut_ports = ports(netlists, top)

        fixed = {"test_mode": 1, description.get("scan_enable", "scan_en"): int(description.get("shift_value", 1))}
        for item in arguments.set:
            name, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise CheckError(f"--set {item}: the value must be 0 or 1")
            fixed[name] = int(value)
        for name in list(fixed) + [arguments.clock]:
            if name not in dut_ports or dut_ports[name][0] != "input":
                raise CheckError(f"{top} has no input {name}")
        for chain in chains:
            for key, direction in (("scan_in", "input"), ("scan_out", "output")):
                port, bit = signal_bit(chain[key])
                if port not in dut_ports or dut_ports[port][0] != direction:
                    raise CheckError(f"chain {chain['name']}: {top} has no {direction} {port}")
                direction_, msb, lsb = dut_ports[port]
                if (bit is None) != (msb is None) or (bit is not None and not min(msb, lsb) <= bit <= max(msb, lsb)):
                    raise CheckError(f"chain {chain['name']}: {chain[key]} is not a bit of {top}")

        # stimulus and bench
        stimulus = patterns(chains, arguments.random_bits, arguments.seed)
        size = len(stimulus[0])
        longest = max(chain["length"] for chain in chains)
        extra = longest // 4 if arguments.extra_cycles is None else arguments.extra_cycles
        cycles = longest + size + extra
        stimulus_file = os.path.join(work, "stimulus.mem")
        with open(stimulus_file, "w") as file:
            for cycle in range(cycles):
                bits = [pattern[cycle] if cycle < size else 0 for pattern in stimulus]
                file.write("".join(str(bit) for bit in reversed(bits)) + "\n")
        bench_file = os.path.join(work, "scan_shift_bench.sv")
        bench(bench_file, top, dut_ports, chains, stimulus_file, cycles, arguments.clock, fixed, SHIFT_PERIOD_NS)

        # simulation
        models = asap7_models.models()
        image = os.path.join(work, "scan_shift.vvp")
        run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_bench", bench_file, models]
            + MEMORY_MODELS + arguments.models + netlists, os.path.join(work, "compile.log"), arguments.timeout)
        log = os.path.join(work, "simulate.log")
        output = run(["vvp", "-n", image], log, arguments.timeout)

        found = marker_lines(output, {"SCAN BENCH DONE": "SCAN BENCH DONE",
                                      "SAMPLE": rf"SAMPLE (\d+) ([01xz]{{{len(chains)}}})"}, log)
        samples = {int(cycle): bits[::-1] for cycle, bits in found["SAMPLE"]}
        if not found["SCAN BENCH DONE"] or sorted(samples) != list(range(cycles)):
            raise CheckError(f"the simulation printed {len(samples)} of {cycles} samples")
    except CheckError as error:
        print(f"scan_shift.py: {error}")
        print(f"SCAN SHIFT FAIL: the simulation could not run ({str(error).splitlines()[0]})")
        return 1

    # each chain against its definition
    failures = []
    rows = []
    for index, chain in enumerate(chains):
        trace = "".join(samples[cycle][index] for cycle in range(cycles))
        found = measure(stimulus[index], trace)
        expected = (chain["cycles"], chain["inversions"] % 2)
        if found == [expected]:
            verdict = "PASS"
            measured = str(chain["cycles"])
        elif found:
            verdict = "FAIL"
            measured = ", ".join(f"{delay}{' inverted' if inversion else ''}" for delay, inversion in found)
            failures.append(f"{chain['name']} delivers after {measured}, not {chain['cycles']}"
                            f"{' inverted' if expected[1] else ''}")
        else:
            verdict = "FAIL"
            measured = "none"
            failures.append(f"{chain['name']}: {describe(trace, chain['cycles'], size)}")
        rows.append((chain["name"], chain["scan_in"], chain["scan_out"], chain["length"], chain["cycles"], measured,
                     "odd" if expected[1] else "even", verdict))

    wrong = len(failures)
    lengths = [chain["length"] for chain in chains]
    mean = sum(lengths) / len(lengths)
    worst = max(abs(length - mean) / mean for length in lengths)
    balanced = worst <= BALANCE_LIMIT
    if not balanced:
        failures.append(f"chain balance: {min(lengths)} to {max(lengths)} flops, {100 * worst:.2f}% from the mean "
                        f"of {mean:.1f} (at most {100 * BALANCE_LIMIT:.0f}%)")

    header = ("chain", "scan_in", "scan_out", "length", "cycles", "measured", "inversions", "result")
    text = table([header] + rows)
    text += (f"\n\n{len(chains)} chains of {top}, {min(lengths)} to {max(lengths)} flops, mean {mean:.2f}, "
               f"worst {100 * worst:.2f}% from the mean (at most {100 * BALANCE_LIMIT:.0f}%)\n"
               f"{size} pattern bits, {cycles} cycles at {SHIFT_PERIOD_NS:g} ns, {time.time() - started:.0f} s\n")
    write_report(work, text)
    for failure in failures:
        print(f"scan_shift.py: {failure}")
    if failures:
        print(f"SCAN SHIFT FAIL: {wrong} of {len(chains)} chains wrong, balance {'met' if balanced else 'missed'} "
              f"({failures[0]})")
        return 1
    print(f"SCAN SHIFT PASS: {len(chains)} chains of {top} deliver after exactly their length "
          f"(less {sum(len(chain.get('falling_edge', [])) for chain in chains)} falling-edge flops), "
          f"{min(lengths)} to {max(lengths)} flops, worst {100 * worst:.2f}% from the mean")
    return 0


if __name__ == "__main__":
    sys.exit(guarded(main, "SCAN SHIFT", "scan_shift.py"))
