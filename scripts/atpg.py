#!/usr/bin/env python3
"""Stuck-at ATPG of a scan-stitched netlist: fault list, random and PODEM patterns, coverage report.

    atpg.py --chains scan_chains.json --netlist 6_final.v
    atpg.py --chains peu/scan_chains.json --netlist peu.v --netlist peu_slice.v --block-chains peu_slice=slice.json
"""
import argparse
import gzip
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import asap7_models  # noqa: E402
from sim_common import (ROOT, CheckError, guarded, load_json, need_file, ports, relative, run, signal_bit,  # noqa: E402
                        strip_comments, table, write_report)

MEMORY_MODELS = [os.path.join(ROOT, "tb", "models", name) for name in ("fakeram_256x64.sv", "fakeram7_256x32.sv")]
DEFAULT_ENGINE = os.path.join(ROOT, "build", "atpg", "bin", "atpg_engine")

CLASSES = [
    ("P", "detected by patterns", "detected"),
    ("S", "detected by the chain test", "detected"),
    ("U", "unused (no path to an observed point)", "untestable"),
    ("T", "tied by tie cells", "untestable"),
    ("C", "blocked by the test-mode constants", "untestable"),
    ("M", "blocked by the memories (inputs unobserved, outputs X)", "untestable"),
    ("R", "redundant", "untestable"),
    ("Q", "untestable, reason search aborted", "untestable"),
    ("L", "lockup latch held transparent (shifts at zero delay)", "undetected"),
    ("A", "aborted (backtrack limit)", "undetected"),
    ("N", "not targeted (time limit)", "undetected"),
]
CLASS_NAMES = {code: name for code, name, _ in CLASSES}
CLASS_GROUP = {code: group for code, _, group in CLASSES}


# Liberty functions

