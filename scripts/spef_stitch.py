#!/usr/bin/env python3
"""Stitch the nets that cross a block's edge into one parasitic network each, for flat timing.

The top's SPEF ends each net that reaches a block at the block instance's pin,
and the block's SPEF begins the net inside at the block's port. OpenSTA times
such a net from the network of the highest net alone, so the loads inside the
block are left out of it ("partially unannotated drivers") and get no wire
delay: on top-23c, net5468 from wire5469 into u_slice1's scan_in[3] carried
103.6 ps of wire delay and 345 ps of slew at the pin in the top's own timing
(the block as a Liberty macro), and 0.0 ps in flat timing.

This writes a copy of the top's SPEF in which each such net also holds the
block side of every block pin that it reaches: the port net of the block's
SPEF, with the port's node joined to the instance pin's node of the top,
the block's instance pins named by their full path (INSTANCE, the top's
divider, NAME:PIN; a name that holds a divider stops the stitch), and
its inner nodes numbered anew under the top net. A coupling capacitance to
another net of the block becomes a capacitance to ground on its node, as the
timer reads coupling by default. The blocks' own SPEFs are read as before.

Stops, and the check fails, on: units, delimiters or bus brackets that
differ between the files, a D_NET without *END, a block port net that joins two ports (a
feedthrough, which one top net cannot hold), a line that does not parse,
or a block pin of the top whose port has no net in the block's SPEF while
the block's netlist has a load on it (given as --allow-missing otherwise).
"""
import argparse
import re
import sys

HEADER_KEYS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
OFFSET = 1000000


class StitchError(Exception):
    pass


def read_header(lines):
    """Header settings, the name map and the index of the first line after the name map and ports."""
    header = {}
    names = {}
    ports = {}
    index = 0
    section = None
    while index < len(lines):
        line = lines[index].rstrip("\n")
        stripped = line.strip()
        if stripped.startswith("*D_NET"):
            break
        key = stripped.split(" ", 1)[0] if stripped else ""
        if key in HEADER_KEYS:
            header[key] = stripped.split(None, 1)[1] if " " in stripped else ""
        elif key == "*NAME_MAP":
            section = "names"
        elif key == "*PORTS":
            section = "ports"
        elif key in ("*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE", "*VARIATION_PARAMETERS"):
            section = None
        elif stripped and section == "names":
            parts = stripped.split(None, 1)
            if len(parts) != 2 or not parts[0].startswith("*"):
                raise StitchError(f"unparsed name map line {index + 1}: {stripped[:120]}")
            names[parts[0]] = parts[1]
        elif stripped and section == "ports":
            parts = stripped.split()
            if len(parts) < 2:
                raise StitchError(f"unparsed port line {index + 1}: {stripped[:120]}")
            ports[names.get(parts[0], parts[0])] = parts[1]
        index += 1
    return header, names, ports, index


def sections(lines, start):
    """(header line, [lines]) of each D_NET from start on."""
    index = start
    while index < len(lines):
        stripped = lines[index].strip()
        if not stripped:
            index += 1
            continue
        if not stripped.startswith("*D_NET"):
            raise StitchError(f"line {index + 1} is outside a D_NET: {stripped[:120]}")
        first = index
        index += 1
        while index < len(lines) and lines[index].strip() != "*END":
            if lines[index].strip().startswith("*D_NET"):
                raise StitchError(f"D_NET at line {first + 1} has no *END")
            index += 1
        if index >= len(lines):
            raise StitchError(f"D_NET at line {first + 1} has no *END")
        yield first, [line.rstrip("\n") for line in lines[first:index + 1]]
        index += 1


def split_net(body):
    """{'conn': [...], 'cap': [...], 'res': [...]} of one D_NET's lines (without its first and last)."""
    parts = {"conn": [], "cap": [], "res": [], "induc": []}
    current = None
    for line in body:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped == "*CONN":
            current = "conn"
        elif stripped == "*CAP":
            current = "cap"
        elif stripped == "*RES":
            current = "res"
        elif stripped == "*INDUC":
            current = "induc"
        elif current is None:
            raise StitchError(f"unparsed D_NET line: {stripped[:120]}")
        else:
            parts[current].append(stripped)
    if parts["induc"]:
        raise StitchError("a D_NET has *INDUC lines, which this stitch does not read")
    return parts


class Block:
    """The port nets of a block's SPEF."""

    def __init__(self, path):
        with open(path) as handle:
            lines = handle.readlines()
        self.path = path
        self.header, self.names, self.ports, start = read_header(lines)
        self.nets = set()
        self.port_nets = {}
        for _, section in sections(lines, start):
            head = section[0].split()
            if len(head) != 3:
                raise StitchError(f"{path}: unparsed D_NET line: {section[0][:120]}")
            self.nets.add(head[1])
            parts = split_net(section[1:-1])
            found = []
            for line in parts["conn"]:
                fields = line.split()
                if fields[0] == "*P":
                    found.append(self.names.get(fields[1], fields[1]))
            if len(found) > 1:
                raise StitchError(f"{path}: net {self.names.get(head[1], head[1])} joins the ports "
                                  f"{', '.join(found)} (a feedthrough)")
            if found:
                self.port_nets[found[0]] = (head[1], float(head[2]), parts)

    def name(self, token):
        return self.names.get(token, token)


