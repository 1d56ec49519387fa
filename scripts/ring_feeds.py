#!/usr/bin/env python3
"""Ring bars of the south row's SRAMs fed from their second straps, on a routed DEF.

Each met4 bar of an SRAM's supply ring joins every met5 strap of its net that crosses it, so the bar
carries current between the straps as well as the SRAM's own. The best fed strap, at the bar's south
end, drives the most of it into the bar through the end's short column, and the strap at the north end
takes it out through another. The column at each end of a bar is taken away, and the column on the
next strap inward grows along the bar towards that end, up to the given number of cuts, as far as the
met5 spacing to the other net's strap allows. It keeps its far end, because the grid EM check takes
a ring column as fed from its strap, and a column that overhangs its strap at both ends leaves part of
the macro's current unaccounted in that check. The array that joins that strap to the
nearest met4 strap of the grid is taken away too, so that the strap feeds the bar from further off and
the grown column sees less of the drop between grid and ring. No strap, pin or signal wire changes."""

import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ring_columns import CUT_SPACE, MET4_ALONG, MET5_ENCLOSURE, PITCH, column_name, definition  # noqa: E402
from via4_upgrade import VIA_LINE, gap, read_layout, read_rules, ring_bars  # noqa: E402

CUT = 800


def fail(message):
    sys.exit(f"ring_feeds: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--sram-lef", required=True, help="the SRAM abstract, for its supply ring")
    parser.add_argument("--net", required=True, help="supply net of the ring bars")
    parser.add_argument("--cuts", type=int, required=True, help="most cuts of a grown column")
    parser.add_argument("--ends", type=int, default=1, help="columns taken away at each end of a bar")
    parser.add_argument("--grow", type=int, default=None, help="position from each end of the column that grows")
    parser.add_argument("--keep-feeds", action="store_true", help="keep the grid's arrays on the grown columns' straps")
    parser.add_argument("--out", required=True, help="the changed DEF")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rules = read_rules(args.tech_lef)
    met5_space = round(rules[("met5", "SPACING")] * 1000)
    lines, layout = read_layout(args.layout)
    if layout["dbu"] != 1000:
        fail(f"{args.layout}: {layout['dbu']} units a micron, 1000 expected")
    bars = ring_bars(layout, args.sram_lef).get(args.net, [])
    if not bars:
        fail(f"{args.layout}: no ring bar of {args.net}")
    south = min(bar[1] for bar in bars)
    row = sorted(bar for bar in bars if bar[1] == south)
    cuts_of = {name: cuts for name, (cuts, _) in layout["vias"].items()}
    other_met5 = [box for (net, layer), boxes in layout["wires"].items() if layer == "met5" and net != args.net
                  for box in boxes]

    def extent(point):
        cuts = cuts_of[layout["arrays"][point][1]]
        half = (cuts * PITCH - CUT_SPACE) // 2
        return point[1] - half, point[1] + half, cuts

    removed = []
    grown = []
    for bar in row:
        own = sorted((point for point, (net, _, _) in layout["arrays"].items()
                      if net == args.net and bar[0] <= point[0] <= bar[2] and bar[1] <= point[1] <= bar[3]),
                     key=lambda point: point[1])
        if len(own) < 2 * args.ends + 2:
            fail(f"{args.net} ring bar {bar}: {len(own)} via4 arrays, at least {2 * args.ends + 2} expected")
        if args.ends:
            removed += own[:args.ends] + own[-args.ends:]
        grow = args.ends if args.grow is None else args.grow

        # The next column inward grows towards the end, up to the other net's met5 below or above it
        for point, towards in ((own[grow], "south"), (own[-grow - 1], "north")):
            bottom, top, cuts = extent(point)
            half_x = CUT // 2 + MET5_ENCLOSURE
            track = (point[0] - half_x, point[0] + half_x)
            blocking = [box for box in other_met5 if box[0] - met5_space < track[1] and box[2] + met5_space > track[0]]
            if towards == "south":
                below = [box[3] for box in blocking if box[3] <= bottom]
                limit = max([bar[1] + MET4_ALONG] + [edge + met5_space + MET5_ENCLOSURE for edge in below])
                count = min(args.cuts, (top - limit + CUT_SPACE) // PITCH)
                low = top - (count * PITCH - CUT_SPACE)
            else:
                above = [box[1] for box in blocking if box[1] >= top]
                limit = min([bar[3] - MET4_ALONG] + [edge - met5_space - MET5_ENCLOSURE for edge in above])
                count = min(args.cuts, (limit - bottom + CUT_SPACE) // PITCH)
                low = bottom
            where = f"{args.net} column at ({point[0] / 1000:.3f}, {point[1] / 1000:.3f}) um, {cuts} cuts"
            if count <= cuts:
                fail(f"{where}: room for {count} cuts only")
            length = count * PITCH - CUT_SPACE
            landing = (track[0], low - MET5_ENCLOSURE, track[1], low + length + MET5_ENCLOSURE)
            for box in other_met5:
                if gap(landing, box) < met5_space:
                    fail(f"{where}: landing {landing} within {met5_space} nm of the other net's met5 {box}")
            for blockage in layout["blockages"]:
                if min(landing[2], blockage[2]) > max(landing[0], blockage[0]) \
                        and min(landing[3], blockage[3]) > max(landing[1], blockage[1]):
                    fail(f"{where}: landing {landing} enters the met5 blockage {blockage}")
            grown.append((point, (point[0], low + length // 2), count, cuts, towards))

    # Nearest array of the grid on each grown column's strap, off every ring bar
    feeds = []
    if not args.keep_feeds:
        on_bars = [bar for boxes in ring_bars(layout, args.sram_lef).values() for bar in boxes]
        grid = [point for point, (net, _, _) in layout["arrays"].items() if net == args.net
                and not any(bar[0] <= point[0] <= bar[2] and bar[1] <= point[1] <= bar[3] for bar in on_bars)]
        for point, centre, count, cuts, towards in grown:
            same = [other for other in grid if other[1] == point[1]]
            if not same:
                fail(f"no array of the grid on the strap of the column at {point}")
            feed = min(same, key=lambda other: abs(other[0] - point[0]))
            if feed not in feeds:
                feeds.append(feed)
        removed += feeds

    for point, centre, count, cuts, towards in grown:
        index = layout["arrays"][point][2]
        match = VIA_LINE.match(lines[index])
        lines[index] = f"{match[1]}( {centre[0]} {centre[1]} ) {column_name(count)}{match[5] or ''}"
    for point in removed:
        index = layout["arrays"][point][2]
        match = VIA_LINE.match(lines[index])
        if match[5]:
            fail(f"the array at {point} ends its net's wiring")
        lines[index] = None
        if "+ ROUTED" in match[1]:
            following = next(number for number in range(index + 1, len(lines)) if lines[number] is not None)
            lines[following] = lines[following].replace("NEW ", "+ ROUTED ", 1)
    existing = set(layout["vias"])
    new_vias = sorted({count for _, _, count, _, _ in grown if column_name(count) not in existing})
    count_line = layout["vias_line"]
    lines[count_line] = f"VIAS {int(lines[count_line].split()[1]) + len(new_vias)} ;"
    lines[count_line + 1:count_line + 1] = [definition(column_name(count), count) for count in new_vias]
    Path(args.out).write_text("\n".join(line for line in lines if line is not None))

    with open(args.report, "w") as report:
        report.write(f"# Generated by scripts/ring_feeds.py from {args.layout}\n")
        report.write(f"{args.net} ring bars of the south row: {len(row)}; end columns taken away "
                     f"{len(removed) - len(feeds)}, columns grown {len(grown)}, grid arrays taken away {len(feeds)}\n")
        report.write("change\tnet\tx_um\ty_um\tcuts_before\tcuts_after\tcolumn_centre_y_um\n")
        for point in sorted(removed):
            cuts = cuts_of[layout["arrays"][point][1]]
            kind = "grid array removed" if point in feeds else "removed"
            report.write(f"{kind}\t{args.net}\t{point[0] / 1000:.3f}\t{point[1] / 1000:.3f}\t{cuts}\t0\t-\n")
        for point, centre, count, cuts, towards in sorted(grown):
            report.write(f"grown {towards}\t{args.net}\t{point[0] / 1000:.3f}\t{point[1] / 1000:.3f}\t{cuts}\t{count}\t"
                         f"{centre[1] / 1000:.3f}\n")
    print(f"ring feeds: {len(removed) - len(feeds)} end columns taken away, {len(grown)} columns grown, "
          f"{len(feeds)} grid arrays taken away")


if __name__ == "__main__":
    main()
