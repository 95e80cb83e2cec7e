#!/usr/bin/env python3
"""Write flow/top/scan_hold.sdc: the extra hold asked of each scan input in the top's ECO round.

Flat timing (scripts/flat_timing.py) read hold at the slices' scan inputs 27 to 125 ps worse
than the slice's Liberty view does, by a different amount at each input, so the flow's one
uncertainty at the slices' clock pins could not serve. Most of that gap was flat timing's own:
until it stitched the nets across the slices' edges (scripts/spef_stitch.py), the wire delay of
those nets was left out (103.6 ps on scan_in[15]'s net into u_slice1 in top-23c), and the files
written before then (flow/top/scan_hold.sdc, flow/top/scan_hold2.sdc, which made top-22q and
top-23c) ask more hold delay of the rounds than the wires needed. They stay as those rounds read
them; a file written now would differ. For each input port whose worst hold slack in
flat timing, over its modes, is under MARGIN at a corner, this lowers the port's minimum input delay in the ECO
round's session by

    E = max over corners (S - F) + MARGIN - REPAIR_MARGIN

where F is the port's worst hold slack in flat timing and S its worst hold slack in the round's
own session (its SDC, database and parasitics), both before the round. The round repairs hold
to REPAIR_MARGIN, so it adds at least MARGIN - F of delay on the port's path at each corner.
Ports clear in flat timing get no line. Sign-off reads constraints/peu.sdc alone.

Inputs: the per-input lists that scripts/flat_timing.tcl writes beside its reports
(PORT SLACK ENDPOINT, one line a port) for each corner, and the session's lines
(SESSION CORNER PORT SLACK ENDPOINT) from flow/top/scan_hold_session.tcl. Any line that does
not parse, or a port missing from a corner, stops the script.
"""
import argparse
import re
import sys

SESSION = re.compile(r"^SESSION (\S+) (\S+) (-?[0-9.]+) (\S+)$")
FLAT = re.compile(r"^(\S+) (-?[0-9.]+) (\S+)$")


def fail(message):
    print(f"scan_hold.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_flat(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = FLAT.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line: {line}")
            slacks[match.group(1)] = float(match.group(2))
    if not slacks:
        fail(f"{path}: no ports")
    return slacks


def read_session(path, corners):
    slacks = {corner: {} for corner in corners}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("SESSION"):
                continue
            match = SESSION.match(line.strip())
            if not match:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            corner, port, slack = match.group(1), match.group(2), float(match.group(3))
            if corner not in slacks:
                fail(f"{path}:{number}: corner {corner} is not one of {', '.join(corners)}")
            slacks[corner][port] = slack
    for corner in corners:
        if not slacks[corner]:
            fail(f"{path}: no SESSION lines for corner {corner}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flat", action="append", required=True, metavar="SESSION_CORNER=FILE",
                        help="flat timing's per-input hold list of one mode at the session's corner (repeat; "
                             "the worst over a corner's files counts)")
    parser.add_argument("--session", required=True, help="output of flow/top/scan_hold_session.tcl")
    parser.add_argument("--ports", default=r"scan_in\[\d+\]", help="regular expression of the ports to set")
    parser.add_argument("--margin", type=float, default=10.0, help="hold slack asked in flat timing, ps")
    parser.add_argument("--repair-margin", type=float, required=True, help="the round's hold margin, ps")
    parser.add_argument("--source", required=True, help="what the inputs were read from, for the header")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reader", default="TOP_ECO_SDC", help="the round's list of SDC files that reads the file, for the header")
    parser.add_argument("--target", default="top-scan-hold", help="the make target that regenerates the file, for the header")
    arguments = parser.parse_args()

    flat = {}
    for item in arguments.flat:
        corner, _, path = item.partition("=")
        if not path:
            fail(f"--flat {item}: expected CORNER=FILE")
        slacks = read_flat(path)
        merged = flat.setdefault(corner, {})
        for port, slack in slacks.items():
            merged[port] = min(slack, merged.get(port, slack))
    session = read_session(arguments.session, list(flat))
    ports = re.compile(arguments.ports)

    names = sorted({port for corner in flat for port in flat[corner]} |
                   {port for corner in session for port in session[corner]},
                   key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    names = [name for name in names if ports.fullmatch(name)]
    if not names:
        fail("no port matches --ports")
    rows = []
    for port in names:
        for corner in flat:
            if port not in flat[corner]:
                fail(f"{port} has no flat timing slack at {corner}")
            if port not in session[corner]:
                fail(f"{port} has no session slack at {corner}")
        worst = min(flat[corner][port] for corner in flat)
        if worst >= arguments.margin:
            continue
        extra = max(session[corner][port] - flat[corner][port] for corner in flat) \
            + arguments.margin - arguments.repair_margin
        if extra <= 0:
            continue
        rows.append((port, extra, {corner: (flat[corner][port], session[corner][port]) for corner in flat}))

    corners = list(flat)
    with open(arguments.out, "w") as out:
        out.write(f"# Generated by flow/top/scan_hold.py; do not edit. Regenerate with make {arguments.target}.\n")
        out.write(f"# Read from {arguments.source}.\n")
        out.write(f"# Hold asked in flat timing: {arguments.margin:.1f} ps; the round's hold margin: "
                  f"{arguments.repair_margin:.1f} ps. Read by the top's ECO round only ({arguments.reader}).\n")
        out.write("# port: flat timing hold slack and the round's session hold slack at each corner (ps),"
                  " and the minimum input delay set\n")
        for port, extra, figures in rows:
            text = ", ".join(f"{corner} flat {figures[corner][0]:.1f} session {figures[corner][1]:.1f}"
                             for corner in corners)
            out.write(f"# {port}: {text}\n")
            out.write(f"set_input_delay {{*}}[at_mean_arrival clk] -min {-extra:.1f} [get_ports {{{port}}}]\n")
        out.write(f"# {len(rows)} of {len(names)} ports set\n")
    print(f"scan_hold.py: {len(rows)} of {len(names)} ports set in {arguments.out}")


if __name__ == "__main__":
    main()
