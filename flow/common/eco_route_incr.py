"""Route an ECO round's changed nets with the detailed router's own incremental mode (ECO_ROUTE = incremental).

flow/common/eco.tcl, with ECO_KEEP_WIRES = 1, destroys only the wires of
the nets whose pins changed or moved, gives those nets guides in its
incremental global route and writes 6_eco_unrouted.odb. Every other net
keeps its wire as a plain routed net. The detailed router, run on that
database, takes every net with a wire as routed: its first three passes
route only the nets without one, and the later passes mend the markers
that are left, ripping up kept wires near them where they must. Since the
kept wires stay plain nets, the router checks every rule against them, the
corner spacing too, which it did not check against wires held as special
wiring (flow/common/eco_route_held.py; top-22m's sign-off failed routing
and DRC on corner spacing against held wires).

Top-22h had tried this and seen 213,264 violations by 10% of the first
pass. The round had then extracted its own parasitics, which drops every
kept wire's patches (top-22k); eco.tcl now reads the routed database's own
SPEF instead. On top-22m's round, run so, the first pass read 430
violations at 10%.

One trap remains, which the sign-off tool's closing help names ("ECOs"):
the router can stop with DRT-1231, a pin without an access point, on a net
that the round did not touch. In top-22m's round it stopped so on
u_decoder/program_beat0[446]$_DFF_P_/SE: the pin's M2 strap reaches 5 nm
and its M1 26 nm past the edge of a worker's box, a kept wire overlaps the
strap there, and all the pin's access points lie in the next box. So
before routing, this script destroys the wires of kept nets that overlap a
pin past a worker box's edge where the pin reaches less than
ECO_INCR_SLIVER database units into that box (27 unless set; worker boxes
are ECO_INCR_BOX global-route cells wide, at the router's offsets of 0, -2
and -5 cells). Those nets keep their guides and are routed again with the
changed ones. A pin that still stops the router is written to
6_eco_access_pins.txt by flow/common/eco_route_incr.sh, which runs this
script again with that pin's net freed too. The freed nets, each with the
pin that freed it, are listed in 6_eco_freed_nets.txt.

With ECO_INCR_SLIVER_NEAR set (a count of global-route cells), the rule
looks only at pins within that many cells of a guide of a net to route.
The router works on a kept net only in boxes where it has work, so a small
round need not free kept nets across the whole die: top-22q's round freed
2,976 for about 2,800 changed nets, and its route took 2 h 26 min at 7
threads. A pin that the narrower rule misses still reaches the retry.

The result is 6_eco_routed.odb; flow/common/eco_fill.tcl fills it. Run by
ORFS's `run` target (openroad -python) with RESULTS_DIR, REPORTS_DIR and
the route settings of the flow. Exits non-zero on a routing violation, an
unrouted net or a bad input.
"""

import bisect
import os
import sys
import time

import odb
from openroad import Design, Tech

ENV = os.environ
RESULTS = ENV["RESULTS_DIR"]
REPORTS = ENV["REPORTS_DIR"]
SLIVER = int(ENV.get("ECO_INCR_SLIVER", "27"))
BOX = int(ENV.get("ECO_INCR_BOX", "7"))
NEAR = ENV.get("ECO_INCR_SLIVER_NEAR", "")
OFFSETS = (0, -2, -5)
PINS_FILE = os.path.join(RESULTS, "6_eco_access_pins.txt")


def fail(message):
    print(f"eco_route_incr.py: {message}", flush=True)
    sys.exit(1)


def log(message):
    print(f"eco_route_incr: {message}", flush=True)


def tcl(design, script, name):
    """Run Tcl in the session, and stop with its error if it fails."""
    design.evalTclString("unset -nocomplain ::eco_incr_error\n"
                         f"if {{[catch {{\n{script}\n}} message]}} {{\n  set ::eco_incr_error $message\n}}")
    error = design.evalTclString("if {[info exists ::eco_incr_error]} {set ::eco_incr_error}").strip()
    if error:
        fail(f"{name}: {error}")


