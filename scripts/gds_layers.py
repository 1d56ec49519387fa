#!/usr/bin/env python3
"""Layers in which two GDS files of one block differ, and whether their cell placements are the same."""

import argparse
import sys

import klayout.db as db

# sky130 drawing layers by GDS layer and datatype
NAMES = {
    (64, 20): "nwell", (65, 20): "diff", (66, 20): "poly", (66, 44): "licon1", (67, 20): "li1",
    (67, 44): "mcon", (68, 20): "met1", (68, 44): "via", (69, 20): "met2", (69, 44): "via2",
    (70, 20): "met3", (70, 44): "via3", (71, 20): "met4", (71, 44): "via4", (72, 20): "met5",
}


def layer_name(info):
    base = NAMES.get((info.layer, info.datatype))
    if base:
        return base
    for (layer, datatype), name in NAMES.items():
        if layer == info.layer and datatype == 20:
            return f"{name} {info.datatype}"
    return f"{info.layer}/{info.datatype}"


def is_via(cell):
    return cell.name.startswith("VIA_")


def placements(top):
    """Cells placed in the top cell, vias aside, which count with the wiring of their layers."""
    found = []
    for instance in top.each_inst():
        if not is_via(instance.cell):
            found.append((instance.cell.name, str(instance.dcplx_trans)))
    return sorted(found)


def wiring(layout, top, layer):
    """Shapes of the top cell and of its vias on one layer, flat."""
    iterator = db.RecursiveShapeIterator(layout, top, layer)
    iterator.unselect_all_cells()
    iterator.select_cells([cell.cell_index() for cell in layout.each_cell() if is_via(cell) or cell is top])
    return db.Region(iterator)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    tops = [layout.top_cell() for layout in layouts]
    if tops[0].name != tops[1].name:
        sys.exit(f"FAIL: top cells {tops[0].name} and {tops[1].name} differ")

    lines = [f"{arguments.before} against {arguments.after}, top cell {tops[0].name}"]
    same_cells = placements(tops[0]) == placements(tops[1])
    counts = [len(placements(top)) for top in tops]
    lines.append(f"cell placements: {'the same' if same_cells else 'DIFFERENT'} "
                 f"({counts[0]} and {counts[1]} cells, vias aside)")

    infos = {}
    for index, layout in enumerate(layouts):
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            infos.setdefault((info.layer, info.datatype), [None, None])[index] = layer
    changed = []
    lines.append(f"{'layer':12s} {'shapes before':>14s} {'shapes after':>13s} {'xor um2':>10s}")
    for key in sorted(infos):
        regions = []
        counts = []
        for index in (0, 1):
            layer = infos[key][index]
            region = wiring(layouts[index], tops[index], layer) if layer is not None else db.Region()
            regions.append(region)
            counts.append(region.count())
        texts = [tops[index].shapes(infos[key][index]).each() if infos[key][index] is not None else []
                 for index in (0, 1)]
        labels = [sorted(str(shape.text) for shape in shapes if shape.is_text()) for shapes in texts]
        difference = (regions[0] ^ regions[1]).area() * layouts[0].dbu ** 2
        name = layer_name(db.LayerInfo(*key))
        if difference > 0 or labels[0] != labels[1] or counts[0] != counts[1]:
            changed.append(name)
        lines.append(f"{name:12s} {counts[0]:14d} {counts[1]:13d} {difference:10.3f}")
    lines.append(f"layers changed: {' '.join(changed) if changed else 'none'}")
    open(arguments.report, "w").write("\n".join(lines) + "\n")
    print("\n".join([lines[1], lines[-1]]))
    return 0 if same_cells else 1


if __name__ == "__main__":
    sys.exit(main())
