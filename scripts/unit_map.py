#!/usr/bin/env python3
"""Units of the cells of a placed or routed ofe DEF, their area, place and power density."""

import argparse
import collections
import math
import re
import sys

# Hottest unit against the keep-out: area centroid within this distance of its south-west corner,
# and at least this share of the area within this distance of its edge
HOT_CORNER_UM = 350.0
HOT_NEAR_UM = 300.0
HOT_NEAR_SHARE = 0.5
# Every hot unit: area-weighted mean distance from the keep-out's edge, and the distance within which
# nine tenths of its area lie. These fail a unit that sits half at the corner and half far away.
HOT_MEAN_UM = 250.0
HOT_PERCENTILE = 0.9
HOT_FAR_UM = 450.0

PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)_")
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"


def read_lef(paths):
    """Size and output pins of every macro."""
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
            elif words[0] == "SIZE" and macro and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro and len(words) == 2:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, outputs


class Placed:
    """Components, keep-out and nets of a DEF. Wiring is skipped."""

    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.blockages = []
        self.nets = []
        self.clock_nets = set()
        section = None
        statement = []
        connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        for line in open(path):
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    self.die = tuple(float(words[i]) / self.units for i in (2, 3, 6, 7))
                elif words[0] in ("COMPONENTS", "NETS", "BLOCKAGES"):
                    section = words[0]
                continue
            stripped = line.strip()
            if stripped.startswith("END ") and stripped.split()[1] == section and not statement:
                section = None
                continue
            if section == "NETS":
                # Connections come first; the wiring that follows is not needed here.
                if stripped.startswith("- "):
                    statement = [stripped]
                elif statement and not statement[0].endswith("#wired"):
                    if stripped.startswith("+ ROUTED") or stripped.startswith("+ FIXED"):
                        statement[0] += " #wired"
                    else:
                        statement.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(statement)
                    name = text.split()[1]
                    pins = [c for c in connection.findall(text.split("+")[0] if " + " in text else text)
                            if not re.fullmatch(r"-?\d+|\*", c[0])]
                    self.nets.append((name, pins))
                    if "USE CLOCK" in text:
                        self.clock_nets.add(name)
                    statement = []
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                words = " ".join(statement).split()
                statement = []
                if section == "COMPONENTS" and words[0] == "-":
                    place = None
                    for key in ("PLACED", "FIXED"):
                        if key in words:
                            index = words.index(key)
                            place = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units,
                                     words[index + 5])
                    self.components[words[1]] = (words[2], place)
                elif section == "BLOCKAGES" and words[1] == "PLACEMENT" and "SOFT" not in words:
                    numbers = [float(w) / self.units for w in words if re.fullmatch(r"-?\d+", w)]
                    self.blockages.append(tuple(numbers[:4]))

    def keepout(self):
        """The placement blockage in the north-east corner of the die."""
        x0, y0, x1, y1 = self.die
        corner = [b for b in self.blockages if abs(b[2] - x1) < 1 and abs(b[3] - y1) < 1]
        return max(corner, key=lambda b: (b[2] - b[0]) * (b[3] - b[1])) if corner else None


def unit_of_name(name):
    name = name.replace("\\", "")
    if name.startswith("spare_"):
        return "spares"
    if "." not in name:
        return None
    head = name.split(".")[0]
    if head.startswith("g_lane["):
        return "lanes"
    return head[2:] if head.startswith("u_") else head


def assign_units(design, outputs):
    """Unit of each logic cell: from its name, else from the cells that its outputs drive."""
    unit = {}
    logic = set()
    for name, (master, place) in design.components.items():
        if PHYSICAL.search(master):
            continue
        logic.add(name)
        named = unit_of_name(name)
        if named:
            unit[name] = named
    loads_of = collections.defaultdict(list)
    drivers_of = collections.defaultdict(list)
    for net, pins in design.nets:
        driver = [inst for inst, pin in pins
                  if inst != "PIN" and pin in outputs.get(design.components.get(inst, ("",))[0], ())]
        loads = [inst for inst, pin in pins if inst in logic and inst not in driver]
        for inst in driver:
            if net in design.clock_nets and inst not in unit:
                unit[inst] = "clock tree"
            loads_of[inst] += loads
            for load in loads:
                drivers_of[load].append(inst)

    # Anonymous cells are settled once every anonymous cell that they drive is settled.
    waiting = {inst: sum(1 for load in loads_of[inst] if load not in unit)
               for inst in logic if inst not in unit}
    ready = collections.deque(inst for inst, count in waiting.items() if count == 0)
    while ready:
        inst = ready.popleft()
        votes = collections.Counter(unit[load] for load in loads_of[inst] if load in unit)
        unit[inst] = votes.most_common(1)[0][0] if votes else None
        for driver in drivers_of[inst]:
            if driver in waiting and unit.get(driver) is None and driver not in ready:
                waiting[driver] -= 1
                if waiting[driver] == 0:
                    ready.append(driver)

    # Cells that drive only ports, or loops of unsettled cells, take their drivers' unit
    for _ in range(8):
        for inst in logic:
            if unit.get(inst) is None:
                votes = collections.Counter(unit[d] for d in drivers_of[inst] if unit.get(d))
                if votes:
                    unit[inst] = votes.most_common(1)[0][0]
    for inst in logic:
        if unit.get(inst) is None:
            unit[inst] = "unassigned"
    return unit