def wire_shapes(wire):
    """A wire's segments and vias as (layer names, x1, y1, x2, y2)."""
    item = odb.dbWirePathItr()
    item.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    shapes = []
    while item.getNextPath(path):
        while item.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers = (via.getBottomLayer().getName(), via.getTopLayer().getName())
            else:
                layers = (shape.getTechLayer().getName(),)
            shapes.append((layers, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def pin_rects(iterm):
    """The routing-layer shapes of a cell's pin, placed, as (layer, x1, y1, x2, y2)."""
    transform = iterm.getInst().getTransform()
    rects = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None or layer.getType() != "ROUTING":
                continue
            low = odb.Point(box.xMin(), box.yMin())
            high = odb.Point(box.xMax(), box.yMax())
            transform.apply(low)
            transform.apply(high)
            rects.append((layer.getName(), min(low.x(), high.x()), min(low.y(), high.y()),
                          max(low.x(), high.x()), max(low.y(), high.y())))
    return rects


class WorkerEdges:
    """The edges of the detailed router's worker boxes, at each of its offsets."""

    def __init__(self, block):
        grid = block.getGCellGrid()
        if grid is None:
            fail("the database has no global-route cell grid")
        xs = sorted(grid.getGridX())
        ys = sorted(grid.getGridY())
        if len(xs) < 2 or len(ys) < 2:
            fail("the global-route cell grid is empty")
        self.grid_x = xs
        self.grid_y = ys
        self.x = sorted({xs[k] for k in range(len(xs)) for offset in OFFSETS if (k - offset) % BOX == 0})
        self.y = sorted({ys[k] for k in range(len(ys)) for offset in OFFSETS if (k - offset) % BOX == 0})

    @staticmethod
    def inside(edges, low, high):
        index = bisect.bisect_right(edges, low)
        found = []
        while index < len(edges) and edges[index] < high:
            found.append(edges[index])
            index += 1
        return found

    def cell(self, x, y):
        """The global-route cell that holds a point, as (column, row)."""
        return (bisect.bisect_right(self.grid_x, x) - 1, bisect.bisect_right(self.grid_y, y) - 1)

    def sliver(self, rects, shapes):
        """The first edge past which the pin reaches less than SLIVER and a wire overlaps it there."""
        for axis, edges in ((0, self.x), (1, self.y)):
            low = min(rect[1 + axis] for rect in rects)
            high = max(rect[3 + axis] for rect in rects)
            for edge in self.inside(edges, low, high):
                for side in (-1, 1):
                    reach = max((rect[3 + axis] - edge) if side > 0 else (edge - rect[1 + axis])
                                for rect in rects)
                    if reach <= 0 or reach >= SLIVER:
                        continue
                    for layers, a1, b1, a2, b2 in shapes:
                        for layer, x1, y1, x2, y2 in rects:
                            if layer not in layers:
                                continue
                            c1, d1, c2, d2 = max(a1, x1), max(b1, y1), min(a2, x2), min(b2, y2)
                            if c1 > c2 or d1 > d2:
                                continue
                            lo, hi = (c1, c2) if axis == 0 else (d1, d2)
                            if (side > 0 and hi > edge) or (side < 0 and lo < edge):
                                return f"{'xy'[axis]} {edge} {'+' if side > 0 else '-'}{reach}"
        return None


def find_iterm(block, pin):
    """The instance pin named inst/pin as the router prints it."""
    inst_name, _, term = pin.rpartition("/")
    inst = block.findInst(inst_name)
    if inst is None:
        fail(f"{PINS_FILE} names {pin}, whose instance is not in the database")
    iterm = inst.findITerm(term)
    if iterm is None:
        fail(f"{PINS_FILE} names {pin}, which its instance does not have")
    return iterm


def main():
    start = time.time()
    source = os.path.join(RESULTS, "6_eco_unrouted.odb")
    if not os.path.isfile(source):
        fail(f"no {source}, the round's database")
    # the Tech object must outlive the session's reads
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()

    open_nets = [net for net in block.getNets()
                 if not net.isSpecial() and net.getWire() is None
                 and len(net.getITerms()) + len(net.getBTerms()) > 1]
    unguided = [net.getName() for net in open_nets if not net.getGuides()]
    if unguided:
        fail(f"{len(unguided)} nets to route have no guides: {' '.join(sorted(unguided)[:10])}")
    log(f"{len(open_nets)} nets without wire to route")

    # kept wires over a pin's sliver in a worker box
    edges = WorkerEdges(block)
    near = None
    if NEAR:
        if not NEAR.isdigit():
            fail(f"ECO_INCR_SLIVER_NEAR must be a count of global-route cells, not '{NEAR}'")
        reach = int(NEAR)
        near = set()
        for net in open_nets:
            for guide in net.getGuides():
                box = guide.getBox()
                low = edges.cell(box.xMin(), box.yMin())
                high = edges.cell(box.xMax() - 1, box.yMax() - 1)
                for column in range(low[0] - reach, high[0] + reach + 1):
                    for row in range(low[1] - reach, high[1] + reach + 1):
                        near.add((column, row))
        log(f"the sliver rule looks within {reach} global-route cells of the guides: {len(near)} cells")
    freed = {}
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        shapes = None
        for iterm in net.getITerms():
            if iterm.getInst().getMaster().isBlock():
                continue
            rects = pin_rects(iterm)
            if not rects:
                continue
            if near is not None and not any(edges.cell((x1 + x2) // 2, (y1 + y2) // 2) in near
                                            for _, x1, y1, x2, y2 in rects):
                continue
            if shapes is None:
                shapes = wire_shapes(net.getWire())
            where = edges.sliver(rects, shapes)
            if where:
                freed[net.getName()] = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} at {where}"
                break
    # pins that stopped an earlier try
    named = []
    if os.path.isfile(PINS_FILE):
        for line in open(PINS_FILE):
            pin = line.strip()
            if not pin:
                continue
            net = find_iterm(block, pin).getNet()
            if net is None:
                fail(f"{PINS_FILE} names {pin}, which no net reaches")
            named.append(pin)
            freed.setdefault(net.getName(), f"{pin}, which stopped an earlier try (DRT-1231)")
    destroyed = 0
    for name in sorted(freed):
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
            destroyed += 1
    with open(os.path.join(RESULTS, "6_eco_freed_nets.txt"), "w") as listing:
        for name in sorted(freed):
            listing.write(f"{name} {freed[name]}\n")
    log(f"{destroyed} kept nets routed again, over a pin that reaches less than {SLIVER} database units "
        f"into a worker box or named in {os.path.basename(PINS_FILE)} ({len(named)} pins): "
        + " ".join(f"{name} ({freed[name]})" for name in sorted(freed)[:10]))

    # the kept wires as they are, to count those that the route changes
    kept = {net.getName(): sorted(wire_shapes(net.getWire())) for net in block.getNets()
            if not net.isSpecial() and net.getWire() is not None}

    script = f"""
set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/util.tcl
source_step_tcl PRE DETAIL_ROUTE
source {os.path.join(os.path.dirname(os.path.abspath(__file__)), "route_args.tcl")}
set route_args [eco_detail_route_args]
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
detailed_route {{*}}$route_args
set ::eco_incr_violations [drt::detailed_route_num_drvs]
"""
    tcl(design, script, "detailed route")
    violations = int(design.evalTclString("set ::eco_incr_violations"))
    log(f"detailed route: {violations} violations ({time.time() - start:.0f} s)")
    unrouted = [net.getName() for net in block.getNets()
                if not net.isSpecial() and net.getWire() is None
                and len(net.getITerms()) + len(net.getBTerms()) > 1]
    moved = sorted(name for name, shapes in kept.items()
                   if block.findNet(name).getWire() is None
                   or sorted(wire_shapes(block.findNet(name).getWire())) != shapes)
    log(f"{len(moved)} of {len(kept)} kept wires changed by the route: {' '.join(moved[:10])}")
    with open(os.path.join(REPORTS, "eco.rpt"), "a") as report:
        report.write(f"incremental route of the changed nets (flow/common/eco_route_incr.py): "
                     f"{len(open_nets)} nets without wire and {destroyed} kept nets routed, "
                     f"{len(moved)} of the {len(kept)} other kept wires changed, "
                     f"{violations} routing violations, {len(unrouted)} nets unrouted\n")
    if violations or unrouted:
        odb.write_db(block.getDataBase(), os.path.join(RESULTS, "eco_failed.odb"))
        fail(f"{violations} routing violations and {len(unrouted)} unrouted nets left "
             f"({' '.join(sorted(unrouted)[:10])}), see {REPORTS}/eco_route_drc.rpt")
    odb.write_db(block.getDataBase(), os.path.join(RESULTS, "6_eco_routed.odb"))
    log(f"6_eco_routed.odb written ({time.time() - start:.0f} s)")


if __name__ == "__main__":
    main()
