#!/usr/bin/env python3
"""Signal pins of a DEF by edge, in order along the edge, as an RST table."""
import re
import sys

text = open(sys.argv[1]).read()
die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
width, height = int(die[3]) / units, int(die[4]) / units
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)[1]

edges = {"west": [], "east": [], "south": [], "north": []}
for block in re.split(r"\n\s*- ", pins)[1:]:
    if "+ SPECIAL" in block.split("\n")[0]:
        continue
    name = block.split()[0].replace("\\", "")
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
    layer = re.search(r"\+ LAYER (\w+)", block)[1]
    x, y = int(place[1]) / units, int(place[2]) / units
    side = min((x, "west"), (width - x, "east"), (y, "south"), (height - y, "north"))[1]
    edges[side].append((y if side in ("west", "east") else x, name, layer))

print(".. list-table::\n   :header-rows: 1\n\n   * - Edge\n     - Layer\n     - Pins, in order from south to north or west to east")
for side, found in edges.items():
    if not found:
        continue
    found.sort()
    layers = sorted({layer for _, _, layer in found})
    names = ", ".join(f"``{name}``" for _, name, _ in found)
    print(f"   * - {side}\n     - {' '.join(layers)}\n     - {names}")