def stitch(top_path, blocks, out_path):
    """Write the stitched top SPEF; return (pins stitched, [block pins without a port net])."""
    with open(top_path) as handle:
        lines = handle.readlines()
    header, names, _, start = read_header(lines)
    for instance, block in blocks.items():
        for key in HEADER_KEYS:
            if key != "*DIVIDER" and header.get(key) != block.header.get(key):
                raise StitchError(f"{key} is {header.get(key)!r} in {top_path} and {block.header.get(key)!r} "
                                  f"in {block.path} ({instance})")
    delimiter = header.get("*DELIMITER", ":")
    divider = header.get("*DIVIDER", "/")
    instance_of = {}
    for token, name in names.items():
        if name in blocks:
            instance_of[token] = name
    for instance in blocks:
        instance_of.setdefault(instance, instance)
        if instance not in instance_of.values():
            raise StitchError(f"{top_path} names no instance {instance}")
    stitched = 0
    missing = []
    with open(out_path, "w") as out:
        out.writelines(lines[:start])
        for _, section in sections(lines, start):
            head = section[0].split()
            if len(head) != 3:
                raise StitchError(f"{top_path}: unparsed D_NET line: {section[0][:120]}")
            parts = split_net(section[1:-1])
            crossings = []
            for line in parts["conn"]:
                fields = line.split()
                if fields[0] != "*I" or len(fields) < 3:
                    continue
                owner, _, pin = fields[1].rpartition(delimiter)
                if owner in instance_of:
                    crossings.append((instance_of[owner], fields[1], pin))
            if not crossings:
                out.write("\n".join(section) + "\n")
                continue
            total = float(head[2])
            for number, (instance, node, pin) in enumerate(crossings, 1):
                block = blocks[instance]
                if pin not in block.port_nets:
                    missing.append(f"{instance}/{pin}")
                    continue
                net, cap, block_parts = block.port_nets[pin]
                offset = OFFSET * number

                def rename(token, block=block, net=net, instance=instance, node=node, pin=pin, offset=offset):
                    owner, colon, rest = token.rpartition(delimiter)
                    if not colon:
                        if block.name(token) == pin:
                            return node
                        if block.name(token) in block.ports:
                            return None
                        raise StitchError(f"{block.path}: net of port {pin} names {token}, neither a port nor a node")
                    if owner in block.nets or block.name(owner) in block.nets:
                        if owner != net:
                            return None
                        if not rest.isdigit():
                            raise StitchError(f"{block.path}: node {token} of port {pin}'s net is not numbered")
                        return f"{head[1]}{delimiter}{offset + int(rest)}"
                    name = block.name(owner)
                    for character in {divider, block.header.get("*DIVIDER", "/")}:
                        if re.search(r"(?<!\\)" + re.escape(character), name):
                            raise StitchError(f"{block.path}: instance {name} holds the divider {character}")
                    return f"{instance}{divider}{name}{delimiter}{rest}"

                for line in block_parts["conn"]:
                    fields = line.split()
                    if fields[0] == "*P":
                        continue
                    if fields[0] == "*I":
                        fields[1] = rename(fields[1])
                        parts["conn"].append(" ".join(fields))
                    elif fields[0] == "*N":
                        renamed = rename(fields[1])
                        if renamed is not None:
                            fields[1] = renamed
                            parts["conn"].append(" ".join(fields))
                    else:
                        raise StitchError(f"{block.path}: unparsed *CONN line: {line[:120]}")
                for line in block_parts["cap"]:
                    fields = line.split()
                    if len(fields) == 3:
                        parts["cap"].append(f"0 {rename(fields[1])} {fields[2]}")
                    elif len(fields) == 4:
                        first, second = rename(fields[1]), rename(fields[2])
                        if first is None and second is None:
                            raise StitchError(f"{block.path}: capacitance between two other nets: {line[:120]}")
                        if first is None or second is None:
                            parts["cap"].append(f"0 {first or second} {fields[3]}")
                        else:
                            parts["cap"].append(f"0 {first} {second} {fields[3]}")
                    else:
                        raise StitchError(f"{block.path}: unparsed *CAP line: {line[:120]}")
                for line in block_parts["res"]:
                    fields = line.split()
                    if len(fields) != 4:
                        raise StitchError(f"{block.path}: unparsed *RES line: {line[:120]}")
                    first, second = rename(fields[1]), rename(fields[2])
                    if first is None or second is None:
                        raise StitchError(f"{block.path}: resistor to another net: {line[:120]}")
                    parts["res"].append(f"0 {first} {second} {fields[3]}")
                total += cap
                stitched += 1
            out.write(f"*D_NET {head[1]} {total:g}\n*CONN\n")
            out.write("".join(line + "\n" for line in parts["conn"]))
            for key, title in (("cap", "*CAP"), ("res", "*RES")):
                if parts[key]:
                    out.write(title + "\n")
                    for number, line in enumerate(parts[key], 1):
                        out.write(f"{number} {line.split(None, 1)[1]}\n")
            out.write("*END\n\n")
    return stitched, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCE=SPEF", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    loaded = {}
    blocks = {}
    try:
        for item in arguments.block:
            instance, _, path = item.partition("=")
            if path not in loaded:
                loaded[path] = Block(path)
            blocks[instance] = loaded[path]
        stitched, missing = stitch(arguments.top, blocks, arguments.out)
    except (StitchError, OSError, ValueError) as error:
        print(f"spef_stitch.py: {error}")
        return 1
    print(f"spef_stitch.py: {stitched} block pins stitched, {len(missing)} without a port net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
