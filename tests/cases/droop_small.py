#!/usr/bin/env python3
"""A 99 x 70 um block with the release grid's rails, straps, vias and pins, a few lane and window
cells, decap, and their power, pin, parasitic and SRAM clock tables, for the droop model's own tests.
A second layout of the same block has its met4 straps run to the north and south edges as pins."""

import argparse
import os

ROW_HEIGHT = 2720
ROWS = 20
FIRST_ROW = 5440
ROW_X = (4600, 94760)
STRAP_PITCH = 27140
STRAP_X = {"VDD": 13570, "VSS": 27140}
TOP_Y = {"VDD": FIRST_ROW + 5 * ROW_HEIGHT, "VSS": FIRST_ROW + 10 * ROW_HEIGHT}
TOP_PITCH = 27200
# The east edge is as far from the rows as the west edge, so every strap is fed at both ends
DIE = (0, 0, 99360, 70000)

VIAS = """VIAS 4 ;
    - via2_3_1600_480_1_5_320_320 + VIARULE M1M2_PR + CUTSIZE 150 150  + LAYERS met1 via met2  + CUTSPACING 170 170  + ENCLOSURE 85 165 55 85  + ROWCOL 1 5  ;
    - via3_4_1600_480_1_4_400_400 + VIARULE M2M3_PR + CUTSIZE 200 200  + LAYERS met2 via2 met3  + CUTSPACING 200 200  + ENCLOSURE 40 85 65 65  + ROWCOL 1 4  ;
    - via4_5_1600_480_1_4_400_400 + VIARULE M3M4_PR + CUTSIZE 200 200  + LAYERS met3 via3 met4  + CUTSPACING 200 200  + ENCLOSURE 90 60 100 65  + ROWCOL 1 4  ;
    - via5_6_1600_1600_1_1_1600_1600 + VIARULE M4M5_PR + CUTSIZE 800 800  + LAYERS met4 via4 met5  + CUTSPACING 800 800  + ENCLOSURE 400 190 310 400  ;
END VIAS
"""

