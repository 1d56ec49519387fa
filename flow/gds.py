#!/usr/bin/env python3
"""GDS of the routed design: the DEF's wires and vias with the cells' own layouts."""

import os
import sys

import klayout.db as db

METAL_LAYERS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"


def main():
    routed_def, gds = sys.argv[1:3]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
    sram_kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros")

    # Layer map and LEF/DEF options of the kit's technology file, with every path given in full
    technology = db.Technology()
    technology.load(os.path.join(platform, "sky130hd.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [
        os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
        os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
        os.path.abspath(os.environ["SRAM_LEF"]),
    ]
    lefdef.macro_layout_files = [
        os.path.join(platform, "gds", "sky130_fd_sc_hd.gds"),
        os.path.join(sram_kit, "gds", f"{SRAM}.gds"),
    ]
    # Every macro takes its layout from the GDS files, the SRAM too, whose LEF names no FOREIGN cell
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(routed_def, options)
    top = layout.top_cell()

    # Cells that found no layout
    used = {layout.cell(index).name for index in top.called_cells()}
    empty = sorted(name for name in used if layout.cell(name).is_empty())
    if empty:
        print("cells without a layout: " + " ".join(empty[:20]))
        return 1

    # Pins of the block's ports are drawn on the pin datatype only; the drawing layer gets a copy,
    # so that the metal checks and an upper level see the wire up to the block's edge.
    copied = 0
    for metal in METAL_LAYERS:
        pins = layout.find_layer(metal, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(metal, DRAWING_DATATYPE)
        shapes = top.shapes(pins)
        top.shapes(drawing).insert(shapes)
        copied += shapes.size()
    print(f"top cell {top.name}, {len(used)} cells used, {copied} pin shapes copied to the drawing datatype")

    layout.write(gds)
    return 0


if __name__ == "__main__":
    sys.exit(main())
