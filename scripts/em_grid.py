#!/usr/bin/env python3
"""Electromigration margins of the power grid from the solver's resistor currents."""

import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import em_limits  # noqa: E402

CUT_BETWEEN = {("met1", "met2"): "via", ("met2", "met3"): "via2", ("met3", "met4"): "via3",
               ("met4", "met5"): "via4"}
STACK_CUTS = ("via", "via2", "via3")
EDGES = ("west", "east", "keep-out", "north", "south")
CLASSES = ("met1 rail", "met4 strap", "met5 strap", "other wire", "via arrays via", "via arrays via2",
           "via arrays via3", "via arrays via4", "strap ends", "SRAM connections")
SEARCH_UM = 10.0      # largest node pitch of the solver: a node may sit this far from its via
ARRAY_SEARCH_UM = 4.0  # half the length of the tallest via4 array, for the solver's nodes along it
TOLERANCE = 0.01      # hand-worked figures, relative
DROP_TOLERANCE = 0.03  # hand-worked drops, relative
ABSOLUTE_MA = 1e-6


class InputError(Exception):
    pass


def fail_input(message):
    raise InputError(message)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 24), b""):
            digest.update(chunk)
    return digest.hexdigest()


# Technology: sheet and via resistances
def ladder_share(cuts, bottom_ohms, top_ohms, cut_ohms, leave=None):
    """Largest share of an array's current on one cut, for a column of cuts fed from one end.

    The current enters the bottom metal at the first cut and leaves the top metal at the middle
    cut, the worst feed for a via array that a strap crosses at its middle. With leave given, it
    leaves the top metal at that cut instead (0 for a column whose strap covers only its end)."""
    size = 2 * cuts
    matrix = [[0.0] * size for _ in range(size)]
    load = [0.0] * size

    def join(a, b, ohms):
        matrix[a][a] += 1 / ohms
        matrix[b][b] += 1 / ohms
        matrix[a][b] -= 1 / ohms
        matrix[b][a] -= 1 / ohms

    for index in range(cuts - 1):
        join(index, index + 1, bottom_ohms)
        join(cuts + index, cuts + index + 1, top_ohms)
    for index in range(cuts):
        join(index, cuts + index, cut_ohms)
    load[0] = 1.0
    ground = cuts + (cuts // 2 if leave is None else leave)
    matrix[ground] = [0.0] * size
    matrix[ground][ground] = 1.0
    load[ground] = 0.0
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(matrix[row][column]))
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        load[column], load[pivot] = load[pivot], load[column]
        for row in range(size):
            if row != column and matrix[row][column]:
                factor = matrix[row][column] / matrix[column][column]
                matrix[row] = [value - factor * pivot_value for value, pivot_value in zip(matrix[row], matrix[column])]
                load[row] -= factor * load[column]
    volts = [load[index] / matrix[index][index] for index in range(size)]
    return max((volts[index] - volts[cuts + index]) / cut_ohms for index in range(cuts))


def read_resistances(path):
    resistance = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif layer and words[0] == "END" and words[1:] == [layer]:
                layer = None
            elif layer and words[0] == "RESISTANCE":
                value = words[2] if words[1] == "RPERSQ" else words[1]
                resistance[layer] = float(value)
    return resistance


# Cell and SRAM abstracts: size and supply pin rectangles
def read_macros(paths):
    macros = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split("#")[0].replace(";", " ;").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "pins": defaultdict(list)}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and words[0] == "RECT":
                    numbers = [float(word) for word in words[1:5]]
                    macro["pins"][pin].append((layer, numbers))
    return macros


def place_rect(rect, origin, orient, size):
    """Rectangle of an abstract in the layout, for the DEF orientations."""
    width, height = size
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    placed = []
    for x, y in corners:
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (width - x, height - y)
        elif orient == "FN":
            point = (width - x, y)
        elif orient == "FS":
            point = (x, height - y)
        elif orient == "W":
            point = (height - y, x)
        elif orient == "E":
            point = (y, width - x)
        elif orient == "FW":
            point = (y, x)
        elif orient == "FE":
            point = (height - y, width - x)
        else:
            fail_input(f"orientation {orient} not known")
        placed.append((origin[0] + point[0], origin[1] + point[1]))
    (ax, ay), (bx, by) = placed
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# Layout
def read_def(path, nets):
    """Units, via definitions, components, supply pins and special wiring of the given nets."""
    layout = {"dbu": None, "die": None, "vias": {}, "components": [], "pins": defaultdict(list),
              "wires": defaultdict(list), "placed_vias": defaultdict(list), "connects": defaultdict(set)}
    section = None
    statement = []
    net = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#")[0].strip() if raw.lstrip().startswith("#") else raw.strip()
            if not line:
                continue
            words = line.split()
            if words[0] == "UNITS":
                layout["dbu"] = float(words[3])
                continue
            if words[0] == "DIEAREA" and section is None:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                continue
            if words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += words
            if section != "SPECIALNETS" and statement[-1] != ";":
                continue

            if section == "VIAS":
                read_via(layout, statement, path, number)
            elif section == "COMPONENTS":
                if "PLACED" in statement or "FIXED" in statement:
                    at = statement.index("PLACED") if "PLACED" in statement else statement.index("FIXED")
                    layout["components"].append((statement[1].replace("\\", ""), statement[2],
                                                 int(statement[at + 2]), int(statement[at + 3]),
                                                 statement[at + 5]))
            elif section == "PINS":
                read_pin(layout, statement, nets, path, number)
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1] if words[1] in nets else None
                    for match in re.finditer(r"\(\s*\*\s+(\S+)\s*\)", line):
                        if net:
                            layout["connects"][net].add(match.group(1))
                elif net and words[0] in ("NEW", "+"):
                    if words[0] == "+" and words[1] != "ROUTED":
                        if words[1] == "USE":
                            statement = []
                            continue
                        fail_input(f"{path}:{number}: unparsed special wiring: {line}")
                    element = words[1:] if words[0] == "NEW" else words[2:]
                    read_wire(layout, net, element, path, number)
                elif net and words[0] != ";":
                    fail_input(f"{path}:{number}: unparsed special wiring: {line}")
                if line.endswith(";"):
                    net = None
            statement = []
    if layout["dbu"] is None or layout["die"] is None:
        fail_input(f"{path}: no UNITS or no DIEAREA")
    return layout


def read_via(layout, words, path, number):
    name = words[1]
    keys = {}
    index = 2
    rect_cuts = defaultdict(int)
    while index < len(words) and words[index] != ";":
        if words[index] == "+":
            key = words[index + 1]
            if key == "RECT":
                rect_cuts[words[index + 2]] += 1
                index += 11
                continue
            values = []
            index += 2
            while index < len(words) and words[index] not in ("+", ";"):
                values.append(words[index])
                index += 1
            keys[key] = values
        else:
            fail_input(f"{path}:{number}: unparsed via definition {name}")
    shapes = []
    if "LAYERS" in keys:
        if "ORIGIN" in keys or "OFFSET" in keys or "PATTERN" in keys:
            fail_input(f"{path}:{number}: via {name}: ORIGIN, OFFSET and PATTERN are not read")
        bottom, cut, top = keys["LAYERS"]
        rows, columns = (int(value) for value in keys.get("ROWCOL", ["1", "1"]))
        cuts = rows * columns
        cut_x, cut_y = (int(value) for value in keys["CUTSIZE"])
        space_x, space_y = (int(value) for value in keys["CUTSPACING"])
        enclosure = [int(value) for value in keys["ENCLOSURE"]]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        for layer, (extra_x, extra_y) in ((bottom, enclosure[0:2]), (top, enclosure[2:4])):
            shapes.append((layer, (-half_x - extra_x, -half_y - extra_y, half_x + extra_x, half_y + extra_y)))
    else:
        layers = sorted(rect_cuts)
        cut_layers = [layer for layer in layers if layer.startswith("via") or layer == "mcon"]
        if len(cut_layers) != 1:
            fail_input(f"{path}:{number}: via {name} has no single cut layer")
        cut = cut_layers[0]
        cuts = rect_cuts[cut]
    layout["vias"][name] = {"cut": cut, "cuts": cuts, "shapes": shapes}