# Cells: name, master, row, site; power in W (internal, switching, leakage); arrival and slew in ns
LANE_CELLS = [(f"g_lane\\[0\\].u_lane.sum_{k}", "sky130_fd_sc_hd__fa_1", 6 + k % 8, 30 + 14 * (k // 8))
              for k in range(32)]
WINDOW_CELLS = [(f"u_window.row_{k}", "sky130_fd_sc_hd__dfxtp_1", 2 + k % 3, 20 + 25 * (k // 3)) for k in range(12)]
DECAP_CELLS = [(f"DECAP_{k}", "sky130_fd_sc_hd__decap_12", 16 + k % 4, 10 + 30 * (k // 4)) for k in range(24)]
# Power in W: internal, switching, leakage, the clock pins' internal share, and internal and switching
# with the lanes and window at one transition a cycle
LANE_POWER = (15e-6, 10e-6, 1e-9, 0.0, 20e-6, 13e-6)
WINDOW_POWER = (10e-6, 5e-6, 1e-9, 4e-6, 12e-6, 7e-6)
NET_CAP_F = 8e-15
COUPLING_PF = 0.003


def rail_net(line):
    return "VSS" if line % 2 == 0 else "VDD"


def write_def(path, cells, met4_pins=False):
    lines = ["# Written by tests/cases/droop_small.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN ofe ;", "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( {DIE[0]} {DIE[1]} ) ( {DIE[2]} {DIE[3]} ) ;"]
    sites = (ROW_X[1] - ROW_X[0]) // 460
    for row in range(ROWS):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} unithd {ROW_X[0]} {FIRST_ROW + row * ROW_HEIGHT} {orient} DO {sites} BY 1 STEP 460 0 ;")
    lines.append(VIAS.rstrip())
    lines.append(f"COMPONENTS {len(cells)} ;")
    for name, master, row, site in cells:
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"    - {name} {master} + PLACED ( {ROW_X[0] + site * 460} {FIRST_ROW + row * ROW_HEIGHT} ) {orient} ;")
    lines.append("END COMPONENTS")

    top_y = {net: [y for y in range(TOP_Y[net], FIRST_ROW + ROWS * ROW_HEIGHT + 1, TOP_PITCH)] for net in TOP_Y}
    lines.append("PINS 2 ;")
    for net in ("VDD", "VSS"):
        use = "POWER" if net == "VDD" else "GROUND"
        place_y = top_y[net][0]
        lines.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}")
        lines.append("      + PORT")
        for y in top_y[net]:
            lines.append(f"        + LAYER met5 ( {ROW_X[0] - 50000} {y - place_y - 800} ) ( {ROW_X[1] - 50000} "
                         f"{y - place_y + 800} )")
        # The met4 straps run to the north and south edges, each drawn as a pin from edge to edge with
        # a stub at either end, as the grid script draws them
        for x in (range(STRAP_X[net], ROW_X[1], STRAP_PITCH) if met4_pins else []):
            for y0, y1 in ((DIE[1], DIE[1] + 300), (DIE[1], DIE[3]), (DIE[3] - 300, DIE[3])):
                lines.append(f"        + LAYER met4 ( {x - 800 - 50000} {y0 - place_y} ) ( {x + 800 - 50000} "
                             f"{y1 - place_y} )")
        lines.append(f"        + FIXED ( 50000 {place_y} ) N ;")
    lines.append("END PINS")

    lines.append("SPECIALNETS 2 ;")
    for net in ("VDD", "VSS"):
        use = "POWER" if net == "VDD" else "GROUND"
        lines.append(f"    - {net} ( PIN {net} ) + USE {use}")
        wires = []
        strap_x = list(range(STRAP_X[net], ROW_X[1], STRAP_PITCH))
        for y in top_y[net]:
            wires.append(f"met5 1600 + SHAPE STRIPE ( {ROW_X[0]} {y} ) ( {ROW_X[1]} {y} )")
        for x in strap_x:
            bottom, top = (DIE[1], DIE[3]) if met4_pins else (FIRST_ROW, FIRST_ROW + ROWS * ROW_HEIGHT)
            wires.append(f"met4 1600 + SHAPE STRIPE ( {x} {bottom} ) ( {x} {top} )")
            for y in top_y[net]:
                wires.append(f"met4 0 + SHAPE STRIPE ( {x} {y} ) via5_6_1600_1600_1_1_1600_1600")
        for line in range(ROWS + 1):
            if rail_net(line) != net:
                continue
            y = FIRST_ROW + line * ROW_HEIGHT
            wires.append(f"met1 480 + SHAPE FOLLOWPIN ( {ROW_X[0]} {y} ) ( {ROW_X[1]} {y} )")
            for x in strap_x:
                wires.append(f"met3 0 + SHAPE STRIPE ( {x} {y} ) via4_5_1600_480_1_4_400_400")
                wires.append(f"met2 0 + SHAPE STRIPE ( {x} {y} ) via3_4_1600_480_1_4_400_400")
                wires.append(f"met1 0 + SHAPE STRIPE ( {x} {y} ) via2_3_1600_480_1_5_320_320")
        lines.append(f"      + ROUTED {wires[0]}")
        lines += [f"      NEW {wire}" for wire in wires[1:]]
        lines[-1] += " ;"
    lines.append("END SPECIALNETS")
    lines += ["NETS 0 ;", "END NETS", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    cells = LANE_CELLS + WINDOW_CELLS + DECAP_CELLS
    write_def(os.path.join(arguments.out, "droop_small.def"), cells)
    write_def(os.path.join(arguments.out, "droop_small_met4_pins.def"), cells, met4_pins=True)

    with open(os.path.join(arguments.out, "droop_small_power.tsv"), "w") as power, \
            open(os.path.join(arguments.out, "droop_small_pins.tsv"), "w") as pins:
        power.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_w\tbound_internal_w\t"
                    "bound_switching_w\n")
        pins.write("instance\tpin\trise_ns\tfall_ns\tslew_ns\tnet\tcapacitance_f\tdensity_per_s\tduty\torigin\t"
                   "bound_density_per_s\n")
        for group, figures, start in ((LANE_CELLS, LANE_POWER, 2.0), (WINDOW_CELLS, WINDOW_POWER, 1.2)):
            for number, (name, master, row, site) in enumerate(group):
                plain = name.replace("\\", "")
                power.write(f"{plain}\t{master}\t{figures[0]}\t{figures[1]}\t{figures[2]}\t{sum(figures[:3])}\t"
                            f"{figures[3]}\t{figures[4]}\t{figures[5]}\n")
                arrival = start + 0.05 * (number % 6)
                pins.write(f"{plain}\tQ\t{arrival:.3f}\t{arrival - 0.02:.3f}\t0.12\tnet_{number}\t{NET_CAP_F}\t4e7\t0.5\t"
                           f"user\t8e7\n")
        for name, master, row, site in DECAP_CELLS:
            power.write(f"{name}\t{master}\t0.0\t0.0\t3e-12\t3e-12\t0.0\t0.0\t0.0\n")
    nets = max(len(LANE_CELLS), len(WINDOW_CELLS))
    with open(os.path.join(arguments.out, "droop_small.spef"), "w") as spef:
        spef.write('*SPEF "ieee 1481-1999"\n*DESIGN "ofe"\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n\n*NAME_MAP\n')
        spef.write("".join(f"*{k + 1} net_{k}\n" for k in range(nets)) + "\n")
        for k in range(nets):
            other = (k + 1) % nets + 1
            ground = NET_CAP_F * 1e12 - COUPLING_PF
            spef.write(f"*D_NET *{k + 1} {NET_CAP_F * 1e12:g}\n*CAP\n1 *{k + 1}:1 {ground:g}\n"
                       f"2 *{k + 1}:1 *{other}:1 {COUPLING_PF:g}\n*END\n\n")
    with open(os.path.join(arguments.out, "droop_small_sram_clocks.tsv"), "w") as clocks:
        clocks.write("instance\tpin\tarrival_ns\n")
    with open(os.path.join(arguments.out, "droop_small_busy.tsv"), "w") as busy:
        busy.write("unit\tmean_toggles\tmax_toggles\tfactor\tcycle\n")
        busy.write("lanes\t100\t120\t1.2\t17\nwindow\t50\t60\t1.2\t17\n")


if __name__ == "__main__":
    main()
