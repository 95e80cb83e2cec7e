#!/usr/bin/env python3
"""Open the north-east keep-out in the top's abstract below M8.

    keepout_lef.py peu.lef 40

write_abstract_lef obstructs every layer over the whole outline. The chip
places its thermal sensor and process monitor in the keep-out and routes to
them there, so on every layer below M8 the obstruction becomes the outline
less the corner square. M8 and M9 carry the block's power straps across it
and stay obstructed.
"""
import re
import sys

OPEN_ABOVE = {"M8", "M9"}


def main():
    path, size = sys.argv[1], float(sys.argv[2])
    with open(path) as handle:
        lines = handle.read().split("\n")

    outline = None
    for line in lines:
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            outline = (float(match.group(1)), float(match.group(2)))
            break
    if outline is None:
        sys.exit(f"keepout_lef.py: {path} has no SIZE")
    width, height = outline
    full = f"RECT  0 0 {match.group(1)} {match.group(2)} ;"
    south = f"RECT  0 0 {width:g} {height - size:g} ;"
    west = f"RECT  0 {height - size:g} {width - size:g} {height:g} ;"

    # the OBS section: one full-outline rectangle a layer
    start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        sys.exit(f"keepout_lef.py: {path} has no OBS section")
    result = lines[:start + 1]
    layer = None
    opened = []
    index = start + 1
    while lines[index].strip() != "END":
        text = lines[index].strip()
        if text.startswith("LAYER "):
            layer = text.split()[1]
            result.append(lines[index])
        elif text.startswith("RECT"):
            if " ".join(text.split()) != " ".join(full.split()):
                sys.exit(f"keepout_lef.py: layer {layer} is obstructed by '{text}', not by the whole outline")
            indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
            if layer in OPEN_ABOVE:
                result.append(lines[index])
            else:
                result += [indent + south, indent + west]
                opened.append(layer)
        else:
            sys.exit(f"keepout_lef.py: unexpected line in OBS: '{text}'")
        index += 1
    result += lines[index:]
    if not {"M1", "M7"} <= set(opened):
        sys.exit(f"keepout_lef.py: M1 to M7 not all found in OBS of {path}")

    with open(path, "w") as handle:
        handle.write("\n".join(result))
    print(f"keepout_lef.py: {size:g} um keep-out opened on {', '.join(opened)}")


if __name__ == "__main__":
    main()