def read_pin(layout, words, nets, path, number):
    if words[1] not in nets:
        return
    rects = []
    at = None
    index = 0
    while index < len(words):
        if words[index] == "LAYER":
            layer = words[index + 1]
            values = [int(words[index + k]) for k in (3, 4, 7, 8)]
            rects.append((layer, values))
            index += 10
            continue
        if words[index] in ("FIXED", "PLACED"):
            at = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        index += 1
    if words.count("PORT") > 1 or at is None or at[2] != "N":
        fail_input(f"{path}:{number}: pin {words[1]} must be placed, orientation N")
    for layer, (x0, y0, x1, y1) in rects:
        layout["pins"][words[1]].append((layer, (at[0] + x0, at[1] + y0, at[0] + x1, at[1] + y1)))


def read_wire(layout, net, words, path, number):
    layer = words[0]
    width = int(words[1])
    index = 2
    points = []
    via = None
    while index < len(words):
        word = words[index]
        if word == "+":
            index += 3
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = close + 1
        elif word == ";":
            index += 1
        elif via is None and points:
            via = word
            index += 1
        else:
            fail_input(f"{path}:{number}: unparsed special wiring: {' '.join(words)}")
    if via:
        if via not in layout["vias"]:
            fail_input(f"{path}:{number}: via {via} not defined")
        layout["placed_vias"][net].append((via, points[-1]))
    for start, end in zip(points, points[1:]):
        half = width // 2
        rect = (min(start[0], end[0]) - (half if start[0] == end[0] else 0),
                min(start[1], end[1]) - (half if start[1] == end[1] else 0),
                max(start[0], end[0]) + (half if start[0] == end[0] else 0),
                max(start[1], end[1]) + (half if start[1] == end[1] else 0))
        layout["wires"][net].append((layer, rect, width))
    return points


