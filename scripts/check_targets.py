#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets.

    check_targets.py --level slice --design PLACED.odb|.def --config flow/slice/config.mk \
        --limits signoff/peu_slice.limits.toml --chains scan_chains.json
    check_targets.py --level top --design ... --chains top.json --chains slice.json ...

The layout is read by OpenROAD's Python (this file runs itself under
`openroad -python` to collect the facts), and the targets are judged here.
Every target prints PASS or FAIL with its figure; a target that can't be
judged fails. The exit status is 1 when any target fails.
"""
import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib

# targets of the specification
UTILIZATION_PCT = 52.0
# The outline is set once so that the first placement meets 52%. A figure
# given in whole percent is met while it rounds to it, so drift of half a
# point either way (1% of the cell area) passes and more calls for a new
# outline.
UTILIZATION_TOLERANCE_PCT = 0.5
SLVT_SHARE_MAX = 0.25
CHAIN_SPREAD_MAX = 0.03
CHANNEL_MAX_UM = 12.0
KEEP_OUT_UM = 40.0
KEEP_OUT_LAYER = "M8"
SLICE_CHAINS = 8
TOP_CHAINS = 4
SLICE_COUNT = 8
# geometry
FLUSH_UM = 0.05
CHANNEL_MIN_UM = 4.0
CLOCK_PIN_TOLERANCE_UM = 0.25
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# facts, collected inside OpenROAD
def collect(design, lefs, output):
    import odb

    database = odb.dbDatabase.create()
    if design.endswith(".odb"):
        odb.read_db(database, design)
    else:
        for lef in lefs:
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), design)
    block = database.getChip().getBlock()
    unit = float(block.getDbUnitsPerMicron())

    def box(shape):
        return [shape.xMin() / unit, shape.yMin() / unit, shape.xMax() / unit, shape.yMax() / unit]

    tech = database.getTech()
    levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()
              if layer.getRoutingLevel() > 0}
    instances = []
    for inst in block.getInsts():
        master = inst.getMaster()
        open_supply = sum(1 for iterm in inst.getITerms()
                          if iterm.getMTerm().getSigType() in ("POWER", "GROUND") and iterm.getNet() is None)
        instances.append({
            "name": inst.getName(),
            "open_supply": open_supply,
            "master": master.getName(),
            "block": bool(master.isBlock()),
            "orient": inst.getOrient(),
            "placed": inst.getPlacementStatus() not in ("NONE", "UNPLACED"),
            "fixed": inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
            "box": box(inst.getBBox()),
            "area": master.getWidth() * master.getHeight() / unit / unit,
        })
    ports = []
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                shapes.append({"layer": shape.getTechLayer().getName(), "box": box(shape)})
        ports.append({"name": bterm.getName(), "kind": bterm.getSigType(), "shapes": shapes})
    wires = {}
    segments = {}
    special = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            step = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(step):
                    shape = step.shape
                    # a via lands on two layers, and its pads are no routing on them
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        layers = [via.getBottomLayer(), via.getTopLayer()]
                    else:
                        layers = [shape.getTechLayer()]
                        name = layers[0].getName()
                        if net.getSigType() not in ("POWER", "GROUND"):
                            segments[name] = segments.get(name, 0) + 1
                    for layer in layers:
                        if layer is not None and layer.getRoutingLevel() > 0:
                            wires.setdefault(layer.getName(), []).append(box(shape.getBox()))
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > 0:
                    special.setdefault(layer.getName(), []).append(box(shape))
    facts = {
        "design": block.getName(),
        "die": box(block.getDieArea()),
        "core": box(block.getCoreArea()),
        "levels": levels,
        "instances": instances,
        "ports": ports,
        "wires": wires,
        "segments": segments,
        "special": special,
        "blockages": [box(blockage.getBBox()) for blockage in block.getBlockages()],
    }
    with open(output, "w") as handle:
        json.dump(facts, handle)


def read_facts(design, platform):
    lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    for flavour in ("L", "R", "SL"):
        lefs.append(f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef")
    lefs += [f"{platform}/lef/fakeram_256x64.lef", f"{platform}/lef/fakeram7_256x32.lef"]
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "facts.json")
        environment = dict(os.environ, CHECK_TARGETS_COLLECT=json.dumps([design, lefs, output]))
        try:
            result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)],
                                    env=environment, capture_output=True, text=True, timeout=900)
        except subprocess.TimeoutExpired:
            stop(f"OpenROAD did not read {design} within 900 s")
        except FileNotFoundError:
            stop("openroad is not installed")
        if result.returncode != 0 or not os.path.isfile(output):
            stop(f"OpenROAD could not read {design} (exit {result.returncode}):\n"
                     f"{result.stdout[-3000:]}{result.stderr[-3000:]}")
        with open(output) as handle:
            return json.load(handle)


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def stop(cause):
    """A target check that can't run fails with its cause."""
    print(f"FAIL inputs: {cause}")
    print("check_targets: FAIL, the check could not run")
    sys.exit(1)


