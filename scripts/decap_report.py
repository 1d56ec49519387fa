#!/usr/bin/env python3
"""Decap of the final layout: capacitance by region and the leakage that it adds."""

import argparse
import collections
import re
import sys

REGIONS = ("lanes", "clock", "sram")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")


def read_settings(path):
    text = open(path).read()
    match = re.search(r"^set decap_cells \{([^}]*)\}", text, re.M)
    target = re.search(r"^set decap_target_pf\s+(\S+)", text, re.M)
    if not match or not target:
        sys.exit(f"error: decap_cells or decap_target_pf missing from {path}")
    words = match.group(1).split()
    return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}, float(target.group(1))


def read_leakage(path, masters):
    """Leakage in nW of each master, from a Liberty file whose unit must be 1nW."""
    text = open(path).read()
    if 'leakage_power_unit : "1nW"' not in text:
        sys.exit(f"error: {path} does not give leakage in nW")
    leakage = {}
    for master in masters:
        match = re.search(r'cell \("' + master + r'"\) \{.*?cell_leakage_power : ([0-9.eE+-]+);', text, re.S)
        if not match:
            sys.exit(f"error: no leakage for {master} in {path}")
        leakage[master] = float(match.group(1))
    return leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    capacitance, target = read_settings(arguments.settings)
    count = collections.Counter()
    fill = collections.Counter()
    stray = []
    components = 0
    inside = False
    for line in open(arguments.placed):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if inside else None
        if not match:
            continue
        components += 1
        name, master = match.groups()
        if master in capacitance:
            region = re.match(r"decap_([a-z]+)_\d+$", name)
            if region and region.group(1) in REGIONS:
                count[(region.group(1), master)] += 1
            else:
                stray.append(name)
        elif "__fill_" in master:
            fill[master] += 1
    if not components:
        sys.exit(f"error: no components read from {arguments.placed}")

    leakage = {corner: read_leakage(f"{arguments.liberty_dir}/sky130_fd_sc_hd__{corner}.lib", capacitance)
               for corner in CORNERS}
    total = sum(n * capacitance[master] for (region, master), n in count.items()) / 1000.0
    lines = [f"Decap of {arguments.placed}",
             "Capacitance at ss, 1.60 V and 100 C from the cells' AC analysis; leakage from the Liberty files",
             "",
             f"{'region':<10}{'cells':>9}{'pF':>10}{'share':>8}"]
    for region in REGIONS:
        cells = sum(n for (name, master), n in count.items() if name == region)
        picofarads = sum(n * capacitance[master] for (name, master), n in count.items() if name == region) / 1000.0
        share = picofarads / total if total else 0.0
        lines.append(f"{'near ' + region:<10}{cells:>9}{picofarads:>10.1f}{share:>8.1%}")
    cells = sum(count.values())
    lines.append(f"{'all':<10}{cells:>9}{total:>10.1f}   (target {target:.0f} pF)")
    lines.append("")
    lines.append("by cell: " + ", ".join(f"{master.split('__')[1]} {sum(n for (r, m), n in count.items() if m == master)}"
                                         for master in capacitance))
    lines.append("fill: " + ", ".join(f"{master.split('__')[1]} {n}" for master, n in sorted(fill.items())))
    lines.append("")
    lines.append("leakage of the decap, uW: " + ", ".join(
        f"{corner} {sum(n * leakage[corner][master] for (r, master), n in count.items()) / 1000.0:.3f}"
        for corner in CORNERS))
    status = 0
    if stray:
        lines.append(f"error: {len(stray)} decap cells without a region in their name, first {stray[0]}")
        status = 1
    if total < target:
        lines.append(f"error: {total:.1f} pF of decap, under the target of {target:.0f} pF")
        status = 1
    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