# Spatial index of rectangles in 50 um buckets
class Buckets:
    def __init__(self, size):
        self.size = size
        self.items = defaultdict(list)

    def add(self, rect, value):
        for bx in range(int(rect[0] // self.size), int(rect[2] // self.size) + 1):
            for by in range(int(rect[1] // self.size), int(rect[3] // self.size) + 1):
                self.items[(bx, by)].append((rect, value))

    def at(self, x, y):
        return [(rect, value) for rect, value in self.items.get((int(x // self.size), int(y // self.size)), [])
                if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]

    def near(self, x, y, reach):
        found = []
        for bx in range(int((x - reach) // self.size), int((x + reach) // self.size) + 1):
            for by in range(int((y - reach) // self.size), int((y + reach) // self.size) + 1):
                found += self.items.get((bx, by), [])
        return found


# Solver output
def read_currents(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().strip()
        if not header.startswith("Node0 Layer,Node0 X location"):
            fail_input(f"{path}: unparsed header: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.strip().split(",")
            try:
                if len(fields) != 7:
                    raise ValueError
                row = (fields[0], float(fields[1]), float(fields[2]), fields[3], float(fields[4]),
                       float(fields[5]), abs(float(fields[6])) * 1e3)
                if not all(math.isfinite(value) for value in row[1:3] + row[4:]):
                    raise ValueError
            except ValueError:
                fail_input(f"{path}:{number}: unparsed line: {line.strip()}")
            rows.append(row)
    if not rows:
        fail_input(f"{path}: no resistors read")
    return rows


def read_sources(path):
    """Strap-end sources of the solve, (x, y) in um."""
    points = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = [field.strip() for field in line.split(",")]
            try:
                if len(fields) != 4:
                    raise ValueError
                x, y, size, volts = (float(field) for field in fields)
            except ValueError:
                fail_input(f"{path}:{number}: unparsed line: {line.strip()}")
            if size != 0:
                fail_input(f"{path}:{number}: source of size {size} um takes more than the strap's end node")
            points.append((x, y))
    if not points:
        fail_input(f"{path}: no sources")
    return points


def read_voltages(path):
    """Worst voltage of each instance's pins on the net: instance -> list of (volts, x, y)."""
    pins = defaultdict(list)
    with open(path) as handle:
        header = handle.readline().strip()
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            fail_input(f"{path}: unparsed header: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.strip().split(",")
            try:
                if len(fields) != 6:
                    raise ValueError
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                fail_input(f"{path}:{number}: unparsed line: {line.strip()}")
            pins[fields[0].replace("\\", "")].append((volts, x, y))
    if not pins:
        fail_input(f"{path}: no instance voltages")
    return pins


def read_log(path, nets):
    """Total power, supply, worst drop and resistor count of each net's solve; any error line fails."""
    text = open(path).read()
    for line in text.splitlines():
        if re.search(r"\[ERROR|^Error", line):
            fail_input(f"{path}: solver reported an error: {line.strip()}")
    figures = {}
    for block in re.findall(r"#+ IR report #+(.*?)#+ EM analysis #+(.*?)#{10,}", text, re.S):
        net = re.search(r"Net\s*:\s*(\S+)", block[0]).group(1)
        power = float(re.search(r"Total power\s*:\s*(\S+)", block[0]).group(1))
        supply = float(re.search(r"Supply voltage\s*:\s*(\S+)", block[0]).group(1))
        worst = float(re.search(r"Worstcase IR drop\s*:\s*(\S+)", block[0]).group(1))
        resistors = int(re.search(r"Number of resistors\s*:\s*(\d+)", block[1]).group(1))
        figures[net] = {"power": power, "supply": supply, "worst_drop": worst, "resistors": resistors}
    for net in nets:
        if net not in figures:
            fail_input(f"{path}: no IR and EM report of net {net}")
    return figures


def read_instances(path):
    watts = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            watts[row["instance"].replace("\\", "")] = (row["master"], float(row["watts"]))
    if not watts:
        fail_input(f"{path}: no instances")
    return watts


def netlist_instances(path):
    names = set()
    pattern = re.compile(r"^\s*(sky130\S+)\s+(\\\S+|\S+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                names.add(match.group(2).lstrip("\\"))
    if not names:
        fail_input(f"{path}: no instances")
    return names


# Rails
def solve_rails(net, layout, macros, instances, sram, volts, resistance, dbu, through):
    """Current along each met1 rail from the cells on it, with every via stack a tap to an ideal met4.

    The solver links each cell to the via stacks of its rail directly, so its own met1 resistors
    carry none of the cells' current (the hand-worked case shows this), and each rail is solved
    here as a chain. Those resistors do carry the current that the grid passes along the rail from
    one stack to the next, which is added to the span between the two stacks in the direction that
    adds, because the solver gives no direction."""
    rails = [(rect, width) for layer, rect, width in layout["wires"][net] if layer == "met1"]
    index = Buckets(50 * dbu)
    loads = defaultdict(list)
    taps = defaultdict(dict)
    for number, (rect, width) in enumerate(rails):
        index.add(rect, number)

    stacks = defaultdict(float)
    for via, point in layout["placed_vias"][net]:
        definition = layout["vias"][via]
        if definition["cut"] in STACK_CUTS:
            stacks[point] += resistance[definition["cut"]] / definition["cuts"]
    for via, point in layout["placed_vias"][net]:
        if layout["vias"][via]["cut"] == "via":
            found = index.at(*point)
            if not found:
                fail_input(f"{net}: via stack at {point} on no met1 rail")
            for rect, number in found:
                taps[number][point[0]] = stacks[point]

    pins = layout["connects"][net]
    unplaced = []
    for name, master, x, y, orient in layout["components"]:
        if name not in instances or master not in macros:
            continue
        amps = instances[name][1] / volts * 1e3
        if amps == 0.0:
            continue
        macro = macros[master]
        rects = [[value * dbu for value in place_rect(values, (x / dbu, y / dbu), orient, macro["size"])]
                 for pin in pins for layer, values in macro["pins"].get(pin, []) if layer == "met1"]
        if not rects and master == sram:
            continue
        placed = []
        for rect in rects:
            centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
            found = index.at(*centre)
            if found:
                placed.append((found[0][1], centre[0]))
        if not placed:
            unplaced.append((name, amps))
            continue
        for number, x_centre in placed:
            loads[number].append((x_centre, amps / len(placed)))

    results = []
    tap_currents = {}
    for number, (rect, width) in enumerate(rails):
        rail_loads = loads.get(number, [])
        rail_taps = sorted(taps[number])
        if not rail_loads:
            continue
        if not rail_taps:
            fail_input(f"{net}: rail at y {rect[1] / dbu:.3f} um carries current but has no via stack")
        nodes = defaultdict(lambda: [0.0, None])
        for x_load, amps in rail_loads:
            nodes[x_load][0] += amps
        for x_tap in rail_taps:
            nodes[x_tap][1] = taps[number][x_tap]
        positions = sorted(nodes)
        count = len(positions)
        sheet = resistance["met1"] / (width / dbu)
        segment = [sheet * (positions[k + 1] - positions[k]) / dbu for k in range(count - 1)]

        # Conductance matrix of the chain, tridiagonal, solved by elimination
        diagonal = [0.0] * count
        upper = [0.0] * count
        for k, ohms in enumerate(segment):
            conductance = 1.0 / ohms
            diagonal[k] += conductance
            diagonal[k + 1] += conductance
            upper[k] = -conductance
        for k, x_node in enumerate(positions):
            if nodes[x_node][1] is not None:
                diagonal[k] += 1.0 / nodes[x_node][1]
        right = [nodes[x_node][0] for x_node in positions]
        for k in range(1, count):
            factor = upper[k - 1] / diagonal[k - 1]
            diagonal[k] -= factor * upper[k - 1]
            right[k] -= factor * right[k - 1]
        voltage = [0.0] * count
        voltage[-1] = right[-1] / diagonal[-1]
        for k in range(count - 2, -1, -1):
            voltage[k] = (right[k] - upper[k] * voltage[k + 1]) / diagonal[k]

        # Worst current between neighbouring taps, and each tap's current
        flows = [(voltage[k] - voltage[k + 1]) / segment[k] for k in range(count - 1)]
        bounds = [positions[0]] + rail_taps + [positions[-1]]
        for low, high in zip(bounds, bounds[1:]):
            span = [abs(flows[k]) for k in range(count - 1) if positions[k] >= low and positions[k + 1] <= high
                    and positions[k + 1] > positions[k]]
            if span:
                y_rail = (rect[1] + rect[3]) // 2
                passing = through.get((y_rail, low, high), 0.0)
                results.append({"class": "met1 rail", "layer": "met1", "current": max(span) + passing,
                                "through": passing,
                                "size": width / dbu, "at": f"x {low / dbu:.2f} to {high / dbu:.2f}, "
                                                          f"y {(rect[1] + rect[3]) / 2 / dbu:.2f}"})
        for k, x_node in enumerate(positions):
            if nodes[x_node][1] is not None:
                tap_currents[(x_node, (rect[1] + rect[3]) // 2)] = voltage[k] / nodes[x_node][1]
    return results, tap_currents, unplaced


def match_ends(net, sources, met5_pins, met4_pins, die, dbu):
    """The supply pin end of each source: met5 straps at their west and east ends, met4 straps at
    their ends on the north or south edge."""
    ends = []
    margin = min(rect[0] for rect in met5_pins) - die[0]
    for x, y in sources:
        point = (round(x * dbu), round(y * dbu))
        strap = next((rect for rect in met5_pins if point[0] in (rect[0], rect[2])
                      and rect[1] <= point[1] <= rect[3]), None)
        if strap is not None:
            side = "west" if point[0] == strap[0] else "east"
            edge = side if side == "west" or die[2] - strap[2] <= margin else "keep-out"
            inward = (point[0] + (1 if side == "west" else -1), point[1])
            ends.append({"layer": "met5", "point": point, "inward": inward, "strap": strap, "side": side,
                         "edge": edge, "xy": (x, y), "width": strap[3] - strap[1],
                         "at": f"{side} end ({x:.2f}, {y:.2f})"})
            continue
        # A strap's end may be drawn by a stub box as well as the strap's own, so take the longest
        strap = next((rect for rect in sorted(met4_pins, key=lambda rect: rect[1] - rect[3])
                      if point[1] in (rect[1], rect[3]) and point[1] in (die[1], die[3])
                      and abs(point[0] * 2 - rect[0] - rect[2]) <= 1), None)
        if strap is None:
            fail_input(f"{net}: source at ({x}, {y}) on no end of a met5 pin or of a met4 pin on the north or "
                       "south edge")
        side = "south" if point[1] == die[1] else "north"
        inward = (point[0], point[1] + (1 if side == "south" else -1))
        ends.append({"layer": "met4", "point": point, "inward": inward, "strap": strap, "side": side, "edge": side,
                     "xy": (x, y), "width": strap[2] - strap[0], "at": f"met4 {side} end ({x:.2f}, {y:.2f})"})
    return ends


def analyse_net(net, rows, sources, layout, macros, instances, sram, limits, volts, resistance, dbu, pin_ends):
    elements = []
    srams = [(name, place_rect((0, 0) + macros[master]["size"], (x / dbu, y / dbu), orient,
                               macros[master]["size"]))
             for name, master, x, y, orient in layout["components"] if master == sram]

    def in_sram(x, y):
        for name, box in srams:
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return name
        return None

    # Wire shapes and vias of the net
    wires = Buckets(50 * dbu)
    for layer, rect, width in layout["wires"][net]:
        wires.add(rect, (layer, width, rect))
    vias = defaultdict(dict)
    via_names = {}
    via_index = defaultdict(lambda: Buckets(50 * dbu))
    for via, point in layout["placed_vias"][net]:
        definition = layout["vias"][via]
        for layer, rect in definition["shapes"]:
            wires.add((point[0] + rect[0], point[1] + rect[1], point[0] + rect[2], point[1] + rect[3]),
                      (layer, None, (point[0] + rect[0], point[1] + rect[1], point[0] + rect[2], point[1] + rect[3])))
        vias[definition["cut"]][point] = definition["cuts"]
        via_names[(definition["cut"], point)] = via
        via_index[definition["cut"]].add((point[0], point[1], point[0], point[1]), point)
    pins = [(layer, rect) for layer, rect in layout["pins"][net] if layer == "met5"]
    if not pins:
        fail_input(f"{net}: no met5 pin in the DEF")
    die = layout["die"]
    met4_pins = [rect for layer, rect in layout["pins"][net] if layer == "met4"]
    for rect in met4_pins:
        if rect[1] != die[1] and rect[3] != die[3]:
            fail_input(f"{net}: met4 pin at x {(rect[0] + rect[2]) / 2 / dbu:.2f} um, y {rect[1] / dbu:.2f} to "
                       f"{rect[3] / dbu:.2f} um reaches neither the north nor the south edge")

    # With pin ends, the solver feeds each end at two nodes one database unit apart, so the end's
    # current is that of every resistor at either node but the one between them.
    ends = match_ends(net, sources, [rect for layer, rect in pins], met4_pins, die, dbu) if pin_ends else None
    end_nodes = {}
    for number, end in enumerate(ends or []):
        end_nodes[(end["layer"], end["point"])] = number
        end_nodes[(end["layer"], end["inward"])] = number
    end_currents = defaultdict(list)
    end_joined = set()

    via_current = defaultdict(float)
    via_lines = defaultdict(int)
    via_largest = defaultdict(float)
    shares = {}
    moved = 0
    met5_at = defaultdict(list)
    through = {}
    sram_arrays = defaultdict(list)
    macro_metal = 0
    solver_rail = 0
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        p0 = (round(x0 * dbu), round(y0 * dbu))
        p1 = (round(x1 * dbu), round(y1 * dbu))
        if end_nodes:
            first = end_nodes.get((layer0, p0))
            second = end_nodes.get((layer1, p1))
            if first is not None and first == second:
                end_joined.add(first)
                continue
            for number in {first, second} - {None}:
                end_currents[number].append(current)
        if layer0 == layer1:
            if layer0 == "met1":
                through[(p0[1], min(p0[0], p1[0]), max(p0[0], p1[0]))] = current
                solver_rail += 1
                continue
            if layer0 == "met5":
                met5_at[p0].append(current)
                met5_at[p1].append(current)
            middle = ((p0[0] + p1[0]) / 2, (p0[1] + p1[1]) / 2)
            horizontal = abs(p1[0] - p0[0]) >= abs(p1[1] - p0[1])
            # A wire of the DEF sets the width; failing that, a via's metal (the pads of a via stack)
            found = [value for rect, value in wires.at(*middle) if value[0] == layer0]
            wire_found = [value for value in found if value[1] is not None]
            if not wire_found and in_sram(middle[0] / dbu, middle[1] / dbu):
                macro_metal += 1
                continue
            if not found:
                fail_input(f"{net}: {layer0} resistor at ({x0}, {y0}) - ({x1}, {y1}) on no wire of the DEF")
            found = wire_found or found
            width = max((rect[3] - rect[1]) if horizontal else (rect[2] - rect[0]) for _, _, rect in found) / dbu
            kind = {"met4": "met4 strap", "met5": "met5 strap"}.get(layer0) if wire_found else "other wire"
            elements.append({"class": kind, "layer": layer0, "current": current, "size": width,
                             "at": f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})"})
            continue

        pair = tuple(sorted((layer0, layer1)))
        cut = CUT_BETWEEN.get(pair)
        if cut is None:
            fail_input(f"{net}: resistor between {layer0} and {layer1} not known")
        lower, upper = (p0, p1) if (layer0, layer1) == pair else (p1, p0)
        point = lower if lower in vias[cut] else upper if upper in vias[cut] else None
        if point is None:
            # The solver splits a tall array into several resistors along it. A via4 resistor off the
            # array's centre belongs to the array even over an SRAM ring, so the array is looked for
            # first there. Elsewhere over an SRAM, a resistor is the macro's own metal.
            nearby = []
            if cut == "via4":
                nearby = [value for rect, value in via_index[cut].near(lower[0], lower[1], ARRAY_SEARCH_UM * dbu)
                          if vias[cut][value] > 1]
            if not nearby and in_sram(lower[0] / dbu, lower[1] / dbu):
                macro_metal += 1
                continue
            if not nearby:
                nearby = [value for rect, value in via_index[cut].near(lower[0], lower[1], SEARCH_UM * dbu)]
            if not nearby:
                fail_input(f"{net}: {cut} resistor at ({x0}, {y0}) near no via of the DEF")
            point = min(nearby, key=lambda value: math.dist(value, lower))
            moved += 1
        via_current[(cut, point)] += current
        via_lines[(cut, point)] += 1
        via_largest[(cut, point)] = max(via_largest[(cut, point)], abs(current))

    # Via arrays; those on an SRAM's ring are its supply connection
    # The solver lumps an array's cuts into resistors at its own node pitch, so its split inside an
    # array is not the cuts'. A column of cuts is judged at its most loaded cut instead, as if fed
    # from one end: its current times the ladder's largest share times its cut count.
    # A ring array is taken as fed by both metals at the cut nearest its strap's centre, with the
    # cut count from there to the nearer end of the column: the middle where a strap crosses the
    # column, the end for a column along the ring bar that its strap covers at one end alone.
    pitch_squares = 1.0
    met5_straps = [rect for layer, rect, width in layout["wires"][net] if layer == "met5"]

    def leave_cut(point, cuts):
        rect = next(rect for layer, rect in layout["vias"][via_names[("via4", point)]]["shapes"] if layer == "met5")
        box = (point[0] + rect[0], point[1] + rect[1], point[0] + rect[2], point[1] + rect[3])
        tall = box[3] - box[1] >= box[2] - box[0]
        low, high = (box[1], box[3]) if tall else (box[0], box[2])
        centres = [((s[1] + s[3]) / 2 if tall else (s[0] + s[2]) / 2) for s in met5_straps
                   if min(box[2], s[2]) > max(box[0], s[0]) and min(box[3], s[3]) > max(box[1], s[1])]
        if not centres:
            fail_input(f"{net}: via4 array at ({point[0] / dbu:.2f}, {point[1] / dbu:.2f}) meets no met5 strap")
        centre = min(max(centres[0], low), high)
        if abs(centre - (low + high) / 2) < (high - low) / cuts:
            return None
        index = min(cuts - 1, int((centre - low) / (high - low) * cuts))
        return min(index, cuts - 1 - index)

    for (cut, point), total in via_current.items():
        cuts = vias[cut][point]
        owner = in_sram(point[0] / dbu, point[1] / dbu) if cut == "via4" else None
        leave = leave_cut(point, cuts) if owner and cuts > 1 else None
        share = shares.setdefault((cuts, leave), ladder_share(cuts, resistance["met4"] * pitch_squares,
                                                              resistance["met5"] * pitch_squares, resistance["via4"],
                                                              leave)) \
            if cut == "via4" and cuts > 1 else 1.0 / cuts
        current = total * share * cuts
        if owner:
            sram_arrays[owner].append((point, current, cuts, total))
            continue
        elements.append({"class": f"via arrays {cut}", "layer": cut, "current": current, "size": cuts,
                         "point": point, "at": f"({point[0] / dbu:.2f}, {point[1] / dbu:.2f})"})
    unsolved = sum(len(points) for points in vias.values()) - len(via_current)

    # SRAM connections: the solver spreads the macro's current over its pin shapes, the met3 bars
    # and the met4 bars of its ring, so the met3 bars' share reaches the via4 arrays at the ring's
    # corners. Each array is judged at the solver's current, and the even share of the ring's
    # arrays is listed beside it.
    for point in vias["via4"]:
        if in_sram(point[0] / dbu, point[1] / dbu) and ("via4", point) not in via_current:
            fail_input(f"{net}: SRAM ring via4 array at ({point[0] / dbu:.2f}, {point[1] / dbu:.2f}) has no "
                       "resistor of the solve")
    sram_rows = []
    for name, box in srams:
        arrays = sram_arrays.get(name, [])
        if not arrays:
            fail_input(f"{net}: SRAM {name} has no supply via array")
        total = sum(array[3] for array in arrays)
        cuts = min(array[2] for array in arrays)
        if name not in instances:
            fail_input(f"{net}: SRAM {name} has no power")
        drawn = instances[name][1] / volts * 1e3
        # The solver gives no direction, and the ring also carries current between met5 straps, so
        # the arrays may carry more than the macro draws but never less.
        if total < 0.95 * drawn:
            fail_input(f"{net}: the ring arrays of {name} carry {total:.3f} mA of its {drawn:.3f} mA")
        sram_rows.append(ring_connection_row(name, arrays, total, cuts))

    # Strap ends
    # Each source takes the single node at a strap's end, so its current is that of the met5
    # pieces that meet there (one, unless a via lands on the end). With pin ends, an end's current
    # is what its two nodes pass on.
    end_rows = []
    fed = defaultdict(list)
    if ends is None:
        margin = min(rect[0] for layer, rect in pins) - die[0]
        for x, y in sources:
            point = (round(x * dbu), round(y * dbu))
            strap = next((rect for layer, rect in pins if point[0] in (rect[0], rect[2])
                          and rect[1] <= point[1] <= rect[3]), None)
            if strap is None:
                fail_input(f"{net}: source at ({x}, {y}) on no end of a met5 pin")
            if point not in met5_at:
                fail_input(f"{net}: source at ({x}, {y}) on no node of the solve")
            side = "west" if point[0] == strap[0] else "east"
            edge = side if side == "west" or die[2] - strap[2] <= margin else "keep-out"
            fed[strap].append(side)
            end_rows.append({"class": "strap ends", "layer": "met5", "current": sum(met5_at[point]),
                             "size": (strap[3] - strap[1]) / dbu, "xy": (x, y), "strap": strap,
                             "pieces": len(met5_at[point]), "at": f"{side} end ({x:.2f}, {y:.2f})",
                             "edge": edge})
    else:
        for number, end in enumerate(ends):
            x, y = end["xy"]
            currents = end_currents[number]
            if number not in end_joined or not currents:
                fail_input(f"{net}: the solve has no node pair at the {end['at']}, so it was not fed at the pin ends")
            fed[end["strap"]].append(end["side"])
            end_rows.append({"class": "strap ends", "layer": end["layer"], "current": sum(currents),
                             "size": end["width"] / dbu, "xy": (x, y), "strap": end["strap"],
                             "pieces": len(currents), "at": end["at"], "edge": end["edge"]})
    for layer, rect in pins:
        if "west" not in fed[rect]:
            fail_input(f"{net}: strap at y {(rect[1] + rect[3]) / 2 / dbu:.2f} um has no source at its west end")
    fed_met4 = defaultdict(list)
    for row in end_rows:
        if row["layer"] == "met4":
            fed_met4[(row["strap"][0] + row["strap"][2]) // 2].extend(fed[row["strap"]])
    for rect in met4_pins:
        for side, y in (("south", die[1]), ("north", die[3])):
            if y in (rect[1], rect[3]) and side not in fed_met4[(rect[0] + rect[2]) // 2]:
                fail_input(f"{net}: met4 pin at x {(rect[0] + rect[2]) / 2 / dbu:.2f} um has no source at its "
                           f"{side} end")
    for row in end_rows:
        sides = fed[row["strap"]]
        if row["layer"] == "met4":
            row["feed"] = "both ends" if len(sides) == 2 else f"{sides[0]} only"
        else:
            row["feed"] = "both ends" if len(sides) == 2 else "west only"

    rails, tap_currents, unplaced = solve_rails(net, layout, macros, instances, sram, volts, resistance, dbu,
                                                through)
    elements += rails

    # The solver and the rail solve share a stack's current differently, so a stack is held to the larger.
    for element in elements:
        if element["class"] in (f"via arrays {cut}" for cut in STACK_CUTS):
            element["current"] = max(element["current"], tap_currents.get(element["point"], 0.0))

    # Rail taps against the solver's via stacks
    differences = []
    for key, current in tap_currents.items():
        solver = via_current.get(("via", key))
        if solver is not None and max(solver, current) > 1e-4:
            differences.append(abs(current - solver) / max(solver, current))

    for element in elements + end_rows + sram_rows:
        element["limit"] = limits.average(element["layer"], element["size"])
        element["margin"] = element["limit"] / element["current"] - 1 if element["current"] > 0 else math.inf
    notes = {"solver_rail": solver_rail, "macro_metal": macro_metal, "moved": moved, "unsolved": unsolved,
             "multiple": sum(1 for count in via_lines.values() if count > 1), "unplaced": unplaced,
             "via4_total": sum(current for (cut, point), current in via_current.items() if cut == "via4"),
             "tap_difference": sorted(differences), "taps": len(differences),
             "end_total": sum(row["current"] for row in end_rows),
             "met4_end_total": sum(row["current"] for row in end_rows if row["layer"] == "met4"),
             "shared_ends": sum(1 for row in end_rows if row["pieces"] > 1),
             "through_spans": sum(1 for rail in rails if rail["through"] > 1e-6),
             "through_worst": max([rail["through"] for rail in rails] + [0.0])}
    return elements, end_rows, sram_rows, notes


def ring_connection_row(name, arrays, total, cuts):
    """An SRAM ring's row: the array with the most current a cut, since the limit of an array is its cut
    count times a cut's. arrays holds (point, current, cuts, solver's current) of each array."""
    worst = max(arrays, key=lambda array: array[1] / array[2])
    return {"class": "SRAM connections", "layer": "via4", "current": worst[1],
            "size": worst[2], "at": name, "arrays": len(arrays), "total": total,
            "even_share": total / len(arrays), "even_cuts": cuts, "solver_at": worst[0]}


def margin_at(element, tj, layers):
    kit = layers[element["layer"]]["average"] * element["size"] * em_limits.average_factor(tj)
    return kit / element["current"] - 1 if element["current"] > 0 else math.inf


def zero_margin_tj(element, layers):
    if element["current"] <= 0:
        return None
    low, high = -40.0, 300.0
    if margin_at(element, high, layers) >= 0:
        return math.inf
    if margin_at(element, low, layers) < 0:
        return -math.inf
    for _ in range(60):
        middle = (low + high) / 2
        if margin_at(element, middle, layers) >= 0:
            low = middle
        else:
            high = middle
    return low


def format_tj(zero):
    if zero is None:
        return "none"
    if zero == math.inf:
        return ">300 C"
    if zero == -math.inf:
        return "<-40 C"
    return f"{zero:.1f} C"


def format_margin(margin):
    return f"{margin:+.3f}" if margin < 1000 else ">999"


def format_size(element):
    if element["layer"].startswith("via"):
        return f"{element['size']} cut" + ("s" if element["size"] != 1 else "")
    return f"{element['size']:.2f} um"


def table(rows, columns):
    widths = [max([len(str(column))] + [len(str(row[k])) for row in rows]) for k, column in enumerate(columns)]
    lines = ["  ".join(str(column).ljust(widths[k]) for k, column in enumerate(columns))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(value).ljust(widths[k]) for k, value in enumerate(row)))
    return lines


def check_expected(path, results, drops):
    """Hand-worked figures: every element of the kind inside the box must carry the stated current."""
    failures = []
    checked = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 10:
                fail_input(f"{path}:{number}: unparsed line: {line.strip()}")
            net, kind, layer = fields[0], fields[1], fields[2]
            try:
                box = [float(value) for value in fields[3:7]]
                value = float(fields[7])
                margin = math.nan if fields[8] == "-" else float(fields[8])
                count = int(fields[9])
            except ValueError:
                fail_input(f"{path}:{number}: unparsed line: {line.strip()}")

            # Worst static drop of a net, or of VDD minus VSS, in mV at its place
            if kind == "drop":
                drop = drops.get(net)
                if drop is None:
                    fail_input(f"{path}:{number}: no drop of {net}")
                checked += 1
                x, y = drop["xy"]
                if not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
                    failures.append(f"line {number}: worst drop of {net} at ({x:.2f}, {y:.2f}), outside the box")
                if abs(drop["mv"] - value) > DROP_TOLERANCE * value:
                    failures.append(f"line {number}: worst drop of {net} {drop['mv']:.4f} mV, hand {value:.4f} mV")
                continue

            elements, ends, srams, notes = results[net]
            pool = {"wire": elements, "via": elements, "rail": elements, "end": ends, "sram": srams}.get(kind)
            if pool is None:
                fail_input(f"{path}:{number}: unparsed line: {line.strip()}")
            found = [element for element in pool if element["layer"] == layer and inside(element, box, kind)]
            if len(found) != count and not (count < 0 and found):
                failures.append(f"line {number}: {count} {kind} elements expected in the box, {len(found)} found")
                continue
            for element in found:
                checked += 1
                if abs(element["current"] - value) > TOLERANCE * value + ABSOLUTE_MA:
                    failures.append(f"line {number}: {kind} at {element['at']}: {element['current']:.6f} mA, "
                                    f"hand {value:.6f} mA")
                if math.isfinite(margin) and abs(element["margin"] - margin) > TOLERANCE * max(1.0, abs(margin)):
                    failures.append(f"line {number}: {kind} at {element['at']}: margin {element['margin']:.4f}, "
                                    f"hand {margin:.4f}")
    return checked, failures


def inside(element, box, kind):
    if kind == "sram":
        return True
    if "xy" in element:
        points = [element["xy"]]
    else:
        numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", element["at"])]
        if kind == "rail":
            x0, x1, y = numbers
            points = [((x0 + x1) / 2, y)]
        elif kind == "via":
            points = [tuple(numbers)]
        else:
            points = [((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)]
    return all(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in points)


def static_drops(voltages, solver, nets, skip=()):
    """Worst drop of each net over the instances' pins, and of VDD minus VSS at one instance."""
    voltages = {net: {name: pins for name, pins in table.items() if name not in skip}
                for net, table in voltages.items()}
    drops = {}
    per_instance = defaultdict(float)
    where = {}
    for net in nets:
        supply = solver[net]["supply"]
        worst = None
        for name, pins in voltages[net].items():
            volts, x, y = max(pins, key=lambda pin: abs(supply - pin[0]))
            drop = abs(supply - volts) * 1e3
            per_instance[name] += drop
            if supply > 0:
                where[name] = (x, y)
            if worst is None or drop > worst["mv"]:
                worst = {"mv": drop, "xy": (x, y), "instance": name}
        drops[net] = worst
    if len(nets) == 2:
        common = set(voltages[nets[0]]) & set(voltages[nets[1]])
        if not common:
            fail_input("no instance has voltages on both supply nets")
        name = max(common, key=lambda item: per_instance[item])
        point = where.get(name) or voltages[nets[0]][name][0][1:]
        drops["-".join(nets)] = {"mv": per_instance[name], "xy": point, "instance": name}
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", help="the layout's netlist, whose every instance must have a power")
    parser.add_argument("--signoff", help="sign-off's report.json, which must list the DEF among its inputs")
    parser.add_argument("--signed-layout", help="the signed-off DEF that --def differs from in supply vias alone, "
                        "whose activity and parasitics it takes")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF: limits and resistances")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM abstracts")
    parser.add_argument("--sram", required=True, help="SRAM master")
    parser.add_argument("--srams", type=int, required=True, help="SRAM instances expected")
    parser.add_argument("--instances", required=True, help="instance power table of the solve")
    parser.add_argument("--log", required=True, help="the solver's log")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--current", action="append", required=True, help="NET=solver's resistor currents")
    parser.add_argument("--sources", action="append", required=True, help="NET=strap-end sources of the solve")
    parser.add_argument("--voltages", action="append", required=True, help="NET=solver's instance pin voltages")
    parser.add_argument("--end-ohms", type=float, required=True, help="resistance in series with each source")
    parser.add_argument("--drop-table", help="TSV of the worst static drops to write")
    parser.add_argument("--pin-table", help="TSV of the current of every supply pin end to write")
    parser.add_argument("--expect", help="hand-worked figures to compare with")
    parser.add_argument("--run", required=True, help="what made the inputs, for the report")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    paths = [arguments.layout, arguments.tech_lef, arguments.instances, arguments.log] + arguments.lef
    paths += [item.split("=", 1)[-1] for item in arguments.current + arguments.sources + arguments.voltages]
    paths += [path for path in (arguments.netlist, arguments.signoff, arguments.expect) if path]
    for path in paths:
        if not os.path.isfile(path):
            fail_input(f"missing input {path}")
    nets = [item.split("=", 1)[0] for item in arguments.current]
    sources = dict(item.split("=", 1) for item in arguments.sources)
    voltage_files = dict(item.split("=", 1) for item in arguments.voltages)
    for net in nets:
        if net not in sources or net not in voltage_files:
            fail_input(f"{net}: sources and voltages of the solve must be given")

    layout_hash = sha256(arguments.layout)
    if arguments.signoff:
        signed = arguments.signed_layout or arguments.layout
        summary = json.load(open(arguments.signoff))
        if sha256(signed) not in summary.get("inputs", {}).values():
            fail_input(f"{arguments.signoff} does not list {signed} among its inputs: its activity "
                       "and parasitics are of another layout")

    limits = em_limits.Limits(arguments.tech_lef, em_limits.DESIGN_TJ_C)
    resistance = read_resistances(arguments.tech_lef)
    for layer in ("met1",) + STACK_CUTS:
        if not resistance.get(layer):
            fail_input(f"{arguments.tech_lef} gives no resistance of {layer}")
    macros = read_macros(arguments.lef)
    if arguments.sram not in macros:
        fail_input(f"no abstract of {arguments.sram}")
    layout = read_def(arguments.layout, set(nets))
    dbu = layout["dbu"]
    instances = read_instances(arguments.instances)
    solver = read_log(arguments.log, nets)
    srams = [name for name, master, *rest in layout["components"] if master == arguments.sram]
    if len(srams) != arguments.srams:
        fail_input(f"{len(srams)} SRAM instances in the DEF, {arguments.srams} expected")
    missing = [name for name, master, *rest in layout["components"] if name not in instances]
    if arguments.netlist:
        missing += sorted(netlist_instances(arguments.netlist) - set(instances))
    if missing:
        fail_input(f"{len(missing)} instances without power, first {missing[0]}")

    total_ma = sum(watts for master, watts in instances.values()) / arguments.volts * 1e3
    # A layout with met4 pins is solved with its block pins cut to their ends (flow/em_grid.tcl).
    pin_ends = any(layer == "met4" for net in nets for layer, rect in layout["pins"][net])
    results = {}
    for item in arguments.current:
        net, path = item.split("=", 1)
        rows = read_currents(path)
        if len(rows) != solver[net]["resistors"]:
            fail_input(f"{path}: {len(rows)} resistors, the solver's log gives {solver[net]['resistors']}")
        results[net] = analyse_net(net, rows, read_sources(sources[net]), layout, macros, instances, arguments.sram,
                                   limits, arguments.volts, resistance, dbu, pin_ends)
        notes = results[net][3]
        if notes["unplaced"]:
            name, amps = notes["unplaced"][0]
            fail_input(f"{net}: {len(notes['unplaced'])} cells with current sit on no rail, first {name}")
        # Current fed at met4 ends can reach the rails without a via4 array, but met5 reaches nothing else.
        if notes["via4_total"] < 0.99 * (total_ma - notes["met4_end_total"]):
            fail_input(f"{net}: {notes['via4_total']:.3f} mA through the via4 arrays, {total_ma:.3f} mA drawn"
                       + (f", {notes['met4_end_total']:.3f} mA of it fed at met4 ends" if notes["met4_end_total"]
                          else "") + ": current is missing")
        if abs(notes["end_total"] - total_ma) > 0.01 * total_ma:
            fail_input(f"{net}: {notes['end_total']:.3f} mA through the strap ends, {total_ma:.3f} mA drawn")
    voltages = {net: read_voltages(voltage_files[net]) for net in nets}
    drops = static_drops(voltages, solver, nets)
    cell_drops = static_drops(voltages, solver, nets, set(srams))

    # Report
    layers = limits.layers
    lines = [f"Electromigration of the power grid: {arguments.run}",
             f"Layout {arguments.layout}, sha256 {layout_hash}",
             f"Average currents of the static solve at {arguments.volts:.2f} V, {total_ma:.3f} mA per net "
             f"from {len(instances)} instances ({arguments.instances}).",
             f"Limits: the kit's average limits scaled to the mission, pass at Tj {em_limits.DESIGN_TJ_C:.0f} C. "
             "Margin is limit / current - 1.",
             f"Sources: one at each end of a met5 strap that the SoC reaches (west edge, and east edge where the "
             f"strap gets there), each through {arguments.end_ohms:g} ohm. A strap end is held to the strap's width."
             if not pin_ends else
             f"Sources: one at each end of a met5 strap that the SoC reaches (west edge, and east edge where the "
             f"strap gets there) and at each end of a met4 strap on the north or south edge, each through "
             f"{arguments.end_ohms:g} ohm, the solver feeding the block pins cut down to those ends. A strap end is "
             "held to the strap's width.",
             "Rails: solved here along each met1 rail, each via stack a tap to an ideal met4, plus the current "
             "that the solver passes along the rail between two stacks, taken in the direction that adds. Via "
             "stacks take the larger of the solver's current and the rail solve's.",
             "SRAM rings: the solver spreads each SRAM's current over its pin shapes (met3 and met4 bars of the "
             "ring), and each via4 array of the ring is judged at the solver's current against its cuts' limit; a "
             "ring's row gives the array with the most current a cut, with the even share of the ring's arrays "
             "listed beside. A ring array is taken as fed at the cut nearest its strap's centre, so a column "
             "that its strap covers at one end is fed at that end. A ring array without a resistor of the solve "
             "is refused. Every "
             "figure with SRAM current is an estimate: it rests on the specification's 10 mW and a typical-only "
             "view.",
             "Not checked: rms and peak currents (the solve is static), the SRAM's own ring metal. The static "
             "drop is reported at this corner and not judged.",
             ""]

    everything = [(net, element) for net in nets for element in sum(results[net][:3], [])]
    worst_by_class = {}
    for net, element in everything:
        known = worst_by_class.get(element["class"])
        if known is None or element["margin"] < known[1]["margin"]:
            worst_by_class[element["class"]] = (net, element)

    lines.append("Worst margin per class")
    summary_rows = []
    for kind in CLASSES:
        if kind not in worst_by_class:
            summary_rows.append([kind, "none"] + [""] * (len(em_limits.TABLE_TJ_C) + 3))
            continue
        net, element = worst_by_class[kind]
        margins = [margin_at(element, tj, layers) for tj in em_limits.TABLE_TJ_C]
        summary_rows.append([kind, net, element["at"], f"{element['current']:.4f}"]
                            + [format_margin(margin) for margin in margins]
                            + [format_tj(zero_margin_tj(element, layers))])
    lines += table(summary_rows, ["class", "net", "worst element", "mA"]
                   + [f"Tj {tj:.0f}" for tj in em_limits.TABLE_TJ_C] + ["zero at"])

    # Supply pin ends by edge
    supply_ends = [(net, row) for net in nets for row in results[net][1]]
    lines += ["", f"Supply pin ends by edge: the worst end of each edge against its limit at Tj "
                  f"{em_limits.DESIGN_TJ_C:.0f} C, and where it reaches its limit"]
    edge_rows = []
    for edge in EDGES:
        on_edge = [(net, row) for net, row in supply_ends if row["edge"] == edge]
        if not on_edge:
            continue
        net, worst = min(on_edge, key=lambda pair: pair[1]["margin"])
        edge_rows.append([edge, len(on_edge)]
                         + [f"{sum(row['current'] for name, row in on_edge if name == own):.3f}" for own in nets]
                         + [net, worst["at"], f"{worst['current']:.4f}", f"{worst['limit']:.4f}",
                            format_margin(worst["margin"]), format_tj(zero_margin_tj(worst, layers))])
    lines += table(edge_rows, ["edge", "ends"] + [f"{net} mA" for net in nets]
                   + ["net", "worst end", "mA", "limit mA", f"margin at {em_limits.DESIGN_TJ_C:.0f} C", "zero at"])

    # Other activation energies and exponents
    lines += ["", f"Worst average usage at Tj {em_limits.DESIGN_TJ_C:.0f} C (current over limit) under other "
                  "activation energies and exponents"]
    usage_rows = []
    for kind in CLASSES:
        if kind not in worst_by_class or worst_by_class[kind][1]["current"] <= 0:
            continue
        usage = 1 / (worst_by_class[kind][1]["margin"] + 1)
        usage_rows.append([kind, f"{usage:.3f}"] + [f"{value:.3f}" for _, _, value in em_limits.alternative_usage(usage)])
    lines += table(usage_rows, ["class", f"Ea {em_limits.ACTIVATION_EV} n {em_limits.CURRENT_EXPONENT:.0f}"]
                   + [f"Ea {activation} n {exponent:.0f}" for activation, exponent in em_limits.ALTERNATIVES])

    # Items that reach their limit below the Grade 1 worst case
    hot = sorted(((zero_margin_tj(element, layers), net, element) for net, element in everything
                  if element["current"] > 0 and margin_at(element, em_limits.WORST_TJ_C, layers) < 0),
                 key=lambda item: item[0])
    lines += ["", f"Items that reach their limit below Tj {em_limits.WORST_TJ_C:.0f} C: {len(hot)}"]
    if hot:
        lines += table([[element["class"], net, element["at"], f"{element['current']:.4f}", format_tj(zero)]
                        for zero, net, element in hot], ["class", "net", "item", "mA", "limit reached at"])

    # Static drop
    lines += ["", f"Static drop at {arguments.volts:.2f} V (the EM corner), worst instance pin, and worst "
                  "standard cell pin. An SRAM's figure is at the solver's feed of its ring, an estimate."]
    drop_rows = []
    for name, drop in drops.items():
        solver_worst = f"{solver[name]['worst_drop'] * 1e3:.3f}" if name in solver else "-"
        cell = cell_drops.get(name)
        drop_rows.append([name, f"{drop['mv']:.3f}", f"({drop['xy'][0]:.2f}, {drop['xy'][1]:.2f})", drop["instance"],
                          solver_worst] + ([f"{cell['mv']:.3f}", f"({cell['xy'][0]:.2f}, {cell['xy'][1]:.2f})",
                                            cell["instance"]] if cell else ["-", "-", "-"]))
    lines += table(drop_rows, ["net", "worst mV", "at um", "instance", "solver's worst node mV", "cells mV",
                               "at um", "cell"])

    for net in nets:
        elements, end_rows, sram_rows, notes = results[net]
        wires = sorted((element for element in elements if not element["class"].startswith("via")),
                       key=lambda element: element["margin"])[:10]
        via_rows = sorted((element for element in elements if element["class"].startswith("via")),
                          key=lambda element: element["margin"])[:10]
        for title, chosen in (("ten worst wire segments", wires), ("ten worst via arrays", via_rows)):
            lines += ["", f"{net}: {title}"]
            lines += table([[element["class"], element["layer"], element["at"], format_size(element),
                             f"{element['current']:.4f}", f"{element['limit']:.4f}", format_margin(element["margin"])]
                            for element in chosen],
                           ["class", "layer", "location", "width or cuts", "mA", "limit mA", "margin"])
        lines += ["", f"{net}: strap ends (supply pin ends), worst first"]
        lines += table([[element["at"], element["feed"], format_size(element), f"{element['current']:.4f}",
                         f"{element['limit']:.4f}", format_margin(element["margin"])]
                        for element in sorted(end_rows, key=lambda e: e["margin"])],
                       ["end", "strap fed at", "width", "mA", "limit mA", "margin"])
        lines += ["", f"{net}: SRAM supply connections (via4 arrays on the ring), worst array (most current a cut) and the even share"]
        sram_table = []
        for element in sorted(sram_rows, key=lambda e: e["margin"]):
            even_margin = element["limit"] / element["even_share"] - 1
            point = element["solver_at"]
            sram_table.append([element["at"], f"({point[0] / dbu:.2f}, {point[1] / dbu:.2f})", element["size"], element["arrays"],
                               f"{element['total']:.4f}", f"{element['current']:.4f}", f"{element['limit']:.4f}",
                               f"{element['margin']:+.3f}", f"{element['even_share']:.4f}", f"{even_margin:+.3f}"])
        lines += table(sram_table, ["SRAM", "worst array", "cuts", "arrays", "total mA", "worst mA", "limit mA", "margin",
                                    "even share mA", "its margin"])
        spread = notes["tap_difference"]
        tap_text = (f"median {spread[len(spread) // 2] * 100:.1f}%, 95th percentile "
                    f"{spread[int(len(spread) * 0.95)] * 100:.1f}%, worst {spread[-1] * 100:.1f}%") if spread \
            else "none compared"
        lines += ["",
                  f"{net}: {notes['end_total']:.3f} mA through {len(end_rows)} strap ends "
                  f"({notes['shared_ends']} where more than one {'piece' if pin_ends else 'met5 piece'} meets), "
                  f"{notes['via4_total']:.3f} mA "
                  f"through the via4 arrays, {total_ma:.3f} mA drawn; power in the solver's log "
                  f"{solver[net]['power']:.3e} W",
                  f"{net}: rail solve against the solver's via stacks, difference over {notes['taps']} stacks "
                  f"above 0.1 uA: {tap_text} (the solver's stacks also carry the current passed along the rails)",
                  f"{net}: {notes['through_spans']} rail spans carry current passed between stacks, "
                  f"at most {notes['through_worst']:.4f} mA",
                  f"{net}: {notes['solver_rail']} met1 resistors of the solver not used (rails solved here), "
                  f"{notes['macro_metal']} on the SRAMs' own metal, {notes['moved']} via resistors matched to "
                  f"the nearest via, {notes['unsolved']} DEF vias without a resistor of their own, "
                  f"{notes['multiple']} via arrays with several resistors"]

    violations = [(net, element) for net, element in everything if element["margin"] < 0]
    expect_failures = []
    if arguments.expect:
        checked, expect_failures = check_expected(arguments.expect, results, drops)
        lines += ["", f"Hand-worked figures: {checked} compared (currents within {TOLERANCE * 100:.0f}%, drops "
                      f"within {DROP_TOLERANCE * 100:.0f}%), {len(expect_failures)} differ"] + expect_failures
    lines += [""]
    if violations:
        classes = sorted({element["class"] for net, element in violations})
        lines.append(f"FAIL: {len(violations)} elements with margin below zero at Tj {em_limits.DESIGN_TJ_C:.0f} C "
                     f"({', '.join(classes)})")
        for kind in classes:
            net, element = min(((net, element) for net, element in violations if element["class"] == kind),
                               key=lambda pair: pair[1]["margin"])
            lines.append(f"FAIL: {kind} margin below zero: {net} {element['at']}, {element['current']:.4f} mA, "
                         f"limit {element['limit']:.4f} mA, margin {element['margin']:+.3f}")
    elif expect_failures:
        lines.append("FAIL: the solve differs from the hand-worked figures")
    else:
        lines.append(f"PASS: every margin is at least zero at Tj {em_limits.DESIGN_TJ_C:.0f} C")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if arguments.pin_table:
        with open(arguments.pin_table, "w") as handle:
            handle.write("net\tlayer\tedge\tx_um\ty_um\twidth_um\tma\tlimit_ma\tmargin\n")
            for net, row in sorted(supply_ends, key=lambda pair: (pair[0], EDGES.index(pair[1]["edge"]),
                                                                   pair[1]["xy"])):
                handle.write(f"{net}\t{row['layer']}\t{row['edge']}\t{row['xy'][0]:.3f}\t{row['xy'][1]:.3f}\t"
                             f"{row['size']:.3f}\t{row['current']:.4f}\t{row['limit']:.4f}\t{row['margin']:.3f}\n")
    if arguments.drop_table:
        with open(arguments.drop_table, "w") as handle:
            handle.write("net\tworst_mv\tx_um\ty_um\n")
            for name, drop in drops.items():
                handle.write(f"{name}\t{drop['mv']:.3f}\t{drop['xy'][0]:.2f}\t{drop['xy'][1]:.2f}\n")
    print("\n".join(line for line in lines if line.startswith(("FAIL", "PASS", "Hand"))))
    return 1 if violations or expect_failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(2)
