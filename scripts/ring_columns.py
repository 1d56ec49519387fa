#!/usr/bin/env python3
"""Columns of cuts at the SRAM rings' short via4 arrays, by rule, on a routed DEF.

Where a met5 strap ends up over the end of an SRAM's met4 ring bar, the grid generator draws only the
cuts that fit the overlap, down to a single cut. Each such array of the supply on a ring bar, with fewer
cuts than the bar takes under a whole strap, becomes a column of cuts along the bar: as many as fit on
the bar with the kit's met4 enclosure and as the met5 landing allows at the kit's met5 spacing from the
other net's met5, up to seven. The column keeps touching its own strap. Only the supply's via4 arrays
change; no wire, cell or other net moves. A column that cannot have more cuts than the array leaves the
array as it is, and the report lists it."""

import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from via4_upgrade import VIA_LINE, gap, read_layout, read_rules, ring_bars  # noqa: E402

CUT = 800
CUT_SPACE = 800
PITCH = CUT + CUT_SPACE
MAX_CUTS = 7
# Enclosures of the column, in nm: met4 0.47 um across the 1.74 um bar (the bar's own width) and 0.4 um
# along it; met5 0.4 um on every side, so that the landing is the layer's minimum width of 1.6 um.
MET4_ACROSS, MET4_ALONG, MET5_ENCLOSURE = 470, 400, 400


def fail(message):
    sys.exit(f"ring_columns: {message}")


def via_cuts(layout, via):
    cuts = layout["vias"].get(via, (None,))[0]
    if cuts is None:
        fail(f"via {via} has no definition in the DEF")
    return cuts


def definition(name, cuts):
    return (f"    - {name} + VIARULE M4M5_PR + CUTSIZE {CUT} {CUT}  + LAYERS met4 via4 met5  "
            f"+ CUTSPACING {CUT_SPACE} {CUT_SPACE}  + ENCLOSURE {MET4_ACROSS} {MET4_ALONG} {MET5_ENCLOSURE} "
            f"{MET5_ENCLOSURE}  + ROWCOL {cuts} 1  ;")