def parse_function(text, cell):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[()!'*&+|^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CheckError(f"{cell}: can't read the Liberty function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token is None:
            raise CheckError(f"{cell}: Liberty function {text!r} ends early")
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise CheckError(f"{cell}: unbalanced Liberty function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError(f"{cell}: unexpected {token!r} in Liberty function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in "(!01" or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise CheckError(f"{cell}: trailing text in Liberty function {text!r}")
    return tree


def substitute(tree, names):
    kind = tree[0]
    if kind == "var":
        return names.get(tree[1], tree)
    if kind == "const":
        return tree
    return (kind,) + tuple(substitute(child, names) for child in tree[1:])


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            variables(child, found)
    return found


def evaluate(tree, values):
    """Three-valued value of a function, None for unknown."""
    kind = tree[0]
    if kind == "var":
        return values.get(tree[1])
    if kind == "const":
        return tree[1]
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    a = evaluate(tree[1], values)
    b = evaluate(tree[2], values)
    if kind == "and":
        if a == 0 or b == 0:
            return 0
        return 1 if a == 1 and b == 1 else None
    if kind == "or":
        if a == 1 or b == 1:
            return 1
        return 0 if a == 0 and b == 0 else None
    return None if a is None or b is None else a ^ b


def postfix(tree, order):
    kind = tree[0]
    if kind == "var":
        return [f"a{order.index(tree[1])}"]
    if kind == "const":
        return [str(tree[1])]
    if kind == "not":
        return postfix(tree[1], order) + ["!"]
    symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
    return postfix(tree[1], order) + postfix(tree[2], order) + [symbol]


def AND(a, b):
    return ("and", a, b)


def OR(a, b):
    return ("or", a, b)


def NOT(a):
    return ("not", a)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clock_pins = []
        self.kind = "comb"
        self.state = None           # ff or latch: (variable, inverse variable)
        self.next_state = None
        self.clear = None
        self.preset = None
        self.both = None
        self.enable_pins = []       # clock gate: enable and test pins
        self.enable = None          # latch: enable function


def liberty_cells(kit, wanted):
    """The cells named in wanted, read from the kit's typical Liberty of each flavour they use."""
    flavours = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
    by_flavour = {}
    for name in wanted:
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        if match:
            by_flavour.setdefault(flavours[match.group(1)], set()).add(name)
    directory = os.path.join(kit, "lib", "NLDM")
    names = os.listdir(directory)
    cells = {}
    for flavour, members in sorted(by_flavour.items()):
        for group in asap7_models.GROUPS:
            pattern = re.compile(rf"^asap7sc7p5t_{group}_{flavour}_TT_nldm_\d+\.lib(\.gz)?$")
            matches = sorted(name for name in names if pattern.match(name))
            if not matches:
                raise CheckError(f"no {group} {flavour} TT Liberty in {directory}")
            path = os.path.join(directory, matches[-1])
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as file:
                text = file.read()
            starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell \((\w+)\)", text, re.M)]
            starts.append((len(text), None))
            for (start, name), (end, _) in zip(starts, starts[1:]):
                if name in members and name not in cells:
                    cells[name] = read_cell(name, text[start:end])
    return cells


def read_cell(name, text):
    cell = Cell(name)
    pins = list(re.finditer(r"^\s*pin \((\w+)\)\s*\{", text, re.M))
    for index, match in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(text)
        body = text[match.end():end]
        group = re.search(r"^\s*(ff|latch|statetable) \(", body, re.M)
        if group:
            body = body[:group.start()]
        pin = match.group(1)
        direction = re.search(r"direction : (\w+);", body)
        if not direction:
            raise CheckError(f"{name}: pin {pin} has no direction in the Liberty")
        direction = direction.group(1)
        if direction == "internal":
            continue
        if direction == "input":
            cell.inputs.append(pin)
            if re.search(r"^\s*clock : true;", body, re.M) and "clock_gate_enable_pin" not in body:
                cell.clock_pins.append(pin)
            if re.search(r"clock_gate_(enable|test)_pin : true;", body):
                cell.enable_pins.append(pin)
        elif direction == "output":
            cell.outputs.append(pin)
            function = re.search(r'^\s*function : "([^"]*)";', body, re.M)
            if function:
                cell.functions[pin] = parse_function(function.group(1), name)
        else:
            raise CheckError(f"{name}: pin {pin} is {direction}, which is not modelled")
    if "clock_gating_integrated_cell" in text:
        kind = re.search(r"clock_gating_integrated_cell : (\w+);", text).group(1)
        if kind != "latch_posedge_precontrol" or len(cell.clock_pins) != 1 or not cell.enable_pins:
            raise CheckError(f"{name}: clock gate of kind {kind} is not modelled")
        cell.kind = "clock_gate"
        return cell
    flop = re.search(r"^\s*ff \((\w+),\s*(\w+)\)\s*\{([^}]*)\}", text, re.M)
    latch = re.search(r"^\s*latch \((\w+),\s*(\w+)\)\s*\{([^}]*)\}", text, re.M)
    if flop or latch:
        match = flop or latch
        cell.kind = "ff" if flop else "latch"
        cell.state = (match.group(1), match.group(2))
        attributes = dict(re.findall(r"(\w+) : \"?([^\";]*)\"?;", match.group(3)))
        key = "next_state" if flop else "data_in"
        if key not in attributes:
            raise CheckError(f"{name}: {cell.kind} group has no {key}")
        cell.next_state = parse_function(attributes[key], name)
        if flop:
            if "clocked_on" not in attributes:
                raise CheckError(f"{name}: ff group has no clocked_on")
            cell.clock_pins = variables(parse_function(attributes["clocked_on"], name))
        else:
            cell.enable = parse_function(attributes.get("enable", "0"), name)
            cell.clock_pins = variables(cell.enable)
        if "clear" in attributes:
            cell.clear = parse_function(attributes["clear"], name)
        if "preset" in attributes:
            cell.preset = parse_function(attributes["preset"], name)
        if cell.clear and cell.preset:
            cell.both = {"L": 0, "H": 1}.get(attributes.get("clear_preset_var1"))
            if cell.both is None:
                raise CheckError(f"{name}: clear and preset together give {attributes.get('clear_preset_var1')}, "
                                 "which is not modelled")
    for pin in cell.outputs:
        if pin not in cell.functions:
            raise CheckError(f"{name}: output {pin} has no Liberty function")
    if cell.kind == "comb" and cell.clock_pins:
        raise CheckError(f"{name}: combinational cell with a clock pin")
    return cell


# Verilog netlists

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []             # (name, direction, msb, lsb)
        self.buses = {}             # name: (msb, lsb)
        self.instances = []         # (cell, name, [(pin, [bit names])])
        self.assigns = []           # (lhs bits, rhs bits)


def tokens_of(text):
    found = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            found.append(("id", escaped))
        elif word is not None:
            found.append(("id", word))
        elif constant is not None:
            found.append(("const", constant))
        elif number is not None:
            found.append(("num", number))
        else:
            found.append(("sym", symbol))
    return found


def constant_bits(text, where):
    width, _, body = text.partition("'")
    base, digits = body[0].lower(), body[1:].replace("_", "")
    if base != "b":
        value = int(digits, {"h": 16, "d": 10}[base])
        digits = format(value, f"0{int(width)}b")
    if len(digits) < int(width):
        digits = digits.rjust(int(width), "0")
    if any(bit not in "01" for bit in digits):
        raise CheckError(f"{where}: constant {text} has unknown bits")
    return [f"1'b{bit}" for bit in digits[-int(width):]]


def read_netlists(paths):
    modules = {}
    for path in paths:
        need_file(path, "netlist")
        text = strip_comments(open(path, errors="replace").read())
        tokens = tokens_of(text)
        position = 0
        while position < len(tokens):
            kind, value = tokens[position]
            if (kind, value) != ("id", "module"):
                raise CheckError(f"unparsed text in {relative(path)} near {value!r}")
            module, position = read_module(tokens, position + 1, path)
            if module.name in modules:
                raise CheckError(f"module {module.name} is defined twice")
            modules[module.name] = module
    return modules


def read_module(tokens, position, path):
    name = tokens[position][1]
    module = Module(name, path)
    where = f"{relative(path)} module {name}"
    while tokens[position] != ("sym", ";"):
        position += 1
    position += 1
    while True:
        if position >= len(tokens):
            raise CheckError(f"{where}: no endmodule")
        start = position
        while position < len(tokens) and tokens[position] != ("sym", ";") and tokens[position] != ("id", "endmodule"):
            position += 1
        statement = tokens[start:position]
        if position < len(tokens) and tokens[position] == ("id", "endmodule") and not statement:
            position += 1
            break
        position += 1
        if not statement:
            continue
        head = statement[0][1]
        if head in ("input", "output", "inout", "wire"):
            msb = lsb = None
            rest = statement[1:]
            if rest and rest[0] == ("sym", "["):
                msb, lsb = int(rest[1][1]), int(rest[3][1])
                rest = rest[5:]
            for kind, value in rest:
                if kind == "id":
                    if msb is not None:
                        module.buses[value] = (msb, lsb)
                    if head != "wire":
                        module.ports.append((value, head, msb, lsb))
                elif (kind, value) != ("sym", ","):
                    raise CheckError(f"{where}: unparsed declaration near {value!r}")
        elif head == "assign":
            equals = statement.index(("sym", "="))
            module.assigns.append((expression_bits(statement[1:equals], module, where),
                                   expression_bits(statement[equals + 1:], module, where)))
        elif statement[0][0] == "id" and len(statement) > 2 and statement[1][0] == "id" and \
                statement[2] == ("sym", "("):
            module.instances.append((head, statement[1][1], connections(statement[3:-1], module, where,
                                                                        statement[1][1])))
        else:
            raise CheckError(f"{where}: unparsed statement {' '.join(value for _, value in statement[:8])}")
    return module, position


def expression_bits(statement, module, where):
    """Bit names, most significant first, of a connection or assign expression."""
    bits = []
    position = 0
    while position < len(statement):
        kind, value = statement[position]
        if kind == "const":
            bits += constant_bits(value, where)
            position += 1
        elif kind == "id":
            if position + 1 < len(statement) and statement[position + 1] == ("sym", "["):
                if statement[position + 3] == ("sym", ":"):
                    msb, lsb = int(statement[position + 2][1]), int(statement[position + 4][1])
                    step = -1 if msb >= lsb else 1
                    bits += [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
                    position += 6
                else:
                    bits.append(f"{value}[{int(statement[position + 2][1])}]")
                    position += 4
            elif value in module.buses:
                msb, lsb = module.buses[value]
                step = -1 if msb >= lsb else 1
                bits += [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
                position += 1
            else:
                bits.append(value)
                position += 1
        elif (kind, value) in (("sym", "{"), ("sym", "}"), ("sym", ",")):
            position += 1
        else:
            raise CheckError(f"{where}: unparsed expression near {value!r}")
    return bits


def connections(statement, module, where, instance):
    pins = []
    position = 0
    while position < len(statement):
        if statement[position] == ("sym", ","):
            position += 1
            continue
        if statement[position] != ("sym", ".") or statement[position + 2] != ("sym", "("):
            raise CheckError(f"{where}: instance {instance} has a connection that is not by name")
        pin = statement[position + 1][1]
        depth = 0
        end = position + 2
        while True:
            if statement[end] == ("sym", "("):
                depth += 1
            elif statement[end] == ("sym", ")"):
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins.append((pin, expression_bits(statement[position + 3:end], module, where)))
        position = end + 1
    return pins


class Design:
    """The flattened netlist: nets by name, instances with their pins' nets."""

    def __init__(self):
        self.net_index = {}
        self.net_names = []
        self.instances = []          # (name, cell, {pin: net or None})
        self.ports = {}              # bit name: (direction, net)
        self.aliases = []

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index


def flatten(modules, top, memory_ports):
    if top not in modules:
        raise CheckError(f"module {top} is in none of the netlists")
    design = Design()
    module = modules[top]
    for name, direction, msb, lsb in module.ports:
        for bit in bus_bits(name, msb, lsb):
            design.ports[bit] = (direction, design.net(bit))
    expand(design, modules, module, "", {}, memory_ports)
    return design


def bus_bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expand(design, modules, module, prefix, bound, memory_ports):
    def net_of(bit):
        if bit in ("1'b0", "1'b1"):
            return design.net(bit)
        if bit in bound:
            return bound[bit]
        return design.net(prefix + bit)

    for lhs, rhs in module.assigns:
        if len(lhs) != len(rhs):
            raise CheckError(f"module {module.name}: assign of {len(rhs)} bits to {len(lhs)}")
        for left, right in zip(lhs, rhs):
            design.aliases.append((net_of(left), net_of(right)))
    for cell, name, pins in module.instances:
        if cell in modules:
            child = modules[cell]
            child_bound = {}
            widths = {port: bus_bits(port, msb, lsb) for port, _, msb, lsb in child.ports}
            for pin, bits in pins:
                if pin not in widths:
                    raise CheckError(f"instance {prefix}{name}: module {cell} has no port {pin}")
                if len(bits) != len(widths[pin]):
                    raise CheckError(f"instance {prefix}{name}: port {pin} takes {len(widths[pin])} bits, "
                                     f"given {len(bits)}")
                for port_bit, bit in zip(widths[pin], bits):
                    child_bound[port_bit] = net_of(bit)
            expand(design, modules, child, f"{prefix}{name}/", child_bound, memory_ports)
            continue
        connected = {}
        for pin, bits in pins:
            if cell in memory_ports and pin in memory_ports[cell]:
                _, msb, lsb = memory_ports[cell][pin]
                names = bus_bits(pin, msb, lsb)
                if bits and len(bits) != len(names):
                    raise CheckError(f"instance {prefix}{name}: pin {pin} takes {len(names)} bits")
                for port_bit, bit in zip(names, bits):
                    connected[port_bit] = net_of(bit)
            elif len(bits) > 1:
                raise CheckError(f"instance {prefix}{name}: {len(bits)} bits on pin {pin} of {cell}")
            else:
                connected[pin] = net_of(bits[0]) if bits else None
        design.instances.append((prefix + name, cell, connected))


# chain files

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def chain_elements(description, block_chains, path):
    """Chains as lists of flop names in shift order, with their scan_in and scan_out ports."""
    chains = list(description.get("chains", [])) + list(description.get("segments", []))
    if not chains:
        raise CheckError(f"{relative(path)} lists no chains")
    result = []
    for chain in chains:
        for key in ("name", "scan_in", "scan_out", "flops"):
            if key not in chain:
                raise CheckError(f"chain {chain.get('name', '?')} in {relative(path)} has no {key}")
        flops = []
        if "slice" in chain:
            block = chain["slice"]
            instance, number = block.get("instance"), block.get("chain")
            module = block.get("module", "peu_slice")
            if module not in block_chains:
                raise CheckError(f"chain {chain['name']} runs through {instance}, but no chain file of {module} "
                                 "was given (--block-chains)")
            inner = [item for item in block_chains[module].get("chains", []) if item.get("name") == f"chain{number}"]
            if len(inner) != 1:
                raise CheckError(f"chain {chain['name']}: {module} has no chain{number}")
            flops += [f"{instance}/{unescape(name)}" for name in inner[0]["flops"]]
        flops += [unescape(name) for name in chain["flops"]]
        length = chain.get("length")
        if length is not None and length != len(flops):
            raise CheckError(f"chain {chain['name']} states {length} flops and lists {len(flops)}")
        result.append({"name": chain["name"], "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                       "flops": flops, "falling": {unescape(name) for name in chain.get("falling_edge", [])}})
    return result


# capture model

class Builder:
    def __init__(self, design, cells, memory_ports, description, chains, arguments):
        self.design = design
        self.cells = cells
        self.memory_ports = memory_ports
        self.chains = chains
        self.arguments = arguments
        self.notes = []
        self.scan_enable = description.get("scan_enable", "scan_en")
        self.shift_value = int(description.get("shift_value", 1))

    def build(self):
        design = self.design
        self.resolve_aliases()
        nets = len(design.net_names)
        self.driver = [None] * nets
        self.sinks = [[] for _ in range(nets)]
        self.kind = {}
        for index, (name, cell_name, pins) in enumerate(design.instances):
            if cell_name in self.memory_ports:
                kind = "memory"
            elif cell_name in self.cells:
                cell = self.cells[cell_name]
                kind = cell.kind
                if kind == "comb" and not cell.inputs and not cell.outputs:
                    kind = "physical"
                elif kind == "comb" and not cell.inputs:
                    kind = "tie"
            else:
                raise CheckError(f"unknown cell {cell_name} (instance {name}): not in the kit's Liberty nor a "
                                 "memory model")
            self.kind[index] = kind
            if kind == "physical":
                continue
            directions = self.directions(cell_name)
            for pin in directions:
                if pin not in pins:
                    pins[pin] = None
            for pin, net in pins.items():
                if pin not in directions:
                    raise CheckError(f"instance {name}: {cell_name} has no pin {pin}")
                if net is None:
                    if directions[pin] == "input":
                        raise CheckError(f"instance {name}: input {pin} is not connected")
                    continue
                if directions[pin] == "output":
                    if self.driver[net] is not None:
                        raise CheckError(f"net {design.net_names[net]} has two drivers")
                    self.driver[net] = (index, pin)
                else:
                    self.sinks[net].append((index, pin))
        for bit, (direction, net) in design.ports.items():
            if direction == "input":
                if self.driver[net] is not None:
                    raise CheckError(f"input port {bit} is also driven by {design.instances[self.driver[net][0]][0]}")
                self.driver[net] = ("port", bit)
            elif direction != "output":
                raise CheckError(f"port {bit} is {direction}, which is not modelled")
        for constant in ("1'b0", "1'b1"):
            if constant in design.net_index:
                self.driver[design.net_index[constant]] = ("const", int(constant[-1]))
        for net in range(nets):
            if self.driver[net] is None and (self.sinks[net] or self.is_output(net)):
                raise CheckError(f"net {design.net_names[net]} has no driver")

        self.fixed = self.fixed_inputs()
        self.capture = {}
        self.shift = {}
        self.find_clocks()
        self.trace_chains()
        self.scan_enable_tree()

    def resolve_aliases(self):
        design = self.design
        if not design.aliases:
            return
        parent = list(range(len(design.net_names)))

        def root(x):
            while parent[x] != x:
                parent[x] = parent[parent[x]]
                x = parent[x]
            return x

        for left, right in design.aliases:
            parent[root(left)] = root(right)
        for index, (name, cell, pins) in enumerate(design.instances):
            for pin, net in pins.items():
                if net is not None:
                    pins[pin] = root(net)
        for bit, (direction, net) in list(design.ports.items()):
            if direction == "output":
                design.ports[bit] = (direction, root(net))
            elif root(net) != net:
                # an input port joined to another net: the port drives the joined net
                design.ports[bit] = (direction, root(net))

    def directions(self, cell_name):
        if cell_name in self.memory_ports:
            found = {}
            for port, (direction, msb, lsb) in self.memory_ports[cell_name].items():
                for bit in bus_bits(port, msb, lsb):
                    found[bit] = direction
            return found
        cell = self.cells[cell_name]
        found = {pin: "input" for pin in cell.inputs}
        found.update({pin: "output" for pin in cell.outputs})
        return found

    def is_output(self, net):
        if not hasattr(self, "_outputs"):
            self._outputs = {port_net for direction, port_net in self.design.ports.values() if direction == "output"}
        return net in self._outputs

    def fixed_inputs(self):
        fixed = {"test_mode": 1, self.scan_enable: 1 - self.shift_value}
        for item in self.arguments.set:
            name, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise CheckError(f"--set {item}: the value must be 0 or 1")
            fixed[name] = int(value)
        for name in fixed:
            if name not in self.design.ports or self.design.ports[name][0] != "input":
                raise CheckError(f"the design has no input {name}")
        return fixed

    # constants

    def constant(self, net, mode):
        """Value of a net with the test-mode inputs fixed, None when it depends on anything else."""
        table_ = self.capture if mode == "capture" else self.shift
        if net in table_:
            return table_[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in table_:
                stack.pop()
                continue
            source = self.driver[current]
            if source is None:
                table_[current] = None
                stack.pop()
                continue
            if source[0] == "const":
                table_[current] = source[1]
                stack.pop()
                continue
            if source[0] == "port":
                value = self.fixed.get(source[1])
                if mode == "shift" and source[1] == self.scan_enable:
                    value = self.shift_value
                table_[current] = value
                stack.pop()
                continue
            index, pin = source
            kind = self.kind[index]
            name, cell_name, pins = self.design.instances[index]
            if kind == "tie":
                table_[current] = evaluate(self.cells[cell_name].functions[pin], {})
                stack.pop()
                continue
            if kind not in ("comb", "latch") or current in self.clock_nets:
                table_[current] = None
                stack.pop()
                continue
            cell = self.cells[cell_name]
            tree = cell.functions[pin] if kind == "comb" else self.latch_output(cell, pin)
            missing = [pins[input_pin] for input_pin in variables(tree) if pins[input_pin] not in table_]
            if missing:
                stack.extend(missing)
                continue
            table_[current] = evaluate(tree, {input_pin: table_[pins[input_pin]] for input_pin in variables(tree)})
            stack.pop()
        return table_[net]

    @staticmethod
    def latch_output(cell, pin):
        variable, inverse = cell.state
        return substitute(cell.functions[pin], {variable: cell.next_state, inverse: NOT(cell.next_state)})

    # clocks

    def find_clocks(self):
        """Clock nets, the pulse that each carries, and the cells of the clock network."""
        design = self.design
        self.clock_nets = set()
        roots = set()
        stack = []
        for index, kind in self.kind.items():
            name, cell_name, pins = design.instances[index]
            if kind in ("ff", "latch", "clock_gate"):
                stack += [pins[pin] for pin in self.cells[cell_name].clock_pins]
            elif kind == "memory":
                stack += [net for pin, net in pins.items() if pin == "clk" and net is not None]
        seen = set()
        clock_cells = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver[net]
            if source is None or source[0] == "const":
                continue
            if source[0] == "port":
                roots.add(source[1])
                continue
            index, pin = source
            kind = self.kind[index]
            name, cell_name, pins = design.instances[index]
            if kind == "clock_gate":
                clock_cells.add(index)
                stack += [pins[clock] for clock in self.cells[cell_name].clock_pins]
            elif kind == "comb":
                # a clock mux's select held by test_mode is a side input, not a clock path
                clock_cells.add(index)
                stack += [pins[input_pin] for input_pin in self.cells[cell_name].inputs
                          if self.constant(pins[input_pin], "capture") is None]
            elif kind == "tie":
                continue
            else:
                raise CheckError(f"clock pins are fed by {kind} {name}, which is not modelled")
        # dummy loads and any other cell that a clock net reaches belong to the network too
        stack = [design.ports[port][1] for port in roots if port not in self.fixed]
        reached = set()
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            reached.add(net)
            for index, pin in self.sinks[net]:
                kind = self.kind[index]
                name, cell_name, pins = design.instances[index]
                if kind == "comb" or (kind == "clock_gate" and pin in self.cells[cell_name].clock_pins):
                    clock_cells.add(index)
                    stack += [pins[output] for output in self.cells[cell_name].outputs if pins[output] is not None]
        # side logic that only the clock network uses, such as the select inverter of a clock mux
        changed = True
        while changed:
            changed = False
            for index, kind in self.kind.items():
                if kind != "comb" or index in clock_cells:
                    continue
                name, cell_name, pins = design.instances[index]
                outputs = [pins[output] for output in self.cells[cell_name].outputs if pins[output] is not None]
                if outputs and all(self.sinks[net] and not self.is_output(net) and
                                   all(sink in clock_cells and (self.kind[sink] != "clock_gate" or
                                                                pin in self.cells[design.instances[sink][1]].clock_pins)
                                       for sink, pin in self.sinks[net]) for net in outputs):
                    clock_cells.add(index)
                    changed = True
        self.clock_ports = sorted(port for port in roots if port not in self.fixed)
        if self.arguments.clock not in self.clock_ports:
            raise CheckError(f"the capture clock {self.arguments.clock} reaches no clock pin")
        for port in self.clock_ports:
            if port != self.arguments.clock:
                self.fixed[port] = 0
                self.notes.append(f"{port} reaches clock pins and is held at 0 in capture")

        # pulse of each net of the network: its value with the capture clock low and high
        self.capture.clear()
        self.shift.clear()
        self.clock_nets = set()
        self.pulse = {}
        for port in self.clock_ports:
            net = design.ports[port][1]
            self.pulse[net] = (0, 1) if port == self.arguments.clock else (0, 0)
            self.clock_nets.add(net)
        order = self.clock_order(clock_cells)
        self.clock_cells = clock_cells
        self.clock_inputs = {}
        for index in order:
            name, cell_name, pins = design.instances[index]
            cell = self.cells[cell_name]
            if self.kind[index] == "clock_gate":
                clock = pins[cell.clock_pins[0]]
                self.clock_inputs[index] = [cell.clock_pins[0]]
                value = self.pulse.get(clock)
                if value is None:
                    raise CheckError(f"clock gate {name} has no clock")
                for output in cell.outputs:
                    if pins[output] is not None:
                        self.pulse[pins[output]] = value
                        self.clock_nets.add(pins[output])
                continue
            clocked = [pin for pin in cell.inputs if pins[pin] in self.pulse]
            self.clock_inputs[index] = clocked
            for output in cell.outputs:
                if pins[output] is not None:
                    self.pulse[pins[output]] = self.clock_eval(index, output, {})
                    self.clock_nets.add(pins[output])
        for net, value in self.pulse.items():
            for index, pin in self.sinks[net]:
                kind = self.kind[index]
                name, cell_name, _ = design.instances[index]
                if kind in ("ff", "latch", "clock_gate") and pin in self.cells[cell_name].clock_pins:
                    continue
                if kind == "memory" and pin == "clk":
                    continue
                if index in clock_cells:
                    continue
                raise CheckError(f"clock net {design.net_names[net]} reaches data pin {pin} of {name}")

    def clock_order(self, clock_cells):
        design = self.design
        order = []
        state = {}
        for start in sorted(clock_cells):
            stack = [(start, False)]
            while stack:
                index, done = stack.pop()
                if done:
                    state[index] = 2
                    order.append(index)
                    continue
                if state.get(index):
                    if state[index] == 1:
                        raise CheckError(f"loop in the clock network at {design.instances[index][0]}")
                    continue
                state[index] = 1
                stack.append((index, True))
                name, cell_name, pins = design.instances[index]
                for pin in self.cells[cell_name].inputs:
                    source = self.driver[pins[pin]]
                    if source and source[0] not in ("port", "const") and source[0] in clock_cells:
                        if state.get(source[0]) == 1:
                            raise CheckError(f"loop in the clock network at {name}")
                        if not state.get(source[0]):
                            stack.append((source[0], False))
        return order

    def clock_eval(self, index, output, forced):
        """(clock low, clock high) value of a clock cell's output, with the pins in forced given as such pairs."""
        name, cell_name, pins = self.design.instances[index]
        cell = self.cells[cell_name]
        result = []
        for phase in (0, 1):
            values = {}
            for pin in cell.inputs:
                if pin in forced:
                    values[pin] = forced[pin][phase]
                elif pins[pin] in self.pulse:
                    values[pin] = self.pulse[pins[pin]][phase]
                else:
                    values[pin] = self.constant(pins[pin], "capture")
                    if values[pin] is None:
                        raise CheckError(f"clock cell {name}: pin {pin} is neither a clock nor held by the test-mode "
                                         "inputs")
            value = evaluate(cell.functions[output], values)
            if value is None:
                raise CheckError(f"clock cell {name}: output {output} is unknown in capture")
            result.append(value)
        return tuple(result)

    # chains

    def trace_chains(self):
        design = self.design
        by_name = {}
        for index, kind in self.kind.items():
            if kind in ("ff", "latch", "clock_gate", "memory", "comb", "tie"):
                by_name[design.instances[index][0]] = index
        self.chain_cells = set()
        self.chain_nets = set()
        self.chain_pins = set()
        self.element = {}            # flop instance: (chain, position)
        self.scan_data_pin = {}      # flop instance: (instance, pin) of its scan data input
        self.mux_enable_pins = set()
        self.falling = set()
        flops = {index for index, kind in self.kind.items() if kind == "ff"}
        self.flop_index = by_name
        for number, chain in enumerate(self.chains):
            previous = None
            parities = []
            for position, flop_name in enumerate(chain["flops"]):
                index = by_name.get(flop_name)
                if index is None or index not in flops:
                    raise CheckError(f"chain {chain['name']} names {flop_name}, which is no flip-flop of the netlist")
                if index in self.element:
                    raise CheckError(f"flip-flop {flop_name} is on two chains")
                self.element[index] = (number, position)
                data_index, data_pin = self.scan_input(index)
                self.scan_data_pin[index] = (data_index, data_pin)
                self.chain_pins.add((data_index, data_pin))
                net = design.instances[data_index][2][data_pin]
                parity = self.trace_back(net, previous, chain, flop_name)
                parities.append(parity ^ self.shift_inversion(index))
                previous = index
                if flop_name in chain["falling"]:
                    self.falling.add(index)
            port, bit = signal_bit(chain["scan_out"])
            if chain["scan_out"] not in design.ports or design.ports[chain["scan_out"]][0] != "output":
                raise CheckError(f"chain {chain['name']}: the design has no output {chain['scan_out']}")
            tail = self.trace_back(design.ports[chain["scan_out"]][1], previous, chain, "scan_out")
            chain["parities"] = parities
            chain["tail"] = tail
        missing = [design.instances[index][0] for index in sorted(flops) if index not in self.element]
        if missing:
            raise CheckError(f"{len(missing)} flip-flops are on no chain, {missing[0]} first")
        for index in flops:
            name, cell_name, pins = design.instances[index]
            polarity = self.pulse.get(pins[self.cells[cell_name].clock_pins[0]])
            if polarity == (1, 0) and index not in self.falling:
                raise CheckError(f"flip-flop {name} takes the falling edge and its chain file does not list it")
            if polarity != (1, 0) and index in self.falling:
                raise CheckError(f"flip-flop {name} is listed on the falling edge and takes the rising one")
            if polarity not in ((0, 1), (1, 0)):
                raise CheckError(f"flip-flop {name} gets no capture clock (its clock pin is {polarity})")

    def scan_input(self, index):
        """The pin that takes a flop's scan data: SI of a scan cell, or the data input of the mux in front of D."""
        name, cell_name, pins = self.design.instances[index]
        cell = self.cells[cell_name]
        if "SI" in cell.inputs and "SE" in cell.inputs:
            return index, "SI"
        source = self.driver[pins["D"]]
        while source and source[0] not in ("port", "const") and self.kind[source[0]] == "comb":
            buffer = self.cells[self.design.instances[source[0]][1]]
            if len(buffer.inputs) != 1 or buffer.functions[source[1]] != ("var", buffer.inputs[0]):
                break
            source = self.driver[self.design.instances[source[0]][2][buffer.inputs[0]]]
        if not source or source[0] in ("port", "const") or self.kind[source[0]] != "comb":
            raise CheckError(f"flip-flop {name} has no scan input and no scan mux in front of D")
        mux_index = source[0]
        mux_name, mux_cell, mux_pins = self.design.instances[mux_index]
        enable_net = self.design.ports[self.scan_enable][1]
        enables = [pin for pin in self.cells[mux_cell].inputs if self.buffered_from(mux_pins[pin], enable_net)]
        if len(enables) != 1:
            raise CheckError(f"flip-flop {name}: {mux_name} in front of D is no scan mux on {self.scan_enable}")
        tree = self.cells[mux_cell].functions[source[1]]
        others = [pin for pin in self.cells[mux_cell].inputs if pin not in enables]
        # the scan data pin is the one that reaches the output while scan_en is high and the functional data is 0
        for candidate in others:
            values = {enables[0]: 1}
            values.update({pin: 0 for pin in others if pin != candidate})
            low = evaluate(tree, dict(values, **{candidate: 0}))
            high = evaluate(tree, dict(values, **{candidate: 1}))
            if (low, high) == (0, 1):
                self.mux_enable_pins.add((mux_index, enables[0]))
                return mux_index, candidate
        raise CheckError(f"flip-flop {name}: no scan data pin found on {mux_name}")

    def buffered_from(self, net, root):
        for _ in range(10000):
            if net == root:
                return True
            source = self.driver[net]
            if not source or source[0] in ("port", "const"):
                return False
            index, pin = source
            cell = self.cells.get(self.design.instances[index][1])
            if self.kind[index] != "comb" or len(cell.inputs) != 1 or cell.functions[pin] != ("var", cell.inputs[0]):
                return False
            net = self.design.instances[index][2][cell.inputs[0]]
        return False

    def shift_inversion(self, index):
        """0 when a flop's state takes its scan data as it is, 1 when inverted."""
        name, cell_name, pins = self.design.instances[index]
        cell = self.cells[cell_name]
        data_index, data_pin = self.scan_data_pin[index]
        if data_index == index:
            values = {pin: None for pin in cell.inputs}
            values["SE"] = 1
            low = evaluate(cell.next_state, dict(values, SI=0))
            high = evaluate(cell.next_state, dict(values, SI=1))
        else:
            low = evaluate(cell.next_state, {"D": 0})
            high = evaluate(cell.next_state, {"D": 1})
        if (low, high) == (0, 1):
            return 0
        if (low, high) == (1, 0):
            return 1
        raise CheckError(f"flip-flop {name}: its state does not follow its scan data in shift")

    def trace_back(self, net, previous, chain, what):
        """Parity from the previous element's state (or scan_in) to net; marks the chain's own cells and nets."""
        design = self.design
        parity = 0
        for _ in range(10000):
            self.chain_nets.add(net)
            source = self.driver[net]
            if source is None:
                break
            if source[0] == "port":
                if previous is None and source[1] == chain["scan_in"]:
                    return parity
                break
            if source[0] == "const":
                break
            index, pin = source
            if previous is not None and index == previous:
                cell = self.cells[design.instances[index][1]]
                variable, inverse = cell.state
                function = cell.functions[pin]
                if function == ("var", variable):
                    return parity
                if function == ("var", inverse):
                    return parity ^ 1
                break
            kind = self.kind[index]
            name, cell_name, pins = design.instances[index]
            cell = self.cells.get(cell_name)
            if kind == "latch":
                self.chain_cells.add(index)
                net = pins[variables(cell.next_state)[0]]
                function = cell.functions[pin]
                parity ^= 0 if function == ("var", cell.state[0]) else 1
                continue
            if kind == "comb" and len(cell.inputs) == 1:
                tree = cell.functions[pin]
                if tree == ("var", cell.inputs[0]):
                    pass
                elif tree == ("not", ("var", cell.inputs[0])):
                    parity ^= 1
                else:
                    break
                self.chain_cells.add(index)
                net = pins[cell.inputs[0]]
                continue
            break
        origin = design.instances[previous][0] if previous is not None else chain["scan_in"]
        raise CheckError(f"chain {chain['name']}: {what} does not trace back to {origin} through buffers and lockup "
                         f"latches (stops at net {design.net_names[net]}); the netlist does not match the chain file")

    def scan_enable_tree(self):
        """Nets that carry scan_en through buffers and inverters alone."""
        design = self.design
        self.enable_tree = set()
        stack = [design.ports[self.scan_enable][1]]
        while stack:
            net = stack.pop()
            if net in self.enable_tree:
                continue
            self.enable_tree.add(net)
            for index, pin in self.sinks[net]:
                if self.kind[index] != "comb" or index in self.clock_cells:
                    continue
                cell = self.cells[design.instances[index][1]]
                if len(cell.inputs) == 1 and len(cell.outputs) == 1:
                    stack.append(design.instances[index][2][cell.outputs[0]])
        # pins whose stuck-at capture value stops the shift
        self.shift_pins = set(self.mux_enable_pins)
        for index, kind in self.kind.items():
            name, cell_name, pins = design.instances[index]
            if kind == "ff" and "SE" in self.cells[cell_name].inputs:
                self.shift_pins.add((index, "SE"))
            if kind == "clock_gate":
                for pin in self.cells[cell_name].enable_pins:
                    if pins[pin] in self.enable_tree:
                        self.shift_pins.add((index, pin))
        self.shift_nets = set()
        for index, pin in self.shift_pins:
            net = design.instances[index][2][pin]
            while net in self.enable_tree and net not in self.shift_nets:
                self.shift_nets.add(net)
                source = self.driver[net]
                if not source or source[0] in ("port", "const"):
                    break
                cell = self.cells[design.instances[source[0]][1]]
                net = design.instances[source[0]][2][cell.inputs[0]]

    # faults and model

    def write(self, path):
        design = self.design
        signal_of = {}
        names = []

        def signal(net):
            if net not in signal_of:
                signal_of[net] = len(names)
                names.append(design.net_names[net])
            return signal_of[net]

        def virtual(name):
            names.append(name)
            return len(names) - 1

        types = {}
        gates = []

        def gate(tree, order, inputs, output):
            program = " ".join(postfix(tree, order))
            key = (len(order), program)
            if key not in types:
                types[key] = len(types)
            gates.append((types[key], output, inputs))
            return len(gates) - 1

        sources = []
        observe = []
        memory_inputs = []
        faults = []                  # (instance, pin, value, class code or None, (signal, gate, pin))
        self.pattern_sources = []    # (kind, name, instance) of each free source, in order

        # sources: input ports and constants
        for bit, (direction, net) in design.ports.items():
            if direction != "input" or bit in self.clock_ports:
                continue
            if bit in self.fixed:
                sources.append((signal(net), "fixed", self.fixed[bit]))
            else:
                sources.append((signal(net), "free", 0))
                self.pattern_sources.append(("port", bit, None))
        for constant in ("1'b0", "1'b1"):
            if constant in design.net_index and (self.sinks[design.net_index[constant]]
                                                 or self.is_output(design.net_index[constant])):
                sources.append((signal(design.net_index[constant]), "tie", int(constant[-1])))
        for bit, (direction, net) in design.ports.items():
            if direction == "output":
                observe.append((signal(net), "port", bit))

        # A fault that the chain test sees is still simulated where it can be, and counts as detected by the
        # patterns when they catch it too.
        def add_pin_faults(index, pin, code, site, fallback=False):
            name = design.instances[index][0]
            for value in (0, 1):
                resolved = code(value) if callable(code) else code
                if resolved == "S" and fallback:
                    resolved = "S?"
                faults.append((name, pin, value, resolved, site))

        def functional(net):
            return any((sink, pin) not in self.chain_pins and sink not in self.chain_cells
                       for sink, pin in self.sinks[net])

        enables = {}

        def enable_signal(index):
            """The capture enable of a clock gate and of every gate above it."""
            if index in enables:
                return enables[index]
            name, cell_name, pins = design.instances[index]
            cell = self.cells[cell_name]
            order = list(cell.enable_pins)
            tree = ("var", order[0])
            for pin in order[1:]:
                tree = OR(tree, ("var", pin))
            own = virtual(f"{name}/enable")
            number = gate(tree, order, [signal(pins[pin]) for pin in order], own)
            for position, pin in enumerate(order):
                net = pins[pin]
                code = (lambda value, net=net, pin=pin:
                        "S" if (index, pin) in self.shift_pins and self.capture_value(net) == value else None)
                add_pin_faults(index, pin, code, (signal(net), number, position))
            upper = self.gate_above(pins[cell.clock_pins[0]])
            if upper is not None:
                above = enable_signal(upper)
                combined = virtual(f"{name}/enable_all")
                gate(AND(("var", "a"), ("var", "b")), ["a", "b"], [own, above], combined)
                own = combined
            enables[index] = own
            return own

        # Scan cell states are loaded by the chains. A falling-edge flop takes its neighbour's bit half a cycle
        # after the last shift edge, so its state follows that neighbour's instead of being loaded on its own.
        states = {}
        for index, kind in sorted(self.kind.items()):
            if kind == "ff":
                name = design.instances[index][0]
                states[index] = virtual(f"{name}/{self.cells[design.instances[index][1]].state[0]}")
        for index in sorted(states):
            name = design.instances[index][0]
            number, position = self.element[index]
            chain = self.chains[number]
            if index in self.falling and position > 0:
                before = self.flop_index[chain["flops"][position - 1]]
                tree = ("var", "a") if not chain["parities"][position] else NOT(("var", "a"))
                gate(tree, ["a"], [states[before]], states[index])
                self.notes.append(f"{name} takes the falling edge, so its loaded state follows {chain['flops'][position - 1]}")
                continue
            sources.append((states[index], "free", 0))
            self.pattern_sources.append(("flop", name, index))

        # flops and latches
        for index, kind in sorted(self.kind.items()):
            name, cell_name, pins = design.instances[index]
            if kind == "memory":
                for pin, net in pins.items():
                    if net is None:
                        continue
                    direction = self.directions(cell_name)[pin]
                    if direction == "output":
                        sources.append((signal(net), "memory", 0))
                    elif pin != "clk":
                        memory_inputs.append(signal(net))
                continue
            if kind != "ff":
                continue
            cell = self.cells[cell_name]
            variable, inverse = cell.state
            state = states[index]
            for pin in cell.outputs:
                net = pins[pin]
                tree = substitute(cell.functions[pin], {inverse: NOT(("var", variable))})
                out = signal(net) if net is not None else virtual(f"{name}/{pin}")
                gate(tree, [variable], [state], out)
                if net is None:
                    add_pin_faults(index, pin, "U", None)
                else:
                    add_pin_faults(index, pin, "S" if net in self.chain_nets else None, (out, -1, 0),
                                   functional(net))
            clock_pin = cell.clock_pins[0]
            upper = self.gate_above(pins[clock_pin])
            order = [pin for pin in cell.inputs if pin != clock_pin]
            inputs = [signal(pins[pin]) for pin in order]
            captured = ("var", "_enable") if upper is not None else None
            next_state = cell.next_state
            if captured is not None:
                next_state = OR(AND(captured, next_state), AND(NOT(captured), ("var", "_state")))
                order.append("_enable")
                inputs.append(enable_signal(upper))
            order.append("_state")
            inputs.append(state)
            tree = next_state
            if cell.clear is not None or cell.preset is not None:
                clear = cell.clear or ("const", 0)
                preset = cell.preset or ("const", 0)
                for pin in variables(clear) + variables(preset):
                    if self.constant(pins[pin], "capture") is None:
                        raise CheckError(f"{name}: asynchronous {pin} is not held by the test-mode inputs")
                both = ("const", cell.both if cell.both is not None else 0)
                tree = OR(OR(AND(AND(NOT(clear), NOT(preset)), tree), AND(preset, NOT(clear))),
                          AND(AND(clear, preset), both))
            observed = virtual(f"{name}/capture")
            number = gate(tree, order, inputs, observed)
            if index not in self.falling:
                observe.append((observed, "flop", name))
            for position, pin in enumerate(order[:len(cell.inputs) - 1]):
                net = pins[pin]
                if (index, pin) in self.chain_pins:
                    code = "S"
                elif (index, pin) in self.shift_pins:
                    code = (lambda value, net=net: "S" if self.capture_value(net) == value else None)
                else:
                    code = None
                add_pin_faults(index, pin, code, (signal(net), number, position))
            add_pin_faults(index, clock_pin, "S", None)

        for index, kind in sorted(self.kind.items()):
            if kind == "clock_gate":
                enable_signal(index)

        # combinational cells, lockup latches, clock network
        for index, kind in sorted(self.kind.items()):
            name, cell_name, pins = design.instances[index]
            if kind in ("physical", "memory", "ff"):
                continue
            cell = self.cells[cell_name]
            if kind == "tie":
                for pin in cell.outputs:
                    if pins[pin] is not None:
                        sources.append((signal(pins[pin]), "tie", evaluate(cell.functions[pin], {})))
                continue
            if index in self.clock_cells:
                self.clock_faults(index, add_pin_faults)
                continue
            if len(cell.outputs) != 1:
                raise CheckError(f"{name}: {cell_name} has {len(cell.outputs)} outputs, which is not modelled")
            output = cell.outputs[0]
            tree = cell.functions[output] if kind == "comb" else self.latch_output(cell, output)
            order = list(cell.inputs) if kind == "comb" else variables(tree)
            # A lockup latch held transparent still shifts in a zero-delay simulation, so it counts as undetected.
            if kind == "latch":
                for pin in cell.clock_pins:
                    if index not in self.chain_cells:
                        add_pin_faults(index, pin, "U", None)
                        continue
                    add_pin_faults(index, pin, lambda value, cell=cell, pin=pin:
                                   "L" if self.held_transparent(cell, {pin: (value, value)}) else "S", None)
            net = pins[output]
            out = signal(net) if net is not None else virtual(f"{name}/{output}")
            number = gate(tree, order, [signal(pins[pin]) for pin in order], out)
            on_chain = index in self.chain_cells
            for position, pin in enumerate(order):
                pin_net = pins[pin]
                if on_chain or (index, pin) in self.chain_pins:
                    code = "S"
                elif (index, pin) in self.shift_pins:
                    code = (lambda value, pin_net=pin_net: "S" if self.capture_value(pin_net) == value else None)
                else:
                    code = None
                add_pin_faults(index, pin, code, (signal(pin_net), number, position))
            if net is None:
                add_pin_faults(index, output, "U", None)
            else:
                stem = "S" if on_chain or net in self.chain_nets else None
                if stem is None and net in self.shift_nets:
                    stem = (lambda value, net=net: "S" if self.capture_value(net) == value else None)
                add_pin_faults(index, output, stem, (out, -1, 0), functional(net))

        # every signal needs a source or a driver: nets that only clock pins and ports use stay out
        driven = {output for _, output, _ in gates} | {signal_id for signal_id, _, _ in sources}
        for signal_id in range(len(names)):
            if signal_id not in driven:
                raise CheckError(f"net {names[signal_id]} enters the capture model without a driver")

        engine_faults = [fault for fault in faults if fault[3] in (None, "S?")]
        with open(path, "w") as file:
            file.write("atpg-model 1\n")
            file.write(f"types {len(types)}\n")
            for (count, program), number in sorted(types.items(), key=lambda item: item[1]):
                file.write(f"type {number} {count} {len(program.split())} {program}\n")
            file.write(f"signals {len(names)}\n")
            file.write(f"gates {len(gates)}\n")
            for type_number, output, inputs in gates:
                file.write(f"g {type_number} {output} {' '.join(map(str, inputs))}\n")
            file.write(f"sources {len(sources)}\n")
            for signal_id, kind, value in sources:
                file.write(f"s {signal_id} {kind} {value}\n")
            file.write(f"observe {len(observe)}\n")
            for signal_id, _, _ in observe:
                file.write(f"o {signal_id}\n")
            file.write(f"memobs {len(memory_inputs)}\n")
            for signal_id in memory_inputs:
                file.write(f"m {signal_id}\n")
            file.write(f"faults {len(engine_faults)}\n")
            for _, _, value, _, (signal_id, gate_number, pin) in engine_faults:
                file.write(f"f {signal_id} {gate_number} {pin} {value}\n")
            file.write("end\n")
        self.faults = faults
        self.observe = observe
        self.sources = sources
        self.gate_count = len(gates)
        self.signal_names = names
        self.signal_of = signal_of
        return faults

    def capture_value(self, net):
        return self.constant(net, "capture")

    def gate_above(self, net):
        """The nearest clock gate above a clock pin, through the clock network's buffers and muxes."""
        design = self.design
        for _ in range(10000):
            source = self.driver[net]
            if not source or source[0] in ("port", "const"):
                return None
            index, pin = source
            if self.kind[index] == "clock_gate":
                return index
            pulsing = [input_pin for input_pin in self.clock_inputs.get(index, [])
                       if self.pulse.get(design.instances[index][2][input_pin]) in ((0, 1), (1, 0))]
            if len(pulsing) != 1:
                raise CheckError(f"clock cell {design.instances[index][0]} passes {len(pulsing)} pulsing clocks")
            net = design.instances[index][2][pulsing[0]]
        raise CheckError("clock network too deep")

    def clock_faults(self, index, add_pin_faults):
        """A fault that changes a pulse at a flop or latch is seen by the chain test, one at a memory alone by the
        BIST, and one with no effect is held off by the test-mode inputs."""
        design = self.design
        name, cell_name, pins = design.instances[index]
        cell = self.cells[cell_name]
        for output in cell.outputs:
            for value in (0, 1):
                code = "U" if pins[output] is None else self.clock_effect({pins[output]: (value, value)})
                self.faults_extra.append((name, output, value, code, None))
        for pin in cell.inputs:
            if self.kind[index] == "clock_gate" and pin not in cell.clock_pins:
                continue
            for value in (0, 1):
                changed = {}
                for output in cell.outputs:
                    if self.kind[index] == "clock_gate":
                        new = (value, value)
                    else:
                        new = self.clock_eval(index, output, {pin: (value, value)})
                    if pins[output] is not None and new != self.pulse[pins[output]]:
                        changed[pins[output]] = new
                if all(pins[output] is None for output in cell.outputs):
                    code = "U"
                else:
                    code = self.clock_effect(changed) if changed else "C"
                self.faults_extra.append((name, pin, value, code, None))

    @staticmethod
    def held_transparent(cell, pulses):
        """True when the latch's enable is 1 in both phases of the given clock pin pulses."""
        return all(evaluate(cell.enable, {pin: pulse[phase] for pin, pulse in pulses.items()}) == 1
                   for phase in (0, 1))

    def clock_effect(self, changed):
        """Where changed pulses on clock nets end: S at a flop or latch, L at lockup latches held transparent
        alone, M at memories alone, C nowhere."""
        design = self.design
        overlay = {}
        queue = []
        for net, value in changed.items():
            if self.pulse.get(net) != value:
                overlay[net] = value
                queue.append(net)
        memory = False
        transparent = False
        while queue:
            net = queue.pop()
            for sink, pin in self.sinks[net]:
                kind = self.kind[sink]
                name, cell_name, pins = design.instances[sink]
                if kind == "latch" and pin in self.cells[cell_name].clock_pins:
                    cell = self.cells[cell_name]
                    if sink in self.chain_cells and len(cell.clock_pins) == 1 and \
                            self.held_transparent(cell, {pin: overlay[net]}):
                        transparent = True
                        continue
                    return "S"
                if kind in ("ff", "latch"):
                    if pin in self.cells[cell_name].clock_pins:
                        return "S"
                    continue
                if kind == "memory":
                    memory = memory or pin == "clk"
                    continue
                if sink not in self.clock_cells:
                    continue
                cell = self.cells[cell_name]
                for output in cell.outputs:
                    if pins[output] is None:
                        continue
                    if kind == "clock_gate":
                        if pin not in cell.clock_pins:
                            continue
                        new = overlay[net]
                    else:
                        forced = {input_pin: overlay[pins[input_pin]] for input_pin in cell.inputs
                                  if pins[input_pin] in overlay}
                        new = self.clock_eval(sink, output, forced)
                    if new != overlay.get(pins[output], self.pulse[pins[output]]):
                        overlay[pins[output]] = new
                        queue.append(pins[output])
        if transparent:
            return "L"
        return "M" if memory else "C"


# validation against an independent simulation

def read_patterns(path, count):
    need_file(path, "pattern file")
    patterns = {}
    expected = {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        words = line.split()
        if words[:1] == ["sources"]:
            if int(words[1]) != count:
                raise CheckError(f"{relative(path)} has {words[1]} sources, the model {count}")
        elif words[:1] == ["pattern"] and len(words) == 3 and len(words[2]) == count:
            patterns[int(words[1])] = words[2]
        elif words[:1] == ["pattern"] and len(words) == 2 and count == 0:
            patterns[int(words[1])] = ""
        elif words[:1] == ["expect"] and len(words) == 3:
            expected[int(words[1])] = words[2]
        elif words != ["end"]:
            raise CheckError(f"unparsed line {number} of {relative(path)}: {line[:80]}")
    return patterns, expected


def validate(builder, chains, patterns_file, work, arguments):
    """Loads sampled patterns through the chains of the netlist in Verilator, pulses the capture clock once,
    unloads, and compares every captured bit that the engine knows."""
    design = builder.design
    patterns, expected = read_patterns(patterns_file, len(builder.pattern_sources))
    sample = sorted(expected)[:arguments.validate]
    if not sample:
        raise CheckError("no patterns to validate")
    observed_index = {}
    for position, (_, kind, name) in enumerate(builder.observe):
        observed_index[(kind, name)] = position
    free_ports = [name for kind, name, _ in builder.pattern_sources if kind == "port"]
    source_position = {(kind, name): position for position, (kind, name, _) in enumerate(builder.pattern_sources)}
    scan_in_ports = [chain["scan_in"] for chain in chains]
    drive_ports = [name for name in free_ports if name not in scan_in_ports]
    enable = builder.scan_enable

    # Shift positions of each chain with the parity from scan_in to each. A falling-edge flop holds no position
    # of its own: it repeats its neighbour's bit half a cycle later.
    positions = []
    for chain in chains:
        cumulative = 0
        found = []
        for k, flop in enumerate(chain["flops"]):
            cumulative ^= chain["parities"][k]
            if flop not in chain["falling"]:
                found.append((flop, cumulative))
        positions.append(found)
    longest = max(len(found) for found in positions)

    # per-cycle stimulus: scan enable, scan inputs, other inputs
    rows = []
    checks = []          # (cycle, kind, index, expected value, what)
    previous = None
    for number in sample + [None]:
        bits = patterns.get(number) if number is not None else None
        load = [[0] * longest for _ in chains]
        if bits is not None:
            for c, found in enumerate(positions):
                for k, (flop, cumulative) in enumerate(found):
                    load[c][longest - 1 - k] = int(bits[source_position[("flop", flop)]]) ^ cumulative
        inputs = [int(bits[source_position[("port", name)]]) if bits is not None else 0 for name in drive_ports]
        start = len(rows)
        for j in range(longest):
            rows.append([1 - int(builder.fixed[enable])] + [load[c][j] for c in range(len(chains))] + inputs)
        if previous is not None:
            response = expected[previous]
            for c, found in enumerate(positions):
                last = found[-1][1]
                for j in range(len(found)):
                    flop, cumulative = found[len(found) - 1 - j]
                    value = response[observed_index[("flop", flop)]]
                    if value == "x":
                        continue
                    out = int(value) ^ last ^ cumulative ^ chains[c]["tail"]
                    checks.append((start + j, "chain", c, out, f"pattern {previous} {flop}"))
        if bits is None:
            break
        rows.append([int(builder.fixed[enable])] + [0] * len(chains) + inputs)
        response = expected[number]
        for position, (_, kind, name) in enumerate(builder.observe):
            if kind == "port" and response[position] != "x":
                checks.append((len(rows) - 1, "port", name, int(response[position]), f"pattern {number} {name}"))
        previous = number

    bench_folder = os.path.join(work, "validate")
    os.makedirs(bench_folder, exist_ok=True)
    stimulus = os.path.join(bench_folder, "stimulus.mem")
    with open(stimulus, "w") as file:
        for row in rows:
            file.write("".join(str(bit) for bit in reversed(row)) + "\n")
    dut_ports = ports(arguments.netlist, builder.top)
    outputs = [bit for bit, (direction, _) in design.ports.items() if direction == "output"]
    width = len(rows[0])
    lines = ["`timescale 1ns/1ps", "module atpg_bench;", f"  logic [{width - 1}:0] stimulus [{len(rows)}];",
             f"  logic [{width - 1}:0] drive = '0;", f"  logic {arguments.clock} = 1'b0;",
             f"  wire [{len(chains) - 1}:0] observe;", f"  wire [{len(outputs) - 1}:0] outputs;"]
    for name, (direction, msb, lsb) in dut_ports.items():
        if name == arguments.clock:
            continue
        span = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  wire {span}{name};")
    lines.append(f"  assign {enable} = drive[0];")
    for c, chain in enumerate(chains):
        lines.append(f"  assign {chain['scan_in']} = drive[{1 + c}];")
        lines.append(f"  assign observe[{c}] = {chain['scan_out']};")
    for position, name in enumerate(drive_ports):
        lines.append(f"  assign {name} = drive[{1 + len(chains) + position}];")
    for name, value in builder.fixed.items():
        if name not in (enable, arguments.clock):
            lines.append(f"  assign {name} = 1'b{value};")
    for position, name in enumerate(outputs):
        lines.append(f"  assign outputs[{position}] = {name};")
    connections = ",\n".join(f"    .{name}({name})" for name in dut_ports)
    lines += [f"  {builder.top} dut (\n{connections}\n  );",
              f"  always #5 {arguments.clock} = ~{arguments.clock};",
              "  initial begin",
              f"    $readmemb(\"{stimulus}\", stimulus);",
              f"    for (int cycle = 0; cycle < {len(rows)}; cycle++) begin",
              "      #1;",
              "      drive = stimulus[cycle];",
              "      #3;",
              "      $display(\"S %0d %b %b\", cycle, observe, outputs);",
              "      #3;",
              f"      drive[0] = 1'b{1 - int(builder.fixed[enable])};",
              "      #3;",
              "    end",
              "    $display(\"ATPG BENCH DONE\");",
              "    $finish;",
              "  end",
              "endmodule"]
    bench = os.path.join(bench_folder, "atpg_bench.sv")
    with open(bench, "w") as file:
        file.write("\n".join(lines) + "\n")

    models = asap7_models.models()
    build = os.path.join(bench_folder, "obj")
    run(["verilator", "--binary", "--timing", "-j", "2", "--threads", "1", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "atpg_bench", "-Mdir", build, "-o", "atpg_bench",
         bench, models] + MEMORY_MODELS + arguments.netlist, os.path.join(bench_folder, "build.log"),
        arguments.timeout)
    log = os.path.join(bench_folder, "simulate.log")
    output = run([os.path.join(build, "atpg_bench")], log, arguments.timeout)
    samples = {}
    done = False
    for number, line in enumerate(output.splitlines(), 1):
        match = re.fullmatch(rf"S (\d+) ([01]{{{len(chains)}}}) ([01]{{{len(outputs)}}})", line)
        if match:
            samples[int(match.group(1))] = (match.group(2)[::-1], match.group(3)[::-1])
        elif line == "ATPG BENCH DONE":
            done = True
        elif line.startswith("- ") or not line.strip():
            continue
        else:
            raise CheckError(f"unparsed line {number} of {relative(log)}: {line[:120]}")
    if not done or sorted(samples) != list(range(len(rows))):
        raise CheckError(f"the simulation printed {len(samples)} of {len(rows)} samples")
    output_index = {name: position for position, name in enumerate(outputs)}
    mismatches = []
    for cycle, kind, index, value, what in checks:
        chains_bits, output_bits = samples[cycle]
        seen = int(chains_bits[index]) if kind == "chain" else int(output_bits[output_index[index]])
        if seen != value:
            mismatches.append(f"{what}: engine {value}, Verilator {seen}")
    with open(os.path.join(bench_folder, "mismatches.txt"), "w") as file:
        file.write("".join(line + "\n" for line in mismatches))
    flop_checks = sum(1 for check in checks if check[1] == "chain")
    summary = (f"validation: {len(sample)} patterns loaded through the chains in Verilator, one capture pulse, "
               f"unloaded: {len(checks) - len(mismatches)} of {len(checks)} known bits agree "
               f"({flop_checks} captured flop bits, {len(checks) - flop_checks} output bits)")
    if mismatches:
        summary += f"; first mismatch {mismatches[0]}"
    return {"summary": summary, "mismatches": len(mismatches), "checked": len(checks), "patterns": len(sample)}


# report

def script_commit():
    """The commit of this script and its engine, marked when either differs from it."""
    import subprocess
    try:
        commit = subprocess.run(["git", "log", "-1", "--format=%h", "--", "scripts/atpg.py", "scripts/atpg"],
                                cwd=ROOT, capture_output=True, text=True, timeout=30).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "scripts/atpg.py", "scripts/atpg"], cwd=ROOT,
                                 capture_output=True, text=True, timeout=30).stdout.strip()
    except (OSError, subprocess.TimeoutExpired):
        return "an unknown commit (no git)"
    if not commit:
        return "an unknown commit (not a checkout)"
    return f"commit {commit}" + (" with local changes" if changed else "")


def read_results(path, count):
    need_file(path, "engine results")
    lines = open(path).read().split("\n")
    header = {}
    position = 0
    while position < len(lines) and lines[position].split(" ")[0] in ("seed", "random_patterns", "patterns",
                                                                         "collapsed", "finished"):
        key, value = lines[position].split()
        header[key] = int(value)
        position += 1
    results = []
    for line in lines[position:position + count]:
        match = re.fullmatch(r"([PUTCMRQAN]) (-?\d+)", line)
        if not match:
            raise CheckError(f"unparsed line in {relative(path)}: {line[:80]!r}")
        results.append((match.group(1), int(match.group(2))))
    if len(results) != count or lines[position + count] != "end":
        raise CheckError(f"{relative(path)} holds {len(results)} results for {count} faults")
    return header, results


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--chains", required=True, help="scan chain file of the level")
    parser.add_argument("--netlist", action="append", default=[], help="final netlist (repeat for each level)")
    parser.add_argument("--block-chains", action="append", default=[], metavar="MODULE=FILE",
                        help="chain file of a partition that the level's chains run through")
    parser.add_argument("--top", help="module under test (default: the design named in the chain file)")
    parser.add_argument("--clock", default="clk", help="capture clock")
    parser.add_argument("--set", action="append", default=[], metavar="PORT=0|1",
                        help="another input held in capture (test_mode is 1 and the scan enable 0)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-words", type=int, default=128, help="at most this many words of 64 patterns")
    parser.add_argument("--backtracks", type=int, default=256)
    parser.add_argument("--time-limit", type=float, default=3000.0, help="seconds for the engine's PODEM step")
    parser.add_argument("--validate", type=int, default=0, help="patterns checked in Verilator (0: none)")
    parser.add_argument("--engine", default=DEFAULT_ENGINE)
    parser.add_argument("--work", help="build folder (default build/atpg/TOP)")
    parser.add_argument("--timeout", type=float, default=5400.0, help="seconds for each tool")
    arguments = parser.parse_args()

    started = time.time()
    try:
        description = load_json(arguments.chains, "scan chain definitions")
        top = arguments.top or description.get("design")
        if not top:
            raise CheckError("no module under test: give --top")
        work = arguments.work or os.path.join(ROOT, "build", "atpg", top)
        os.makedirs(work, exist_ok=True)
        block_chains = {}
        for item in arguments.block_chains:
            module, _, path = item.partition("=")
            block_chains[module] = load_json(path, f"chain file of {module}")
        chains = chain_elements(description, block_chains, arguments.chains)
        if not arguments.netlist:
            raise CheckError("no netlist: give --netlist")
        need_file(arguments.engine, "ATPG engine (make atpg-engine builds it)")

        memory_ports = {}
        for path in MEMORY_MODELS:
            name = os.path.splitext(os.path.basename(path))[0]
            memory_ports[name] = ports([path], name)
        modules = read_netlists(arguments.netlist)
        design = flatten(modules, top, memory_ports)
        try:
            kit = asap7_models.platform()
            physical = set(asap7_models.physical_cells(kit))
        except SystemExit as error:
            raise CheckError(str(error))
        wanted = {cell for _, cell, _ in design.instances if cell not in memory_ports and cell not in physical}
        cells = liberty_cells(kit, wanted)
        for name in physical:
            cells[name] = Cell(name)
        unknown = sorted(wanted - set(cells))
        if unknown:
            first = next(name for name, cell, _ in design.instances if cell == unknown[0])
            raise CheckError(f"unknown cell {unknown[0]} (instance {first}): not in the kit's Liberty nor a memory "
                             f"model ({len(unknown)} unknown)")
        builder = Builder(design, cells, memory_ports, description, chains, arguments)
        builder.top = top
        builder.build()
        builder.faults_extra = []
        model = os.path.join(work, "model.txt")
        faults = builder.write(model) + builder.faults_extra
        with open(os.path.join(work, "pattern_inputs.txt"), "w") as file:
            file.write("# the columns of each pattern in patterns.txt: input ports, then scan cell states "
                       "(the Liberty state variable, QN for the kit's flops)\n")
            for kind, name, _ in builder.pattern_sources:
                file.write(f"{kind} {name}\n")
        read_seconds = time.time() - started

        results_file = os.path.join(work, "results.txt")
        patterns_file = os.path.join(work, "patterns.txt")
        engine_log = os.path.join(work, "engine.log")
        output = run([arguments.engine, "--model", model, "--results", results_file, "--patterns", patterns_file,
                      "--seed", str(arguments.seed), "--random-words", str(arguments.random_words),
                      "--backtracks", str(arguments.backtracks), "--time-limit", str(arguments.time_limit),
                      "--sample", str(max(arguments.validate, 1))], engine_log, arguments.timeout)
        engine_faults = [index for index, fault in enumerate(faults) if fault[3] in (None, "S?")]
        header, results = read_results(results_file, len(engine_faults))
        codes = [fault[3] for fault in faults]
        pattern_of = [-1] * len(faults)
        for index, (code, pattern) in zip(engine_faults, results):
            if codes[index] == "S?":
                code = "P" if code == "P" else "S"
            codes[index] = code
            pattern_of[index] = pattern

        validation = None
        if arguments.validate:
            validation = validate(builder, chains, patterns_file, work, arguments)
    except CheckError as error:
        print(f"atpg.py: {error}")
        print(f"ATPG FAIL: the check could not run ({str(error).splitlines()[0]})")
        return 1

    # figures
    total = len(faults)
    counts = {code: codes.count(code) for code, _, _ in CLASSES}
    if sum(counts.values()) != total:
        print(f"ATPG FAIL: {total - sum(counts.values())} faults left without a class")
        return 1
    detected = counts["P"] + counts["S"]
    untestable = sum(counts[code] for code in counts if CLASS_GROUP[code] == "untestable")
    fault_coverage = detected / total if total else 0.0
    test_coverage = detected / (total - untestable) if total > untestable else 0.0
    elapsed = time.time() - started
    engine_lines = [line for line in output.splitlines() if line.split(":")[0] in
                    ("model", "collapsed", "random", "podem", "engine done in 0.0 s") or line.startswith("engine")]
    rows = [("class", "faults", "share")]
    for code, name, group in CLASSES:
        rows.append((name, counts[code], f"{100 * counts[code] / total:.3f}%" if total else "-"))
    rows.append(("total", total, "100%"))
    text = (f"ATPG of {top}, scripts at {script_commit()}\n"
            f"netlist: {', '.join(relative(path) for path in arguments.netlist)}\n"
            f"chains: {relative(arguments.chains)}"
            + "".join(f", {relative(path)}" for path in (item.partition('=')[2] for item in arguments.block_chains))
            + "\n"
            f"protocol: full scan, one capture pulse of {arguments.clock} with "
            + ", ".join(f"{name} = {value}" for name, value in sorted(builder.fixed.items())) + "\n")
    for note in builder.notes:
        text += f"note: {note}\n"
    text += (f"model: {len(design.instances)} instances, {builder.gate_count} gates, {len(builder.observe)} observed "
             f"points, {sum(1 for source in builder.sources if source[1] == 'free')} controlled inputs "
             f"({len(builder.element)} scan cells), {len(builder.falling)} falling-edge flops not observed\n"
             f"fault model: stuck-at 0 and 1 on every pin of every logic cell, uncollapsed "
             f"({header.get('collapsed', 0)} classes after equivalence collapsing of the simulated faults)\n"
             f"seed {header.get('seed')}, {header.get('random_patterns', 0)} random patterns kept, "
             f"{header.get('patterns', 0)} patterns in all, backtrack limit {arguments.backtracks}\n\n")
    text += table(rows) + "\n\n"
    text += (f"detected {detected} of {total}: fault coverage {100 * fault_coverage:.2f}%, "
             f"test coverage {100 * test_coverage:.2f}% (untestable {untestable})\n")
    text += "\n".join(engine_lines) + "\n"
    if validation:
        text += validation["summary"] + "\n"
    text += f"run time {elapsed:.0f} s (reading and model {read_seconds:.0f} s)\n"
    # every fault with its class and the first pattern that detects it, and the ones left undetected by name
    with gzip.open(os.path.join(work, "faults.txt.gz"), "wt", compresslevel=1) as file:
        file.write("# class pin stuck-at pattern (-1: none; classes as in report.txt)\n")
        for fault, code, pattern in zip(faults, codes, pattern_of):
            file.write(f"{code} {fault[0]}/{fault[1]} {fault[2]} {pattern}\n")
    listing = os.path.join(work, "faults_undetected.txt")
    with open(listing, "w") as file:
        for fault, code in zip(faults, codes):
            if CLASS_GROUP[code] != "detected":
                file.write(f"{code} {fault[0]}/{fault[1]} stuck-at-{fault[2]} {CLASS_NAMES[code]}\n")
    aborted = [f"{fault[0]}/{fault[1]} sa{fault[2]}" for fault, code in zip(faults, codes) if code == "A"]
    if aborted:
        text += f"aborted ({len(aborted)}, all in {relative(listing)}): {', '.join(aborted[:20])}\n"
    write_report(work, text)

    problems = []
    if not header.get("finished", 0):
        problems.append(f"the engine stopped at its time limit with {counts['N']} faults not targeted")
    if validation and validation["mismatches"]:
        problems.append(f"validation: {validation['mismatches']} captured bits differ from the independent simulation")
    if problems:
        for problem in problems:
            print(f"atpg.py: {problem}")
        print(f"ATPG FAIL: {problems[0]}")
        return 1
    print(f"ATPG PASS: {top}, {total} faults, fault coverage {100 * fault_coverage:.2f}%, test coverage "
          f"{100 * test_coverage:.2f}%, {header.get('patterns', 0)} patterns"
          + (f", {validation['checked']} bits of {validation['patterns']} patterns agree with Verilator"
             if validation else ""))
    return 0


if __name__ == "__main__":
    sys.exit(guarded(main, "ATPG", "atpg.py"))