class Report:
    def __init__(self):
        self.failed = 0

    def judge(self, name, passed, figure):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")
        if not passed:
            self.failed += 1


def std_cells(facts):
    return [inst for inst in facts["instances"] if not inst["block"]]


def check_utilization(report, facts, source):
    core = facts["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(inst["area"] for inst in facts["instances"]
               if not re.match(r"^(FILLER|DECAP)", inst["master"]))
    share = 100.0 * used / core_area if core_area > 0 else 0.0
    report.judge("utilization", abs(share - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 f"{share:.2f}% of {source} (cells, taps and macros {used:.0f} um2 over core {core_area:.0f} um2; "
                 f"target {UTILIZATION_PCT:.0f} +/- {UTILIZATION_TOLERANCE_PCT}%)")


def check_placed(report, facts):
    unplaced = [inst["name"] for inst in facts["instances"] if not inst["placed"]]
    report.judge("placement", not unplaced and facts["instances"],
                 f"{len(facts['instances'])} instances, {len(unplaced)} unplaced {unplaced[:3]}")


def check_supply(report, facts):
    unconnected = [inst["name"] for inst in facts["instances"] if inst["open_supply"]]
    report.judge("supply_connected", not unconnected,
                 f"{len(unconnected)} instances with an unconnected supply pin {unconnected[:3]}")


def check_macros(report, facts):
    """Every macro is fixed inside the core and overlaps no other."""
    core = facts["core"]
    macros = [inst for inst in facts["instances"] if inst["block"]]
    faults = []
    for inst in macros:
        x0, y0, x1, y1 = inst["box"]
        if x0 < core[0] - 1e-6 or y0 < core[1] - 1e-6 or x1 > core[2] + 1e-6 or y1 > core[3] + 1e-6:
            faults.append(f"{inst['name']} outside the core")
        if not inst["fixed"]:
            faults.append(f"{inst['name']} not fixed")
    for index, one in enumerate(macros):
        for other in macros[index + 1:]:
            a, b = one["box"], other["box"]
            if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
                faults.append(f"{one['name']} overlaps {other['name']}")
    report.judge("macro_legal", not faults, f"{len(macros)} macros, faults {faults[:4]}")


def check_slvt(report, facts):
    cells = [inst for inst in std_cells(facts) if not PHYSICAL_ONLY.match(inst["master"])]
    slvt = [inst for inst in cells if inst["master"].endswith("_SL")]
    share = len(slvt) / len(cells) if cells else 1.0
    report.judge("slvt_share", bool(cells) and share <= SLVT_SHARE_MAX,
                 f"{100 * share:.1f}% ({len(slvt)} of {len(cells)} cells; at most {100 * SLVT_SHARE_MAX:.0f}%)")


def pin_edges(facts, port):
    die = facts["die"]
    edges = set()
    for shape in port["shapes"]:
        x0, y0, x1, y1 = shape["box"]
        if abs(y0 - die[1]) < FLUSH_UM:
            edges.add("south")
        if abs(y1 - die[3]) < FLUSH_UM:
            edges.add("north")
        if abs(x0 - die[0]) < FLUSH_UM:
            edges.add("west")
        if abs(x1 - die[2]) < FLUSH_UM:
            edges.add("east")
    return edges


def check_pin_sides(report, facts, wanted):
    """wanted maps a port name pattern to its edge; the first match binds."""
    wrong = []
    signals = [port for port in facts["ports"] if port["kind"] not in ("POWER", "GROUND")]
    for port in signals:
        edge = next((side for pattern, side in wanted if re.fullmatch(pattern, port["name"])), None)
        edges = pin_edges(facts, port)
        if edge is None or edges != {edge}:
            wrong.append(f"{port['name']} on {sorted(edges) or 'no edge'}, wanted {edge}")
    report.judge("pin_sides", signals and not wrong,
                 f"{len(signals)} signal pins, {len(wrong)} misplaced {wrong[:4]}")


def check_clock_pin(report, facts, middle_of):
    die = facts["die"]
    clock = next((port for port in facts["ports"] if port["name"] == "clk"), None)
    if clock is None or not clock["shapes"]:
        report.judge("clock_pin", False, "no placed clk pin")
        return
    x0, _, x1, _ = clock["shapes"][0]["box"]
    centre = (x0 + x1) / 2
    target = middle_of(die)
    edges = sorted(pin_edges(facts, clock))
    report.judge("clock_pin", abs(centre - target) <= CLOCK_PIN_TOLERANCE_UM and edges == ["south"],
                 f"clk at x = {centre:.3f} um on the {'/'.join(edges) or 'no'} edge, target {target:.3f} um "
                 f"on the south edge")


def check_memory_row(report, facts):
    """One row of nine memories flush with the north edge; T banks in mirrored pairs."""
    core = facts["core"]
    memories = sorted((inst for inst in facts["instances"] if inst["block"]), key=lambda inst: inst["box"][0])
    banks = [inst for inst in memories if inst["master"] == "fakeram_256x64"]
    scalars = [inst for inst in memories if inst["master"] == "fakeram7_256x32"]
    report.judge("memory_count", len(banks) == 8 and len(scalars) == 1,
                 f"{len(banks)} fakeram_256x64 and {len(scalars)} fakeram7_256x32, want 8 and 1")
    if not memories:
        return
    off_edge = [inst["name"] for inst in memories if abs(inst["box"][3] - core[3]) > 0.048]
    report.judge("memory_row", not off_edge,
                 f"{len(memories) - len(off_edge)} of {len(memories)} memories flush with the core's north edge "
                 f"(within one M4 track) {off_edge[:3]}")

    faults = [f"{inst['name']} {inst['orient']}" for inst in memories if inst["orient"] not in ("R0", "MY")]
    channels = []
    for index, inst in enumerate(memories):
        west = memories[index - 1] if index else None
        east = memories[index + 1] if index + 1 < len(memories) else None
        west_gap = inst["box"][0] - (west["box"][2] if west else core[0])
        east_gap = (east["box"][0] if east else core[2]) - inst["box"][2]
        pins_east = inst["orient"] == "MY"
        pin_gap, back_gap = (east_gap, west_gap) if pins_east else (west_gap, east_gap)
        if pin_gap < CHANNEL_MIN_UM:
            faults.append(f"{inst['name']} pins face a gap of {pin_gap:.2f} um")
        # a back edge abuts, or faces the pin edge of the memory across a channel
        behind = west if pins_east else east
        faced = behind is not None and (behind["orient"] == "MY") == (behind is west)
        if back_gap > FLUSH_UM and not faced:
            faults.append(f"{inst['name']} back edge leaves {back_gap:.2f} um")
        # a T bank shares its channel with the mirrored bank across it
        partner = east if pins_east else west
        wanted = "R0" if pins_east else "MY"
        if inst["master"] == "fakeram_256x64":
            if partner is None or partner["master"] != "fakeram_256x64" or partner["orient"] != wanted:
                faults.append(f"{inst['name']} has no mirrored partner across its channel")
            elif pins_east:
                channels.append(pin_gap)
        else:
            channels.append(pin_gap)
    report.judge("memory_orientation", not faults,
                 f"channels {', '.join(f'{width:.2f}' for width in channels)} um; faults {faults[:4]}")


def check_layers(report, facts, settings, limits):
    routing = limits.get("routing", {})
    top = routing.get("top_layer")
    supply = routing.get("top_supply_layer")
    levels = facts["levels"]
    configured = settings.get("MAX_ROUTING_LAYER")
    lowest = settings.get("MIN_ROUTING_LAYER")
    report.judge("routing_layer_setting", top is not None and configured == top and lowest in levels
                 and levels[lowest] <= levels.get(top, 0),
                 f"MIN_ROUTING_LAYER = {lowest}, MAX_ROUTING_LAYER = {configured}, the specification's top layer "
                 f"{top}")
    if top not in levels:
        report.judge("routing_layers", False, f"top layer {top} is not in the technology")
        return
    above = sorted(layer for layer in facts["wires"] if levels[layer] > levels[top])
    pins_above = sorted({shape["layer"] for port in facts["ports"] if port["kind"] not in ("POWER", "GROUND")
                         for shape in port["shapes"] if levels.get(shape["layer"], 0) > levels[top]})
    report.judge("routing_layers", not above and not pins_above,
                 f"wires and via pads on {sorted(facts['wires']) or 'no layer yet'}, pins above {top}: {pins_above}, "
                 f"wires above {top}: {above}")

    # signal routing between the flow's own layers, vias' pads aside
    low, high = levels.get(lowest, 0), levels.get(configured, 0)
    outside = {layer: count for layer, count in facts["segments"].items() if not low <= levels[layer] <= high}
    report.judge("signal_layers", bool(low and high) and not outside,
                 f"{sum(facts['segments'].values())} signal wire segments on "
                 f"{sorted(facts['segments'], key=levels.get) or 'no layer yet'}, "
                 f"{sum(outside.values())} outside {lowest} to {configured} {sorted(outside)}")
    supply_layers = sorted({shape["layer"] for port in facts["ports"] if port["kind"] in ("POWER", "GROUND")
                            for shape in port["shapes"]})
    report.judge("supply_pins", supply is not None and supply_layers == [supply],
                 f"supply pins on {supply_layers}, the specification's {supply}")


# A limit on clock-path slew in an SDC calls for the project's own reading of
# the slew at every clock-tree pin, corner and mode; no such reading is written
# while no SDC sets one.
CLOCK_SLEW_LIMIT = re.compile(r"^\s*set_max_transition\b[^#\n]*-clock_path", re.M)


def check_clock_slew(report, sdc_files):
    limited = []
    for path in sdc_files:
        with open(path) as handle:
            text = handle.read()
        limited += [f"{path}:{text.count(chr(10), 0, match.start()) + 1}" for match in CLOCK_SLEW_LIMIT.finditer(text)]
    report.judge("clock_slew_limit", bool(sdc_files) and not limited,
                 f"{len(sdc_files)} SDC files, clock-path slew limited at {limited or 'no line'}"
                 f"{'; the own slew measurement that it needs is not written' if limited else ''}")


def load_chains(path):
    try:
        with open(path) as handle:
            description = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        stop(f"can't read {path}: {error}")
    chains = description.get("chains") if isinstance(description, dict) else None
    if not isinstance(chains, list) or not all(isinstance(chain, dict) and isinstance(chain.get("flops"), list)
                                               for chain in chains + description.get("segments", [])):
        stop(f"{path} has no chains with their flops")
    return description


def check_chains(report, facts, chain_files, level):
    own = load_chains(chain_files[0])
    chains = own["chains"]
    segments = own.get("segments", []) if level == "top" else []
    wanted = SLICE_CHAINS if level == "slice" else TOP_CHAINS
    report.judge("chain_count", len(chains) == wanted, f"{len(chains)} chains, want {wanted}")

    # Every flip-flop of the kit (DFF* and SDF*, an asynchronous one with its
    # own scan mux too) must be on a chain. At the top the 64 segments behind
    # the slices are stitched from the top's own flops as well.
    names = {inst["name"]: inst for inst in facts["instances"]}
    flops = {inst["name"] for inst in facts["instances"] if inst["master"].startswith(("SDF", "DFF"))}
    scan_cells = {name for name in flops if names[name]["master"].startswith("SDF")}
    listed = [flop for chain in chains + segments for flop in chain["flops"]]
    missing = [flop for flop in listed if flop not in flops]
    unchained = flops - set(listed)
    twice = len(listed) - len(set(listed))
    report.judge("chain_membership", listed and not missing and not unchained and not twice,
                 f"{len(listed)} flops in chains{' and segments' if segments else ''}, {len(flops)} flip-flops "
                 f"in the layout ({len(scan_cells)} scan cells), {len(missing)} unknown, {len(unchained)} unchained "
                 f"{sorted(unchained)[:3]}, {twice} listed twice")
    lockups = [chain.get("lockup") for chain in chains + segments]
    bad_lockups = [name for name in lockups if name not in names or not names[name]["master"].startswith("DLL")]
    report.judge("lockup_latches", not bad_lockups,
                 f"{len(lockups) - len(bad_lockups)} of {len(lockups)} chains end on a DLL lockup latch "
                 f"{bad_lockups[:3]}")

    lengths = [len(chain["flops"]) for chain in chains]
    if level == "slice":
        spread = max(lengths) - min(lengths) if lengths else 0
        report.judge("chain_balance", lengths and spread <= 1,
                     f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}, equal within one flop")
        return
    if len(chain_files) < 2:
        report.judge("chain_segments", False, "the slice's chain file is needed at the top")
        report.judge("chain_balance", False, "the slice's chain file is needed at the top")
        return

    # Each of the 68 chains shifts through the slice copy's chain and then its
    # top segment, so a segment counts with the slice's own chain length.
    slice_lengths = [len(chain["flops"]) for chain in load_chains(chain_files[1])["chains"]]
    wanted_sources = {(f"u_slice{copy}", index) for copy in range(SLICE_COUNT) for index in range(SLICE_CHAINS)}
    sources = set()
    faults = []
    combined = list(lengths)
    for segment in segments:
        source = segment.get("slice") or {}
        key = (source.get("instance"), source.get("chain"))
        if key not in wanted_sources or key in sources or key[1] >= len(slice_lengths):
            faults.append(f"{segment['name']} follows {key}")
            continue
        sources.add(key)
        length = slice_lengths[key[1]]
        if source.get("length") != length:
            faults.append(f"{segment['name']} stitched for a slice chain of {source.get('length')}, "
                          f"the slice has {length}")
        if segment.get("length") != length + len(segment["flops"]):
            faults.append(f"{segment['name']} states {segment.get('length')}, not {length} + {len(segment['flops'])}")
        combined.append(length + len(segment["flops"]))
    absent = len(wanted_sources - sources)
    report.judge("chain_segments", len(slice_lengths) == SLICE_CHAINS and not absent and not faults,
                 f"{len(segments)} segments behind {len(slice_lengths)} slice chains of "
                 f"{min(slice_lengths, default=0)} to {max(slice_lengths, default=0)} flops, "
                 f"{absent} slice chains without a segment, faults {faults[:3]}")
    count = TOP_CHAINS + SLICE_COUNT * SLICE_CHAINS
    mean = sum(combined) / len(combined)
    worst = max(abs(length - mean) / mean for length in combined)
    report.judge("chain_balance", len(combined) == count and worst <= CHAIN_SPREAD_MAX,
                 f"{len(combined)} chains (want {count}), mean {mean:.1f}, lengths {min(combined)} to "
                 f"{max(combined)}, worst {100 * worst:.2f}% from the mean (at most {100 * CHAIN_SPREAD_MAX:.0f}%)")


def check_top_floorplan(report, facts):
    """Slices in two rows of four, R0 in the north row and MX in the south, plain channels, keep-out."""
    die = facts["die"]
    slices = [inst for inst in facts["instances"] if inst["master"] == "peu_slice"]
    report.judge("slice_count", len(slices) == SLICE_COUNT, f"{len(slices)} peu_slice instances")
    if not slices:
        return
    middle = (die[1] + die[3]) / 2
    north = sorted((inst for inst in slices if inst["box"][1] > middle), key=lambda inst: inst["box"][0])
    south = sorted((inst for inst in slices if inst["box"][1] <= middle), key=lambda inst: inst["box"][0])
    wrong = [inst["name"] for inst in north if inst["orient"] != "R0"]
    wrong += [inst["name"] for inst in south if inst["orient"] != "MX"]
    report.judge("slice_orientation", not wrong and len(north) == len(south),
                 f"{len(north)} north R0, {len(south)} south MX, wrong {wrong}")
    widths = []
    for row in (north, south):
        widths += [row[i + 1]["box"][0] - row[i]["box"][2] for i in range(len(row) - 1)]
    report.judge("channels", widths and max(widths) <= CHANNEL_MAX_UM and min(widths) >= 0,
                 f"channels {', '.join(f'{width:.2f}' for width in widths)} um (at most {CHANNEL_MAX_UM:.0f})")

    # clk and rst_n enter at the mouth of the centre channel of the south row
    if len(south) == 4:
        mouth = (south[1]["box"][2], south[2]["box"][0])
        misplaced = []
        for port in facts["ports"]:
            if port["name"] in ("clk", "rst_n"):
                x0, _, x1, _ = port["shapes"][0]["box"] if port["shapes"] else (0, 0, 0, 0)
                if not (mouth[0] <= (x0 + x1) / 2 <= mouth[1]) or pin_edges(facts, port) != {"south"}:
                    misplaced.append(port["name"])
        report.judge("clock_pin", not misplaced,
                     f"clk and rst_n in the centre channel {mouth[0]:.1f} to {mouth[1]:.1f} um, misplaced {misplaced}")

    keep_out = [die[2] - KEEP_OUT_UM, die[3] - KEEP_OUT_UM, die[2], die[3]]

    def overlaps(box):
        return box[0] < keep_out[2] and box[2] > keep_out[0] and box[1] < keep_out[3] and box[3] > keep_out[1]

    levels = facts["levels"]
    cells = [inst["name"] for inst in facts["instances"] if overlaps(inst["box"])]
    shapes = [layer for source in (facts["wires"], facts["special"]) for layer, boxes in source.items()
              if levels.get(layer, 0) < levels.get(KEEP_OUT_LAYER, 0) and any(overlaps(box) for box in boxes)]
    blocked = any(box == keep_out or (box[0] <= keep_out[0] and box[1] <= keep_out[1] and box[2] >= keep_out[2]
                                      and box[3] >= keep_out[3]) for box in facts["blockages"])
    report.judge("keep_out", not cells and not shapes and blocked,
                 f"{len(cells)} cells and shapes on {sorted(set(shapes))} in the north-east "
                 f"{KEEP_OUT_UM:.0f} x {KEEP_OUT_UM:.0f} um, placement blockage {'present' if blocked else 'missing'}")


SLICE_PIN_SIDES = [(r".*", "south")]
TOP_PIN_SIDES = [(r"s_axis_.*", "west"), (r"m_axis_.*", "east"), (r".*", "south")]


def main():
    if "CHECK_TARGETS_COLLECT" in os.environ:
        collect(*json.loads(os.environ["CHECK_TARGETS_COLLECT"]))
        return 0

    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--design", required=True, help="placed or routed .odb, or .def")
    parser.add_argument("--placement", help="the placed .odb on which utilization is judged, when --design is routed")
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--limits", required=True, help="the level's locked limits")
    parser.add_argument("--chains", action="append", default=[],
                        help="scan chain file of the level, then (at the top) the slice's")
    parser.add_argument("--sdc", action="append", default=[],
                        help="constraints searched for a clock-path slew limit (default constraints/*.sdc)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    sdc_files = args.sdc or sorted(glob.glob(os.path.join(ROOT, "constraints", "*.sdc")))
    for path in [args.design, args.config, args.limits] + args.chains + sdc_files + [args.placement or args.design]:
        if not os.path.isfile(path):
            stop(f"{path} is missing")
    if not args.chains:
        stop("no scan chain file")

    settings = read_config(args.config)
    try:
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        stop(f"can't read {args.limits}: {error}")
    facts = read_facts(args.design, args.platform)
    report = Report()
    print(f"check_targets: {facts['design']} ({args.level}) from {args.design}")

    check_placed(report, facts)
    check_macros(report, facts)
    check_supply(report, facts)
    check_slvt(report, facts)
    check_layers(report, facts, settings, limits)
    check_clock_slew(report, sdc_files)
    check_chains(report, facts, args.chains, args.level)
    if args.level == "slice":
        # The outline is sized on the first placement; the routed database
        # adds the tree and the repair buffers.
        if args.placement:
            check_utilization(report, read_facts(args.placement, args.platform), args.placement)
        else:
            check_utilization(report, facts, args.design)
        check_pin_sides(report, facts, SLICE_PIN_SIDES)
        check_clock_pin(report, facts, lambda die: (die[0] + die[2]) / 2)
        check_memory_row(report, facts)
    else:
        check_pin_sides(report, facts, TOP_PIN_SIDES)
        check_top_floorplan(report, facts)

    print(f"check_targets: {'FAIL' if report.failed else 'PASS'}, {report.failed} targets missed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL crash: {type(error).__name__}: {error}")
        print("check_targets: FAIL, the check crashed")
        sys.exit(1)