def column_name(cuts):
    return f"via5_6_1740_{cuts * CUT + (cuts - 1) * CUT_SPACE + 2 * MET5_ENCLOSURE}_{cuts}_1_800_800"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--sram-lef", required=True, help="the SRAM abstract, for its supply ring")
    parser.add_argument("--out", required=True, help="the changed DEF")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rules = read_rules(args.tech_lef)
    for key, value in ((("via4", "WIDTH"), CUT), (("via4", "SPACING"), CUT_SPACE), (("via4", "BELOW"), MET4_ALONG),
                       (("via4", "ABOVE"), MET5_ENCLOSURE), (("met5", "WIDTH"), CUT + 2 * MET5_ENCLOSURE)):
        if value / 1000 < rules[key] - 1e-9:
            fail(f"the column's {key[0]} {key[1].lower()} {value / 1000} um is under the kit's {rules[key]} um")
    met5_space = round(rules[("met5", "SPACING")] * 1000)
    lines, layout = read_layout(args.layout)
    if layout["dbu"] != 1000:
        fail(f"{args.layout}: {layout['dbu']} units a micron, 1000 expected")
    bars = ring_bars(layout, args.sram_lef)
    if not bars:
        fail(f"{args.layout}: no SRAM ring bar found")

    # The bar's full array: the most cuts of any array on a ring bar
    on_bar = {}
    for point, (net, via, index) in layout["arrays"].items():
        bar = next((box for box in bars.get(net, []) if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]),
                   None)
        if bar is not None:
            on_bar[point] = (net, via, index, bar)
    if not on_bar:
        fail(f"{args.layout}: no via4 array on an SRAM ring bar")
    full = max(via_cuts(layout, via) for _, via, _, _ in on_bar.values())

    other_met5 = {net: [box for (found, layer), boxes in layout["wires"].items() if layer == "met5" and found != net
                        for box in boxes] for net in bars}
    landings = []
    changes = []
    left = []
    for point, (net, via, index, bar) in sorted(on_bar.items()):
        cuts = via_cuts(layout, via)
        if cuts >= full:
            continue
        strap = next((box for box in layout["wires"][(net, "met5")]
                      if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]), None)
        where = f"{net} array at ({point[0] / 1000:.3f}, {point[1] / 1000:.3f}) um, {cuts} cuts"
        if strap is None:
            fail(f"{where}: on no met5 strap of its net")
        # Span of the cuts along the bar: on the bar with its enclosure, and the landing at the met5
        # spacing from the other net's met5 on the column's track
        low, high = bar[1] + MET4_ALONG, bar[3] - MET4_ALONG
        half_x = CUT // 2 + MET5_ENCLOSURE
        track = (point[0] - half_x, point[0] + half_x)
        for box in other_met5[net] + [landing for found, landing in landings if found != net]:
            if box[2] + met5_space <= track[0] or box[0] - met5_space >= track[1]:
                continue
            if box[3] <= point[1]:
                low = max(low, box[3] + met5_space + MET5_ENCLOSURE)
            elif box[1] >= point[1]:
                high = min(high, box[1] - met5_space - MET5_ENCLOSURE)
            else:
                fail(f"{where}: other net's met5 {box} over the array")
        count = min(MAX_CUTS, (high - low + CUT_SPACE) // PITCH)
        if count <= cuts:
            left.append(f"{where}: room for {max(count, 0)} cuts between {low / 1000:.3f} and {high / 1000:.3f} um")
            continue
        # Centred on the strap where the room allows, else moved along the bar into the room
        length = count * PITCH - CUT_SPACE
        bottom = min(max((strap[1] + strap[3] - length) // 2, low), high - length)
        centre = (point[0], bottom + length // 2)
        landing = (point[0] - half_x, bottom - MET5_ENCLOSURE, point[0] + half_x, bottom + length + MET5_ENCLOSURE)
        if not (landing[1] < strap[3] and landing[3] > strap[1]):
            fail(f"{where}: the column's landing {landing} leaves its strap {strap}")
        for box in other_met5[net]:
            if gap(landing, box) < met5_space:
                fail(f"{where}: landing {landing} within {met5_space} nm of the other net's met5 {box}")
        for blockage in layout["blockages"]:
            if min(landing[2], blockage[2]) > max(landing[0], blockage[0]) \
                    and min(landing[3], blockage[3]) > max(landing[1], blockage[1]):
                fail(f"{where}: landing {landing} enters the met5 blockage {blockage}")
        landings.append((net, landing))
        changes.append((point, centre, index, count, cuts, net))

    for net, landing in landings:
        for other, box in landings:
            if other != net and gap(landing, box) < met5_space:
                fail(f"{net} landing {landing} within {met5_space} nm of the {other} landing {box}")

    used = sorted({count for *_, count, _, _ in changes})
    for point, centre, index, count, cuts, net in changes:
        match = VIA_LINE.match(lines[index])
        lines[index] = f"{match[1]}( {centre[0]} {centre[1]} ) {column_name(count)}{match[5] or ''}"
    existing = set(layout["vias"])
    new = [count for count in used if column_name(count) not in existing]
    count_line = layout["vias_line"]
    lines[count_line] = f"VIAS {int(lines[count_line].split()[1]) + len(new)} ;"
    lines[count_line + 1:count_line + 1] = [definition(column_name(count), count) for count in new]
    Path(args.out).write_text("\n".join(lines))

    with open(args.report, "w") as report:
        report.write(f"# Generated by scripts/ring_columns.py from {args.layout}\n")
        report.write(f"SRAM ring via4 arrays: {len(on_bar)}, full array {full} cuts; {len(changes)} made into columns, "
                     f"{len(left)} left as they are\n")
        report.write("net\tx_um\ty_um\tcuts_before\tcuts_after\tcolumn_centre_y_um\n")
        for point, centre, index, count, cuts, net in changes:
            report.write(f"{net}\t{point[0] / 1000:.3f}\t{point[1] / 1000:.3f}\t{cuts}\t{count}\t{centre[1] / 1000:.3f}\n")
        for line in left:
            report.write(f"left: {line}\n")
    print(f"ring columns: {len(changes)} of {len(on_bar)} ring arrays made into columns, {len(left)} left")


if __name__ == "__main__":
    main()
