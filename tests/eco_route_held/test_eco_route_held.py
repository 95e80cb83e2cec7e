#!/usr/bin/env python3
"""flow/common/eco_route_held.py must route a round's changed nets around the held ones, and stop on bad inputs.

build.tcl routes a block of six cells in ASAP7 and runs a round on it: n2 loses its wire, a
buffer goes in front of b4 on n3. The script must route the three changed nets with the other
six held, copy their wires into the round's database, and stop when the list of changed nets
names a net that still has its wire, or a net that the layout does not hold. Held nets over the
new cell, freed to be routed again, must give up their old wires in the round's database.

A later session (ECO_HELD_SESSION 2) reads the last session's wires and markers, and must route
again only the nets that the markers name; it must stop when the markers are missing or name a
net that the layout does not hold. flow/common/eco_route_held.sh runs sessions until one ends
clean; with a stub in place of the flow it must stop at a clean session, and fail when markers
are left after the last session, when a session writes nothing, or when the count is not one.

flow/common/eco_route_incr.py routes a round's changed nets with the detailed router's own
incremental mode, every kept wire a plain routed net. build_incr.tcl makes the same round inside an
incremental global route, so that the new net has guides. The script must route the three nets
without wire and leave the kept wires as they were; free kept nets over a pin's sliver in a worker
box (every such net, with a box of one cell and a sliver wider than the block; fewer, but some,
when only the guides' own cells count, ECO_INCR_SLIVER_NEAR = 0) and the net of a pin that a
file names; and stop when the round's database is missing, when a net to route has no
guides, when the file names a pin that the layout does not hold, or when ECO_INCR_SLIVER_NEAR is
not a count. flow/common/eco_route_incr.sh
runs it again after a DRT-1231 stop with the pin's net freed; with a stub in place of the flow it
must route in the second try, and fail on the same pin twice, on another error, after its last
try, and when the count is not one.
"""
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
WORK = os.path.join(ROOT, "build", "scripts", "tests", "eco_route_held")
SCRIPT = os.path.join(ROOT, "flow", "common", "eco_route_held.py")
BUILD = os.path.join(ROOT, "tests", "eco_route_held", "build.tcl")
DRIVER = os.path.join(ROOT, "flow", "common", "eco_route_held.sh")
STUB = os.path.join(ROOT, "tests", "eco_route_held", "stub_session.sh")