def distance_to_box(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def unit_places(design, sizes, unit):
    """Cell area, area centroid and cell centres of each unit."""
    places = collections.defaultdict(list)
    for inst, name in unit.items():
        master, place = design.components[inst]
        if master == SRAM or place is None:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        places[name].append((place[0] + width / 2, place[1] + height / 2, width * height))
    return places


def keepout_measure(cells, keepout, near):
    """Centroid distance from the keep-out's south-west corner, and the area share within near um of it."""
    area = sum(a for x, y, a in cells)
    cx = sum(x * a for x, y, a in cells) / area
    cy = sum(y * a for x, y, a in cells) / area
    corner = math.hypot(cx - keepout[0], cy - keepout[1])
    close = sum(a for x, y, a in cells if distance_to_box(x, y, keepout) <= near)
    return area, (cx, cy), corner, close / area


def distance_spread(cells, keepout):
    """Area-weighted mean and 90th percentile of the cells' distance from the keep-out."""
    ranked = sorted((distance_to_box(x, y, keepout), a) for x, y, a in cells)
    area = sum(a for d, a in ranked)
    mean = sum(d * a for d, a in ranked) / area
    running = 0.0
    for distance, cell_area in ranked:
        running += cell_area
        if running >= HOT_PERCENTILE * area:
            return mean, distance
    return mean, ranked[-1][0]


def hot_unit_faults(design, sizes, outputs, hot_units):
    """Lines of the keep-out measure of the hot units, each with its verdict. The first unit is the
    hottest and is held by its centroid and near share as well."""
    unit = assign_units(design, outputs)
    places = unit_places(design, sizes, unit)
    keepout = design.keepout()
    verdicts = []
    for index, name in enumerate(hot_units):
        cells = places.get(name, [])
        if not cells or keepout is None:
            verdicts.append((False, f"hot unit {name}: {len(cells)} placed cells, "
                                    f"keep-out {'found' if keepout else 'missing'}"))
            continue
        area, (cx, cy), corner, share = keepout_measure(cells, keepout, HOT_NEAR_UM)
        if index == 0:
            verdicts.append((corner <= HOT_CORNER_UM,
                             f"hot unit {name}: area centroid ({cx:.0f}, {cy:.0f}) um, {corner:.0f} um "
                             f"from the keep-out's south-west corner (at most {HOT_CORNER_UM:.0f})"))
            verdicts.append((share >= HOT_NEAR_SHARE,
                             f"hot unit {name}: {share:.1%} of {area:.0f} um2 within {HOT_NEAR_UM:.0f} um "
                             f"of the keep-out (at least {HOT_NEAR_SHARE:.0%})"))
        mean, far = distance_spread(cells, keepout)
        verdicts.append((mean <= HOT_MEAN_UM and far <= HOT_FAR_UM,
                         f"hot unit {name}: mean distance from the keep-out {mean:.0f} um (at most "
                         f"{HOT_MEAN_UM:.0f}), 90% of its area within {far:.0f} um (at most {HOT_FAR_UM:.0f})"))
    return verdicts


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        column = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[column])
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--power", help="instance power table (instance, cell, ..., total_w)")
    parser.add_argument("--report", help="table to write")
    parser.add_argument("--check", metavar="UNITS", help="hold the comma-separated hot units, hottest first, "
                        "to the keep-out measure; exit 1 if it fails")
    parser.add_argument("--write-units", help="file to write each logic cell's unit into, one per line")
    arguments = parser.parse_args()

    sizes, outputs = read_lef(arguments.lef)
    design = Placed(arguments.placed)
    unit = assign_units(design, outputs)
    if arguments.write_units:
        with open(arguments.write_units, "w") as handle:
            for inst in sorted(unit):
                handle.write(f"{inst} {unit[inst].replace(' ', '_')}\n")
    if arguments.check:
        verdicts = hot_unit_faults(design, sizes, outputs, arguments.check.split(","))
        for passed, text in verdicts:
            print(("PASS " if passed else "FAIL ") + text)
        return 0 if all(passed for passed, text in verdicts) else 1
    places = unit_places(design, sizes, unit)
    keepout = design.keepout()
    power = read_power(arguments.power) if arguments.power else {}
    by_unit = collections.defaultdict(float)
    missing = 0
    for inst, name in unit.items():
        if design.components[inst][0] == SRAM:
            continue
        key = inst.replace("\\", "")
        if power:
            if key in power:
                by_unit[name] += power[key]
            else:
                missing += 1
    lines = ["unit\tcells\tarea_um2\tpower_mw\tdensity_w_cm2\tcentroid_x\tcentroid_y\tcorner_um\tnear_300_share"]
    for name in sorted(places, key=lambda n: -sum(a for x, y, a in places[n])):
        cells = places[name]
        area, (cx, cy), corner, share = keepout_measure(cells, keepout, 300.0)
        milliwatts = by_unit[name] * 1e3 if power else float("nan")
        density = by_unit[name] / (area * 1e-8) if power else float("nan")
        lines.append(f"{name}\t{len(cells)}\t{area:.0f}\t{milliwatts:.3f}\t{density:.2f}\t{cx:.0f}\t{cy:.0f}"
                     f"\t{corner:.0f}\t{share:.3f}")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        open(arguments.report, "w").write(text)
    sys.stdout.write(text)
    if power and missing:
        print(f"{missing} cells of the DEF have no power figure", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
