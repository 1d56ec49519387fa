#!/usr/bin/env python3
"""Case of the grid EM check's SRAM ring rows: a ring whose five-cut array carries the most current
while a single-cut array carries the most a cut. The row must name the single-cut array, and at the
mission's 125 C it must fail (0.60 mA on one via4 cut, over the kit's limit), where a row by the most
current (2.00 mA on five cuts) would pass. Run by make em-grid-cases; exits 1 on a wrong row, and
prints FAIL when the row's margin is below zero, as the check does.

With "column" as the second argument: a three-cut column at 1.20 mA whose strap covers one end alone.
Fed there by both metals, its worst cut takes 0.427 of the current and fails (1.54 mA against 1.46 mA
for three cuts), where the feed of a strap across the middle (0.384) would pass it."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import em_grid  # noqa: E402
import em_limits  # noqa: E402

tech_lef = sys.argv[1]
if len(sys.argv) > 2 and sys.argv[2] == "column":
    resistance = em_grid.read_resistances(tech_lef)
    share = em_grid.ladder_share(3, resistance["met4"], resistance["met5"], resistance["via4"], 0)
    middle = em_grid.ladder_share(3, resistance["met4"], resistance["met5"], resistance["via4"])
    current = 1.20 * share * 3
    limit = em_limits.Limits(tech_lef, em_limits.DESIGN_TJ_C).average("via4", 3)
    print(f"column fed at its end: share {share:.3f} (across the middle {middle:.3f}), {current:.3f} mA "
          f"against {limit:.3f} mA")
    if not share > middle:
        sys.exit("the end feed gives no larger share than the middle")
    if current > limit:
        print("FAIL: SRAM connections margin below zero")
        sys.exit(1)
    sys.exit(0)
arrays = [((0, 0), 2.00, 5, 2.00), ((0, 1000), 0.60, 1, 0.60), ((0, 2000), 0.40, 5, 0.40)]
row = em_grid.ring_connection_row("u_case.sram", arrays, sum(a[3] for a in arrays), 1)
if row["size"] != 1 or abs(row["current"] - 0.60) > 1e-9:
    sys.exit(f"ring row names the {row['size']}-cut array at {row['current']} mA, not the single cut at 0.60 mA")
limits = em_limits.Limits(tech_lef, em_limits.DESIGN_TJ_C)
limit = limits.average(row["layer"], row["size"])
margin = limit / row["current"] - 1
print(f"ring row: {row['size']} cut, {row['current']:.2f} mA against {limit:.3f} mA, margin {margin:+.3f}")
if margin < 0:
    print("FAIL: SRAM connections margin below zero")
    sys.exit(1)