def fresh(name):
    """An empty folder of the case's own under the test's work folder."""
    folder = os.path.join(WORK, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    return folder


def environment(results):
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        sys.exit("test_eco_route_held: FLOW_HOME is not set")
    platform = os.path.join(flow, "platforms", "asap7")
    env = dict(os.environ)
    env.update({
        "RESULTS_DIR": results, "REPORTS_DIR": results, "TEST_WORK": results, "NUM_CORES": "2",
        "TECH_LEF": os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
        "SC_LEF": os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
        "ADDITIONAL_LEFS": "", "ECO_SOURCE": os.path.join(results, "routed.odb"),
        "SCRIPTS_DIR": os.path.join(flow, "scripts"), "FASTROUTE_TCL": os.path.join(platform, "fastroute.tcl"),
        "OPENROAD_EXE": shutil.which("openroad") or "openroad", "MIN_ROUTING_LAYER": "M2", "MIN_CLK_ROUTING_LAYER": "M4", "MAX_ROUTING_LAYER": "M7",
    })
    return env


def openroad(arguments, env, log):
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-threads", "2", "-exit"] + arguments,
                                env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    with open(log) as handle:
        return result.returncode, handle.read()


def run_case(name, build, built, script, log, settings=None, files=None):
    """Build the block and its round with the build script (none: no round), write the files, run the script."""
    folder = fresh(name)
    env = environment(folder)
    env.update(settings or {})
    if build:
        code, text = openroad([build], env, os.path.join(folder, "build.log"))
        if code != 0 or not os.path.isfile(os.path.join(folder, built)):
            sys.exit(f"test_eco_route_held: the small block's round did not build ({folder}/build.log)")
    for file_name, lines in (files or {}).items():
        if lines is not None:
            with open(os.path.join(folder, file_name), "w") as handle:
                handle.write("\n".join(lines) + "\n")
    return openroad(["-python", script], env, os.path.join(folder, log)) + (folder,)


def case(name, changed=None, clearance=None, settings=None):
    """The held route on the block's round, with its list of changed nets replaced if asked."""
    settings = dict(settings or {})
    if clearance is not None:
        settings["ECO_HELD_CLEARANCE"] = str(clearance)
    return run_case(name, BUILD, "6_eco_unrouted.def", SCRIPT, "held.log", settings,
                    {"6_eco_changed_nets.txt": changed})


def session_two(good, name, markers, halo=0):
    """A second session on the good case's result, as if its route had left markers naming nets."""
    folder = fresh(name)
    env = environment(folder)
    env["ECO_HELD_SESSION"] = "2"
    env["ECO_HELD_MARKER_HALO"] = str(halo)
    shutil.copy(os.path.join(good, "6_eco_routed.odb"), os.path.join(folder, "6_eco_held_1.odb"))
    with open(os.path.join(folder, "write_def.tcl"), "w") as handle:
        handle.write(f"read_db {folder}/6_eco_held_1.odb\nwrite_def {folder}/6_eco_held_1.def\n")
    code, text = openroad([os.path.join(folder, "write_def.tcl")], env, os.path.join(folder, "def.log"))
    if code != 0:
        sys.exit(f"test_eco_route_held: the good case's result did not give a DEF ({folder}/def.log)")
    if markers is not None:
        with open(os.path.join(folder, "eco_route_drc_1.rpt"), "w") as handle:
            handle.write("violation type: Metal Spacing\n\tsrcs: " + " ".join(f"net:{n}" for n in markers)
                         + "\n\tbbox = (1.0, 1.0) - (1.1, 1.1) on Layer M2\n")
    return openroad(["-python", SCRIPT], env, os.path.join(folder, "held.log")) + (folder,)


CHECK = os.path.join(ROOT, "flow", "common", "eco_check_routed.tcl")


def check(good, name, move=None, copy=True, source_moved=False):
    """eco_check_routed.tcl on the good case's result, with a cell moved off its wires if asked."""
    folder = fresh(name)
    env = environment(folder)
    env["ECO_HELD_SESSION"] = "1"
    env["ECO_SOURCE"] = os.path.join(good, "routed.odb")
    routed = os.path.join(folder, "6_eco_routed.odb")
    if copy:
        shutil.copy(os.path.join(good, "6_eco_routed.odb"), routed)
    if move:
        with open(os.path.join(folder, "move.tcl"), "w") as handle:
            handle.write(f"read_db {routed}\nset inst [[ord::get_db_block] findInst {move}]\n"
                         "lassign [$inst getLocation] x y\n$inst setLocation [expr {$x + 216}] $y\n"
                         f"write_db {routed}\n")
        code, _ = openroad([os.path.join(folder, "move.tcl")], env, os.path.join(folder, "move.log"))
        if code != 0:
            sys.exit(f"test_eco_route_held: the cell was not moved ({folder}/move.log)")
        if source_moved:
            # the round's source has the same markers, so none is new
            shutil.copy(routed, os.path.join(folder, "source.odb"))
            env["ECO_SOURCE"] = os.path.join(folder, "source.odb")
    return openroad([CHECK], env, os.path.join(folder, "check.log")) + (folder,)


def driver(name, plan, sessions="3"):
    """eco_route_held.sh with the stub in place of the flow; its exit and output."""
    folder = fresh(name)
    env = dict(os.environ, STUB_PLAN=plan, STUB_RESULTS=folder)
    result = subprocess.run([DRIVER, sessions, folder, STUB], env=env, capture_output=True, text=True,
                            timeout=60)
    return result.returncode, result.stdout + result.stderr


INCR = os.path.join(ROOT, "flow", "common", "eco_route_incr.py")
BUILD_INCR = os.path.join(ROOT, "tests", "eco_route_held", "build_incr.tcl")
INCR_DRIVER = os.path.join(ROOT, "flow", "common", "eco_route_incr.sh")
INCR_STUB = os.path.join(ROOT, "tests", "eco_route_held", "stub_incr.sh")


def incr_case(name, settings=None, pins=None, build=True):
    """The incremental route on the block's round made inside an incremental global route."""
    return run_case(name, BUILD_INCR if build else None, "6_eco_unrouted.odb", INCR, "incr.log", settings,
                    {"6_eco_access_pins.txt": pins})


def incr_driver(name, plan, tries="3", seed=None):
    """eco_route_incr.sh with the stub in place of the flow; its exit, output and the pins it wrote.
    seed: lines of an ECO_INCR_ACCESS_PINS file, or None for no such setting."""
    folder = fresh(name)
    env = dict(os.environ, STUB_PLAN=plan, STUB_RESULTS=folder)
    env.pop("ECO_INCR_ACCESS_PINS", None)
    if seed is not None:
        seed_file = os.path.join(os.path.dirname(folder), f"{name}_seed.txt")
        with open(seed_file, "w") as handle:
            handle.write("".join(line + "\n" for line in seed))
        env["ECO_INCR_ACCESS_PINS"] = seed_file
    result = subprocess.run([INCR_DRIVER, tries, folder, INCR_STUB], env=env, capture_output=True,
                            text=True, timeout=60)
    pins_file = os.path.join(folder, "6_eco_access_pins.txt")
    pins = open(pins_file).read().split() if os.path.isfile(pins_file) else []
    return result.returncode, result.stdout + result.stderr, pins


def incr_cases(failures):
    code, text, folder = incr_case("incr_good")
    if (code != 0 or "3 nets without wire to route" not in text or "0 of 6 kept wires changed" not in text
            or not os.path.isfile(os.path.join(folder, "6_eco_routed.odb"))):
        failures.append(f"incr_good: exit {code}, expected three nets routed and the kept wires as they were "
                        f"({folder}/incr.log)")
    else:
        print("incr_good: 3 nets routed, the 6 kept wires unchanged")
    code, text, folder = incr_case("incr_sliver", settings={"ECO_INCR_SLIVER": "100000", "ECO_INCR_BOX": "1"})
    match = re.search(r"(\d+) kept nets routed again", text)
    if code != 0 or not match or int(match.group(1)) == 0 or "6_eco_routed.odb written" not in text:
        failures.append(f"incr_sliver: exit {code}, expected kept nets over pins across a box edge routed again "
                        f"({folder}/incr.log)")
    else:
        print(f"incr_sliver: {match.group(1)} kept nets over pins across a box edge routed again")
    everywhere = int(match.group(1)) if match else 0
    code, text, folder = incr_case("incr_sliver_near", settings={"ECO_INCR_SLIVER": "100000", "ECO_INCR_BOX": "1",
                                                                 "ECO_INCR_SLIVER_NEAR": "0"})
    match = re.search(r"(\d+) kept nets routed again", text)
    if (code != 0 or not match or not 0 < int(match.group(1)) < everywhere
            or "the sliver rule looks within 0 global-route cells" not in text or "6_eco_routed.odb written" not in text):
        failures.append(f"incr_sliver_near: exit {code}, expected fewer kept nets freed than the {everywhere} "
                        f"of the whole block, and some ({folder}/incr.log)")
    else:
        print(f"incr_sliver_near: {match.group(1)} of {everywhere} kept nets freed, only on the guides' cells")
    code, text, folder = incr_case("incr_pin_named", pins=["b5/A"])
    listing = os.path.join(folder, "6_eco_freed_nets.txt")
    if (code != 0 or "n5 (b5/A, which stopped an earlier try" not in text or "6_eco_routed.odb written" not in text
            or not os.path.isfile(listing) or not open(listing).read().startswith("n5 b5/A")):
        failures.append(f"incr_pin_named: exit {code}, expected n5 routed again for b5/A ({folder}/incr.log)")
    else:
        print("incr_pin_named: the named pin's net routed again")
    for name, kwargs, message in (
            ("incr_pin_unknown", {"pins": ["b9/A"]}, "whose instance is not in the database"),
            ("incr_unguided", {"settings": {"TEST_UNGUIDED": "eco_n"}}, "nets to route have no guides: eco_n"),
            ("incr_missing", {"build": False}, "the round's database"),
            ("incr_near_bad", {"settings": {"ECO_INCR_SLIVER_NEAR": "seven"}}, "must be a count of global-route cells")):
        code, text, folder = incr_case(name, **kwargs)
        if code == 0 or message not in text:
            failures.append(f"{name}: exit {code}, expected a stop with '{message}' ({folder}/incr.log)")
        else:
            print(f"{name}: stopped as expected")
    for name, plan, tries, want, message, pins, *seed in (
            ("incr_driver_retry", "access clean", "3", 0, "routed in try 2", ["b1/A"]),
            ("incr_driver_same_pin", "access access", "3", 1, "stopped on b1/A again", ["b1/A"]),
            ("incr_driver_other", "crash", "3", 1, "without DRT-1231", []),
            ("incr_driver_last_try", "access clean", "1", 1, "no route after 1 tries", ["b1/A"]),
            ("incr_driver_bad_count", "clean", "0", 2, "TRIES must be a positive count", []),
            ("incr_driver_seeded", "clean", "1", 0, "1 pins from", ["b5/A"], ["b5/A"]),
            ("incr_driver_seed_then_new", "access clean", "3", 0, "routed in try 2", ["b5/A", "b1/A"], ["b5/A"]),
            ("incr_driver_seed_garbled", "clean", "1", 2, "not one pin name", [], ["b5/A extra"])):
        code, text, got = incr_driver(name, plan, tries, *seed)
        if code != want or message not in text or got != pins:
            failures.append(f"{name}: exit {code} and pins {got}, expected {want} with '{message}' and {pins}: "
                            f"{text.strip()[-300:]}")
        else:
            print(f"{name}: as expected")


def main():
    failures = []
    incr_cases(failures)
    code, text, folder = case("good")
    good = folder
    routed = os.path.join(folder, "6_eco_routed.odb")
    if code != 0 or "3 wires copied" not in text or "6 nets held" not in text or not os.path.isfile(routed):
        failures.append(f"good: exit {code}, expected three nets routed around six held ({folder}/held.log)")
    else:
        print("good: 3 nets routed around 6 held, wires copied")

    if not failures:
        code, text, folder = session_two(good, "session_two", ["n1", "eco_n"])
        if (code != 0 or "2 nets that the 1 markers of session 1" not in text or "2 wires copied" not in text
                or not os.path.isfile(os.path.join(folder, "6_eco_routed.odb"))):
            failures.append(f"session_two: exit {code}, expected the two marked nets routed again "
                            f"({folder}/held.log)")
        else:
            print("session_two: the two nets of the markers routed again, the others held")
        # a halo over the whole block frees every net with a shape on the marker's layer
        code, text, folder = session_two(good, "session_two_halo", ["n1"], halo=20000)
        match = re.search(r"(\d+) nets that the 1 markers of session 1", text)
        if code != 0 or not match or int(match.group(1)) < 3 or "wires copied" not in text:
            failures.append(f"session_two_halo: exit {code}, expected the nets near the marker routed again "
                            f"({folder}/held.log)")
        else:
            print(f"session_two_halo: {match.group(1)} nets near the marker routed again")
        for name, markers, message in (("session_two_no_markers", None, "needs the last session's markers"),
                                       ("session_two_unknown", ["n1", "n9"], "nets of the markers not in the DEF: n9")):
            code, text, folder = session_two(good, name, markers)
            if code == 0 or message not in text:
                failures.append(f"{name}: exit {code}, expected a stop with '{message}' ({folder}/held.log)")
            else:
                print(f"{name}: stopped as expected")

    if not failures:
        code, text, folder = check(good, "check_good")
        if code != 0 or "session 1, 0 markers" not in text or not os.path.isfile(
                os.path.join(folder, "6_eco_routed.odb")):
            failures.append(f"check_good: exit {code}, expected no marker ({folder}/check.log)")
        else:
            print("check_good: no marker, the result kept")
        code, text, folder = check(good, "check_markers", move="b2")
        if (code == 0 or "session 1, 0 markers" in text or os.path.isfile(os.path.join(folder, "6_eco_routed.odb"))
                or not os.path.isfile(os.path.join(folder, "6_eco_held_1.odb"))
                or not os.path.isfile(os.path.join(folder, "6_eco_held_1.def"))
                or "violation type" not in open(os.path.join(folder, "eco_route_drc_1.rpt")).read()):
            failures.append(f"check_markers: exit {code}, expected markers and the result moved on "
                            f"({folder}/check.log)")
        else:
            print("check_markers: markers found, the result written for session 2")
        code, text, folder = check(good, "check_markers_in_source", move="b2", source_moved=True)
        if code != 0 or " 0 new" not in text or not os.path.isfile(os.path.join(folder, "6_eco_routed.odb")):
            failures.append(f"check_markers_in_source: exit {code}, expected the source's markers left alone "
                            f"({folder}/check.log)")
        else:
            print("check_markers_in_source: the source's own markers are not new")
        code, text, folder = check(good, "check_missing", copy=False)
        if code == 0 or "to check" not in text:
            failures.append(f"check_missing: exit {code}, expected a stop ({folder}/check.log)")
        else:
            print("check_missing: stopped as expected")

    for name, plan, sessions, want, message in (
            ("driver_clean_second", "markers clean", "3", 0, "routed without a marker in session 2"),
            ("driver_check_markers", "checkmarkers clean", "3", 0, "routed without a marker in session 2"),
            ("driver_check_left", "checkmarkers checkmarkers", "2", 1, "markers left after 2 sessions"),
            ("driver_markers_left", "markers markers markers", "2", 1, "markers left after 2 sessions"),
            ("driver_nothing_written", "crash", "3", 1, "session 1 stopped without writing its wires"),
            ("driver_bad_count", "clean", "0", 2, "SESSIONS must be a positive count")):
        code, text = driver(name, plan, sessions)
        if code != want or message not in text:
            failures.append(f"{name}: exit {code}, expected {want} with '{message}': {text.strip()}")
        else:
            print(f"{name}: as expected")

    # A clearance wider than the block frees every held net with a wire on M1 or M2 over the new
    # buffer: their old wires in the round's database give way to the new ones.
    code, text, folder = case("released", clearance=20000)
    match = re.search(r"(\d+) nets with wires on M1 or M2", text)
    if code != 0 or not match or int(match.group(1)) == 0 or "wires copied" not in text:
        failures.append(f"released: exit {code}, expected held nets routed again ({folder}/held.log)")
    else:
        print(f"released: {match.group(1)} held nets routed again with the changed ones")

    # Every net that ran on M2 and above in the source, at any length, routed as a clock net on M6
    # and M7: n3 comes back with wire on M6.
    code, text, folder = case("upper", settings={"ECO_HELD_UPPER_FROM": "M2", "ECO_HELD_UPPER_LENGTH": "0",
                                                  "ECO_HELD_CLOCK_LAYERS": "M6-M7"})
    match = re.search(r"(\d+) signal nets routed on the clock's layers", text)
    if code != 0 or not match or int(match.group(1)) == 0 or not re.search(r"routed n3: .*M6", text):
        failures.append(f"upper: exit {code}, expected n3 lifted to M6 ({folder}/held.log)")
    else:
        print(f"upper: {match.group(1)} nets routed on the clock's layers, n3 on M6")
    code, text, folder = case("upper_bad_layer", settings={"ECO_HELD_UPPER_FROM": "M99"})
    if code == 0 or "not a routing layer" not in text:
        failures.append(f"upper_bad_layer: exit {code}, expected a stop ({folder}/held.log)")
    else:
        print("upper_bad_layer: stopped as expected")

    bad = {
        "held_net_listed": (["eco_n", "n2", "n3", "n1"], "changed net n1 still has its wire"),
        "unknown_net": (["eco_n", "n2", "n3", "n9"], "changed nets not in the DEF: n9"),
    }
    for name, (changed, message) in bad.items():
        code, text, folder = case(name, changed)
        if code == 0 or message not in text:
            failures.append(f"{name}: exit {code}, expected a stop with '{message}' ({folder}/held.log)")
        else:
            print(f"{name}: stopped as expected")
    if failures:
        print("\n".join(failures))
        sys.exit(1)
    print("test_eco_route_held: all cases as expected")


if __name__ == "__main__":
    main()
