#!/usr/bin/env python3
"""flow/top/scan_hold.py must write the expected delays from good inputs and stop on every bad one.

The inputs are written here: two ports in flat timing at two corners and two modes, and the
round's session at both corners.
"""
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
WORK = os.path.join(ROOT, "build", "scripts", "tests", "scan_hold")
SCRIPT = os.path.join(ROOT, "flow", "top", "scan_hold.py")

FLAT = {
    # scan_in[1]: -20 at slow in func, -25 at fast in shift; scan_in[2] clear everywhere
    ("func", "slow"): "scan_in[1] -20.0 u_b/r1/SI\nscan_in[2] 30.0 u_b/r2/SI\n",
    ("func", "fast"): "scan_in[1] -15.0 u_b/r1/SI\nscan_in[2] 40.0 u_b/r2/SI\n",
    ("shift", "slow"): "scan_in[1] -18.0 u_b/r1/SI\nscan_in[2] 30.0 u_b/r2/SI\n",
    ("shift", "fast"): "scan_in[1] -25.0 u_b/r1/SI\nscan_in[2] 40.0 u_b/r2/SI\n",
}
SESSION = ("SESSION slow scan_in[1] 30.0 u_b/scan_in[0]\nSESSION slow scan_in[2] 50.0 u_b/scan_in[1]\n"
           "SESSION fast scan_in[1] 20.0 u_b/scan_in[0]\nSESSION fast scan_in[2] 60.0 u_b/scan_in[1]\n")
# scan_in[1]: max(30 - (-20), 20 - (-25)) + 10 - 12 = 48
EXPECTED = {"scan_in[1]": -48.0}


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run(case, flat=None, session=SESSION, extra=()):
    folder = os.path.join(WORK, case)
    os.makedirs(folder, exist_ok=True)
    arguments = []
    for (mode, corner), text in (flat or FLAT).items():
        arguments += ["--flat", f"{corner}={write(folder, f'{mode}_{corner}.inputs', text)}"]
    arguments += ["--session", write(folder, "session.log", session), "--repair-margin", "12",
                  "--source", "test inputs", "--out", os.path.join(folder, "scan_hold.sdc"), *extra]
    result = subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True)
    return result, os.path.join(folder, "scan_hold.sdc")


def main():
    failures = 0
    result, out = run("good")
    delays = {}
    if result.returncode == 0:
        for value, port in re.findall(r"-min (-?[0-9.]+) \[get_ports \{(\S+)\}\]", open(out).read()):
            delays[port] = float(value)
    if result.returncode != 0 or delays != EXPECTED:
        print(f"FAIL good inputs: exit {result.returncode}, delays {delays}, expected {EXPECTED}\n{result.stderr}")
        failures += 1
    else:
        print(f"ok   good inputs: {delays}")

    bad = {
        "unparsed flat line": dict(flat={**FLAT, ("func", "slow"): "scan_in[1] minus20 u_b/r1/SI\n"}),
        "empty flat list": dict(flat={**FLAT, ("func", "fast"): ""}),
        "port missing at a corner": dict(flat={key: (text if key[1] == "slow" else "scan_in[2] 40.0 u_b/r2/SI\n")
                                               for key, text in FLAT.items()}),
        "unparsed session line": dict(session=SESSION + "SESSION slow scan_in[3]\n"),
        "session corner unknown": dict(session=SESSION + "SESSION typical scan_in[1] 5.0 u_b/scan_in[0]\n"),
        "no session lines for a corner": dict(session="SESSION slow scan_in[1] 30.0 u_b/scan_in[0]\n"
                                                      "SESSION slow scan_in[2] 50.0 u_b/scan_in[1]\n"),
        "port missing from the session": dict(session="SESSION slow scan_in[1] 30.0 u_b/scan_in[0]\n"
                                                      "SESSION fast scan_in[1] 20.0 u_b/scan_in[0]\n"),
        "no port matches": dict(extra=["--ports", r"test_in\[\d+\]"]),
    }
    for name, settings in bad.items():
        result, _ = run(name.replace(" ", "_"), **settings)
        if result.returncode == 0:
            print(f"FAIL {name}: exit 0")
            failures += 1
        else:
            print(f"ok   {name}: exit {result.returncode}, {result.stderr.strip().splitlines()[-1]}")
    if failures:
        print(f"test_scan_hold.py: FAIL, {failures} cases")
        sys.exit(1)
    print(f"test_scan_hold.py: PASS, good inputs give the expected delay and all {len(bad)} bad inputs fail")


if __name__ == "__main__":
    main()
