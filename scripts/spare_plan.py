#!/usr/bin/env python3
"""Centres of the spare cell groups, from a globally placed DEF."""

import argparse
import re
import sys

import numpy

PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap|diode)_")
REGISTER = re.compile(r"__(s?df|s?edf)[a-z]*_[0-9]+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_settings(path):
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        settings[match.group(1)] = match.group(2).strip("{}").strip()
    return settings


def read_def(path):
    cells = []
    macros = []
    blockages = []
    units = 1000
    section = None
    pending = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("BLOCKAGES"):
            section = "blockages"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(pending.replace("\n", " "))
            pending = ""
            if not match:
                continue
            name, master, status, x, y = match.groups()
            point = (int(x) / units, int(y) / units)
            if "sram" in master:
                macros.append((name, point))
            elif not PHYSICAL.search(master):
                cells.append((name, master, point))
        elif section == "blockages" and "PLACEMENT" in line:
            numbers = [int(value) / units for value in re.findall(r"-?\d+", line)]
            if len(numbers) >= 4:
                blockages.append((tuple(numbers[-4:]), "SOFT" in line))
    return units, cells, macros, blockages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--macro-size", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    groups = int(settings["spare_groups"])
    limit = float(settings["spare_distance"])
    clearance = float(settings["spare_clearance"])
    units, cells, macros, blockages = read_def(arguments.placed)
    if len(cells) < groups:
        sys.exit(f"error: {len(cells)} placed cells read from {arguments.placed}")
    # Cells that global placement left over a macro or the keep-out are counted where legalization
    # will put them, at the nearest edge. Cells may stay in the soft-blocked gaps, but groups may not.
    width, height = arguments.macro_size
    hard = [(x, y, x + width, y + height) for _, (x, y) in macros] + [box for box, soft in blockages if not soft]
    every = hard + [box for box, soft in blockages if soft]

    def pushed_out(point, margin, boxes=hard):
        x, y = point
        for x0, y0, x1, y1 in boxes:
            if x0 - margin < x < x1 + margin and y0 - margin < y < y1 + margin:
                moves = [(x0 - margin - x, 0), (x1 + margin - x, 0), (0, y0 - margin - y), (0, y1 + margin - y)]
                dx, dy = min(moves, key=lambda move: abs(move[0]) + abs(move[1]))
                x, y = x + dx, y + dy
        return x, y

    moved = sum(1 for cell in cells if pushed_out(cell[2], 0.0) != cell[2])
    points = numpy.array([pushed_out(cell[2], 0.0) for cell in cells])
    registers = numpy.array([pushed_out(cell[2], 0.0) for cell in cells if REGISTER.search(cell[1])])
    if not len(registers):
        sys.exit("error: no registers found")

    # Farthest-point start over the registers, then Lloyd rounds over all logic cells,
    # so that groups are denser where the logic is
    centres = [registers[numpy.argmin(registers.sum(axis=1))]]
    distance = numpy.abs(registers - centres[0]).sum(axis=1)
    for _ in range(groups - 1):
        far = registers[numpy.argmax(distance)]
        centres.append(far)
        distance = numpy.minimum(distance, numpy.abs(registers - far).sum(axis=1))
    centres = numpy.array(centres, dtype=float)
    for _ in range(40):
        nearest = numpy.abs(points[:, None, :] - centres[None, :, :]).sum(axis=2).argmin(axis=1)
        for group in range(groups):
            members = points[nearest == group]
            if len(members):
                centres[group] = members.mean(axis=0)

    # Groups stay clear of the SRAMs, the keep-out and the blocked gaps, by the clearance
    for group, centre in enumerate(centres):
        centres[group] = pushed_out(centre, clearance, every)

    # Registers left beyond the rule take a group that the others can spare: the one whose
    # registers lie nearest to their second group
    for _ in range(groups):
        spread = numpy.abs(registers[:, None, :] - centres[None, :, :]).sum(axis=2)
        order = numpy.argsort(spread, axis=1)
        reach = spread[numpy.arange(len(registers)), order[:, 0]]
        if reach.max() <= 0.8 * limit:
            break
        second = spread[numpy.arange(len(registers)), order[:, 1]]
        cost = numpy.zeros(groups)
        numpy.maximum.at(cost, order[:, 0], second)
        worst = registers[numpy.argmax(reach)]
        near = registers[(reach > 0.8 * limit) & (numpy.abs(registers - worst).sum(axis=1) < limit / 2)]
        centres[numpy.argmin(cost)] = pushed_out(near.mean(axis=0), clearance, every)

    reach = numpy.abs(registers[:, None, :] - centres[None, :, :]).sum(axis=2).min(axis=1)
    members = numpy.bincount(numpy.abs(points[:, None, :] - centres[None, :, :]).sum(axis=2).argmin(axis=1),
                             minlength=groups)
    with open(arguments.out, "w") as out:
        for group, (x, y) in enumerate(centres):
            out.write(f"{group} {x:.2f} {y:.2f}\n")
    print(f"spare groups {groups} over {len(points)} logic cells and {len(registers)} registers, "
          f"{moved} cells over macros or blockages counted at their nearest edge")
    print(f"logic cells per group {members.min()} to {members.max()}, mean {members.mean():.0f}")
    print(f"register to nearest group (manhattan): mean {reach.mean():.1f} um, "
          f"worst {reach.max():.1f} um, rule {limit:.0f} um")
    if reach.max() > limit:
        print("error: a register lies beyond the distance rule")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
