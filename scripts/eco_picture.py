#!/usr/bin/env python3
"""Picture of one area of a routed DEF: cells, other wiring dimmed, and some nets' wiring bright."""

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

import lef_cells

WIDTHS = {"li1": 0.17, "met1": 0.14, "met2": 0.14, "met3": 0.3, "met4": 0.3, "met5": 1.6}
POINT = re.compile(r'\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", required=True, help="file of the nets to show bright, one a line")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--spares", help="file of spare cells to mark, name first on each line")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    bright = {line.strip() for line in open(arguments.nets) if line.strip()}
    marked = set()
    if arguments.spares:
        marked = {line.split()[0] for line in open(arguments.spares) if line.strip() and not line.startswith("#")}
    cells = lef_cells.read_cells(arguments.lef)
    x0, y0, x1, y1 = arguments.area
    area = db.DBox(x0, y0, x1, y1)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(index, 0) for index, name in
              enumerate(["cells", "spares", "wires", "changed"], 1)}

    text = open(arguments.def_file).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    components = text[text.index('\nCOMPONENTS '):text.index('\nEND COMPONENTS')]
    for name, master, x, y, orient in re.findall(
            r'^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', components, re.M):
        if master not in cells or "decap" in master or "fill" in master or "tap" in master:
            continue
        place = (int(x) / units, int(y) / units, orient)
        corners = [lef_cells.placed_point(place, cells[master], px, py)
                   for px, py in ((0, 0), (cells[master].width, cells[master].height))]
        box = db.DBox(*corners[0], *corners[1])
        if not box.overlaps(area):
            continue
        layer = layers["spares"] if name.replace("\\", "") in marked else layers["cells"]
        top.shapes(layer).insert(box)

    nets = text[text.index('\nNETS '):text.index('\nEND NETS')]
    for entry in nets.split(';\n'):
        match = re.search(r'^\s*- (\S+)', entry, re.M)
        if not match or 'ROUTED' not in entry:
            continue
        layer = layers["changed"] if match.group(1) in bright else layers["wires"]
        for path_text in re.split(r'\+ ROUTED|\bNEW\b', entry)[1:]:
            metal = path_text.split()[0]
            width = WIDTHS.get(metal)
            if width is None:
                continue
            path_text = re.sub(r'RECT\s*\([^)]*\)', '', path_text)
            previous = None
            for px, py in POINT.findall(path_text):
                if previous is None:
                    current = (int(px), int(py))
                else:
                    current = (previous[0] if px == '*' else int(px), previous[1] if py == '*' else int(py))
                    segment = db.DPath([db.DPoint(previous[0] / units, previous[1] / units),
                                        db.DPoint(current[0] / units, current[1] / units)], width * 3, width * 1.5,
                                       width * 1.5)
                    if segment.bbox().overlaps(area):
                        top.shapes(layer).insert(segment)
                previous = current

    counts = {name: top.shapes(layer).size() for name, layer in layers.items()}
    print("shapes: " + ", ".join(f"{count} {name}" for name, count in counts.items()))
    # The view reads the picture from a file; a layout handed over in memory showed no shapes
    scratch = arguments.png + ".gds"
    layout.write(scratch)
    view = lay.LayoutView()
    index = view.load_layout(scratch, True)
    view.set_config("background-color", "#000000")
    styles = {"cells": ("#505050", 1), "spares": ("#ffcc00", 0), "wires": ("#3a5f8a", 0), "changed": ("#ff3030", 0)}
    view.add_missing_layers()
    sources = {f"{list(layers).index(name) + 1}/0": style for name, style in styles.items()}
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current().dup()
        color, dither = sources[node.source.split("@")[0]]
        node.fill_color = int(color[1:], 16)
        node.frame_color = int(color[1:], 16)
        node.dither_pattern = dither
        view.set_layer_properties(iterator, node)
        iterator.next()
    view.max_hier()
    view.zoom_box(area)
    height = int(arguments.width * (y1 - y0) / (x1 - x0))
    view.save_image(arguments.png, arguments.width, height)
    os.remove(scratch)
    print(f"wrote {arguments.png}")


if __name__ == "__main__":
    main()
