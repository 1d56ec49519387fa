#!/usr/bin/env python3
"""Transient supply droop of a routed ofe layout at one corner, on a resistor and capacitor model of its grid."""

import argparse
import collections
import os
import re
import subprocess
import sys
import time

import numpy
import scipy.sparse
import scipy.sparse.csgraph
import scipy.sparse.linalg

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_map  # noqa: E402

PERIOD_NS = 12.5
STEP_NS = 0.01
CYCLES = 3
PIN_OHMS = 0.1
SRAM_SPEC_W = 0.010
SRAM_POWER_VOLTS = 1.60
SRAM_PULSE_NS = 2.0
# The settings give decap figures to 0.1 fF and the cell capacitance table to 0.01 fF
DECAP_AGREEMENT_F = 0.055e-15
# Units whose cells switch on every clock edge whatever the workload, so no busy factor applies
ALWAYS_BUSY = {"clock_tree", "spares"}
# Units held at one transition a cycle in the bound case
BOUND_UNITS = {"lanes", "window"}
NETS = ("VDD", "VSS")
CUT_METALS = {"mcon": ("li1", "met1"), "via": ("met1", "met2"), "via2": ("met2", "met3"),
              "via3": ("met3", "met4"), "via4": ("met4", "met5")}


def fail(message):
    sys.exit(f"error: {message}")


# Kit resistance

def read_resistance(tech_lef):
    """Sheet resistance of each routing layer and resistance of one cut of each cut layer, in ohms."""
    sheet, cut = {}, {}
    layer = None
    for line in open(tech_lef):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif layer and words[:2] == ["END", layer]:
            layer = None
        elif layer and words[0] == "RESISTANCE":
            if words[1] == "RPERSQ":
                sheet[layer] = float(words[2])
            else:
                cut[layer] = float(words[1])
    for name in ("met1", "met4", "met5"):
        if name not in sheet:
            fail(f"{tech_lef} gives no sheet resistance of {name}")
    for name in ("via", "via2", "via3", "via4"):
        if name not in cut:
            fail(f"{tech_lef} gives no cut resistance of {name}")
    return sheet, cut


# Power grid of the DEF

class Grid:
    """Rails, straps, vias and pins of VDD and VSS, in DEF units."""

    def __init__(self, path, cut_ohms):
        self.units = 1000
        self.rows = []
        self.vias = {}
        self.rails = []
        self.straps = []
        self.top_straps = []
        self.stacks = collections.defaultdict(lambda: collections.defaultdict(float))
        self.pins = []
        section = None
        net = None
        statement = ""
        segment = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER)|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)(?:\s+\(\s*(\S+)\s+(\S+)\s*\))?\s*(\S+)?\s*;?\s*$")
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    self.die = tuple(int(words[i]) for i in (2, 3, 6, 7))
                elif words[0] == "ROW":
                    self.rows.append((int(words[3]), int(words[4])))
                elif words[0] in ("VIAS", "PINS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section == "VIAS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    self.read_via(statement, cut_ohms)
                    statement = ""
            elif section == "PINS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    self.read_pin(statement)
                    statement = ""
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                    continue
                if net not in NETS or not ("ROUTED" in words or "NEW" in words or "FIXED" in words):
                    continue
                match = segment.match(line.strip())
                if not match:
                    fail(f"{path}:{number}: unread special wiring: {line.strip()}")
                self.read_segment(net, match, number)
        if not self.rows:
            fail(f"{path} has no rows")
        self.row_height = min(abs(a[1] - b[1]) for a, b in zip(self.rows, self.rows[1:]) if a[1] != b[1]) \
            if len(self.rows) > 1 else None
        for name, count in (("rails", len(self.rails)), ("met4 straps", len(self.straps)),
                            ("met5 straps", len(self.top_straps)), ("pins", len(self.pins))):
            if count == 0:
                fail(f"{path}: no {name} of VDD and VSS")

    def read_via(self, text, cut_ohms):
        name = text.split()[1]
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if layers:
            bottom, cut, top = layers.groups()
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
            cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
        else:
            # A via drawn as rectangles (the second cuts at the clock drivers): its cut layer is the
            # one with a cut resistance, the metals are the layers below and above it in the stack
            rects = re.findall(r"\+ RECT (\S+)", text)
            cut_layers = sorted(set(layer for layer in rects if layer in CUT_METALS))
            if len(cut_layers) != 1:
                fail(f"via {name} has no LAYERS and not one cut layer among its RECTs")
            cut = cut_layers[0]
            bottom, top = CUT_METALS[cut]
            if bottom not in rects or top not in rects:
                fail(f"via {name}: RECTs do not cover {bottom} and {top}")
            cuts = rects.count(cut)
            if cut not in cut_ohms:
                # Only a signal net's via (mcon has no cut resistance in the technology LEF): the
                # supply wiring that uses it is refused where it is read
                self.vias[name] = (bottom, top, None)
                return
        if cut not in cut_ohms:
            fail(f"via {name}: no resistance for cut layer {cut}")
        self.vias[name] = (bottom, top, cut_ohms[cut] / cuts)

    def read_pin(self, text):
        words = text.split()
        net = words[words.index("NET") + 1] if "NET" in words else None
        if net not in NETS:
            return
        for port in text.split("+ PORT")[1:]:
            boxes = re.findall(r"\+ LAYER (\S+)(?: \+ MASK \d+)? \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                               port)
            place = re.search(r"\+ (?:FIXED|PLACED) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not place or place.group(3) != "N":
                fail(f"pin of {net}: unread placement in {port.strip()[:120]}")
            px, py = int(place.group(1)), int(place.group(2))
            for layer, x0, y0, x1, y1 in boxes:
                self.pins.append((net, layer, px + int(x0), py + int(y0), px + int(x1), py + int(y1)))

    def read_segment(self, net, match, number):
        layer, width, shape, x0, y0, x1, y1, via = match.groups()
        x0, y0, width = int(x0), int(y0), int(width)
        if shape == "DRCFILL":
            return
        if x1 is not None:
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
        if via is not None and via != ";":
            if via not in self.vias:
                fail(f"line {number}: via {via} is not defined in the DEF")
            bottom, top, ohms = self.vias[via]
            if ohms is None:
                fail(f"line {number}: via {via} of {net} has no cut resistance")
            self.stacks[(net, x0, y0)][(bottom, top)] = ohms
            return
        if x1 is None:
            fail(f"line {number}: wire of {net} with one point")
        if layer == "met1" and shape == "FOLLOWPIN" and y0 == y1:
            self.rails.append((net, y0, min(x0, x1), max(x0, x1), width))
        elif layer == "met4" and x0 == x1:
            self.straps.append((net, x0, min(y0, y1), max(y0, y1), width))
        elif layer == "met5" and y0 == y1:
            self.top_straps.append((net, y0, min(x0, x1), max(x0, x1), width))
        else:
            fail(f"line {number}: unread {shape} wire of {net} on {layer}")


STACK_LAYERS = [("met1", "met2"), ("met2", "met3"), ("met3", "met4")]


class Network:
    """Nodes, resistors and the supply pins of both nets."""

    def __init__(self):
        self.index = {}
        self.position = []
        self.net = []
        self.resistors = []
        self.pin_conductance = collections.defaultdict(float)

    def node(self, key):
        found = self.index.get(key)
        if found is None:
            found = len(self.position)
            self.index[key] = found
            self.position.append((key[2], key[3]))
            self.net.append(0 if key[0] == "VDD" else 1)
        return found

    def resistor(self, a, b, ohms):
        if a != b:
            self.resistors.append((a, b, 1.0 / max(ohms, 1e-6)))


def build_network(grid, sheet, sram_boxes, keepout_ends=False):
    """Rails with a node at every met4 strap of either net, met4 and met5 strap nodes at their vias, and
    SRAM ring landings. Returns the network and the rail nodes of each rail line."""
    network = Network()
    scale = 1.0 / grid.units
    strap_x = sorted({x for net, x, y0, y1, width in grid.straps})

    # Vias: rail to met4 stacks and met4 to met5 cuts
    rail_vias = collections.defaultdict(list)
    top_vias = []
    for (net, x, y), layers in grid.stacks.items():
        if all(pair in layers for pair in STACK_LAYERS):
            rail_vias[(net, y)].append((x, sum(layers[pair] for pair in STACK_LAYERS)))
        elif ("met4", "met5") in layers:
            top_vias.append((net, x, y, layers[("met4", "met5")]))
        else:
            fail(f"via stack of {net} at ({x * scale:.3f}, {y * scale:.3f}) um does not join met1 to met4 "
                 f"nor met4 to met5: {sorted(layers)}")
        if all(pair in layers for pair in STACK_LAYERS) and ("met4", "met5") in layers:
            top_vias.append((net, x, y, layers[("met4", "met5")]))

    # Rails
    lines = collections.defaultdict(list)
    for net, y, x0, x1, width in grid.rails:
        own = [(x, ohms) for x, ohms in rail_vias.get((net, y), []) if x0 <= x <= x1]
        if not own:
            fail(f"{net} rail at y {y * scale:.2f} um from x {x0 * scale:.2f} to {x1 * scale:.2f} um has no via to met4")
        left = numpy.searchsorted(strap_x, x0)
        right = numpy.searchsorted(strap_x, x1, side="right")
        places = sorted(set(strap_x[left:right]) | {x for x, ohms in own})
        nodes = [network.node((net, "rail", x, y)) for x in places]
        for (xa, a), (xb, b) in zip(zip(places, nodes), zip(places[1:], nodes[1:])):
            network.resistor(a, b, sheet["met1"] * (xb - xa) / width)
        for x, ohms in own:
            network.resistor(network.node((net, "rail", x, y)), network.node((net, "met4", x, y)), ohms)
        lines[y].append((x0, x1, net, places, nodes))

    # Straps and ring landings on met4
    met4 = collections.defaultdict(set)
    for key in list(network.index):
        if key[1] == "met4":
            met4[(key[0], key[2])].add(key[3])
    spans = collections.defaultdict(list)
    for net, x, y0, y1, width in grid.straps:
        spans[(net, x)].append((y0, y1))
    landings = collections.defaultdict(list)
    # A column of cuts may be shifted along its met4 off the met5 strap's centre line, with its landing
    # still across the strap, so its top joins the nearest strap of its net within the column's reach.
    reach = 6.4 * grid.units
    top_lines = collections.defaultdict(list)
    for net, y, x0, x1, width in grid.top_straps:
        top_lines[net].append((y, x0, x1))
    for net, x, y, ohms in top_vias:
        near = [line_y for line_y, x0, x1 in top_lines[net] if x0 <= x <= x1 and abs(line_y - y) <= reach]
        top_y = min(near, key=lambda line_y: abs(line_y - y)) if near else y
        on_strap = any(y0 <= y <= y1 for y0, y1 in spans.get((net, x), []))
        if on_strap:
            met4[(net, x)].add(y)
            lower = network.node((net, "met4", x, y))
        else:
            inside = [name for name, box in sram_boxes.items()
                      if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if not inside:
                fail(f"{net} via to met5 at ({x * scale:.3f}, {y * scale:.3f}) um lands on no strap or SRAM")
            lower = network.node((net, "sram", x, y))
            landings[(inside[0], net)].append(lower)
        network.resistor(lower, network.node((net, "met5", x, top_y)), ohms)

    # Pin ends on met4
    # A met4 pin is a vertical strap, and the SoC reaches it only at its end on the north or south die
    # edge. The pin may be drawn as several boxes on one strap (the strap and a stub at the edge), so
    # each strap end is fed once, through PIN_OHMS at the strap's node on the edge.
    network.strap_ends = collections.Counter()
    fed_ends = set()
    for net, layer, x0, y0, x1, y1 in grid.pins:
        if layer != "met4":
            continue
        where = (f"{net} met4 pin from ({x0 * scale:.2f}, {y0 * scale:.2f}) to ({x1 * scale:.2f}, "
                 f"{y1 * scale:.2f}) um")
        carrier = [x for strap_net, x, low, high, width in grid.straps
                   if strap_net == net and x0 <= x <= x1 and low <= y0 and y1 <= high]
        if not carrier:
            fail(f"{where} lies on no met4 strap of its net")
        edges = [(edge, y) for edge, y in (("south", grid.die[1]), ("north", grid.die[3])) if y in (y0, y1)]
        if not edges:
            fail(f"{where} reaches neither the north nor the south edge")
        for edge, y in edges:
            if (net, carrier[0], y) in fed_ends:
                continue
            fed_ends.add((net, carrier[0], y))
            met4[(net, carrier[0])].add(y)
            network.pin_conductance[network.node((net, "met4", carrier[0], y))] += 1.0 / PIN_OHMS
            network.strap_ends[edge] += 1

    covered = set()
    for net, x, y0, y1, width in grid.straps:
        places = sorted(y for y in met4[(net, x)] if y0 <= y <= y1)
        covered.update((net, x, y) for y in places)
        for ya, yb in zip(places, places[1:]):
            network.resistor(network.node((net, "met4", x, ya)), network.node((net, "met4", x, yb)),
                             sheet["met4"] * (yb - ya) / width)
    for (net, x), places in met4.items():
        for y in places:
            if (net, x, y) not in covered:
                fail(f"{net} via at ({x * scale:.3f}, {y * scale:.3f}) um lands on no met4 strap")

    # Strap ends
    # The SoC reaches a met5 strap only at its ends: the west end at the core's edge, and the east end
    # where the strap runs to the east edge. The straps that stop at the keep-out are fed from the west
    # only, unless keepout_ends feeds them at the keep-out's edge too. Each end gets its own node on the
    # strap, tied to the supply through PIN_OHMS.
    ends = []
    for net in NETS:
        for box in grid.pins:
            if box[0] == net and box[1] not in ("met4", "met5"):
                fail(f"{net} pin on {box[1]}: only met4 and met5 pins are modelled")
        boxes = [pin for pin in grid.pins if pin[0] == net and pin[1] == "met5"]
        if not boxes:
            fail(f"{net} has no met5 pin")
        west = min(box[2] for box in boxes)
        margin = west - grid.die[0]
        for pin_net, layer, x0, y0, x1, y1 in boxes:
            if x0 != west:
                fail(f"{net} strap at y {(y0 + y1) / 2 * scale:.2f} um starts at x {x0 * scale:.2f} um, "
                     f"not at the west edge")
            ends.append((net, x0, (y0 + y1) // 2, x0, x1, y0, y1, "west"))
            if grid.die[2] - x1 <= margin or keepout_ends:
                ends.append((net, x1, (y0 + y1) // 2, x0, x1, y0, y1, "east"))
    fed = collections.defaultdict(list)
    for net, y, x0, x1, width in grid.top_straps:
        for end in ends:
            if end[0] == net and end[5] <= y <= end[6] and end[3] <= x0 and x1 <= end[4]:
                x = min(max(end[1], x0), x1)
                node = network.node((net, "met5", x, y))
                network.pin_conductance[node] += 1.0 / PIN_OHMS
                fed[(net, y, x0, x1)].append(end[7])
        if "west" not in fed[(net, y, x0, x1)]:
            fail(f"{net} met5 strap at y {y * scale:.2f} um from x {x0 * scale:.2f} to {x1 * scale:.2f} um "
                 f"has no source at its west end")
    network.strap_ends.update(side for sides in fed.values() for side in sides)

    # Straps on met5
    met5 = collections.defaultdict(list)
    for key in network.index:
        if key[1] == "met5":
            met5[(key[0], key[3])].append(key[2])
    for net, y, x0, x1, width in grid.top_straps:
        places = sorted(x for x in met5[(net, y)] if x0 <= x <= x1)
        for xa, xb in zip(places, places[1:]):
            network.resistor(network.node((net, "met5", xa, y)), network.node((net, "met5", xb, y)),
                             sheet["met5"] * (xb - xa) / width)
    return network, lines, landings


# Cells, units and their supply locations

def read_table(path, key="instance"):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if key not in header:
            fail(f"{path} has no column {key}")
        for number, line in enumerate(table, 2):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, header has {len(header)}")
            rows.setdefault(fields[header.index(key)], []).append(dict(zip(header, fields)))
    return rows


def read_coupling(path):
    """Coupling capacitance of every net of a SPEF to other nets, in F, by net name without escapes."""
    names = {}
    coupling = {}
    farads = None
    section = None
    net = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "*C_UNIT":
            farads = float(words[1]) * {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9}.get(words[2].upper(), 0.0)
            if not farads:
                fail(f"{path}:{number}: unread capacitance unit {words[2]}")
        elif words[0] == "*NAME_MAP":
            section = "names"
        elif words[0] == "*D_NET":
            net = names.get(words[1], words[1]).replace("\\", "")
            coupling[net] = 0.0
            section = None
        elif words[0] == "*CAP":
            section = "cap"
        elif section == "names" and words[0][1:].isdigit() and len(words) == 2:
            names[words[0]] = words[1]
        elif words[0].startswith("*"):
            section = None
        elif section == "cap":
            if len(words) == 4:
                coupling[net] += float(words[3])
            elif len(words) != 3:
                fail(f"{path}:{number}: unparsed capacitance line {line.strip()[:80]}")
    if farads is None or not coupling:
        fail(f"{path}: no capacitance unit or no nets")
    return {name: value * farads for name, value in coupling.items()}


def read_decap_table(settings):
    text = open(settings).read()
    match = re.search(r"^set decap_cells \{([^}]*)\}", text, re.M)
    if not match:
        fail(f"{settings} has no decap_cells table")
    words = match.group(1).split()
    return {words[i]: float(words[i + 1]) * 1e-15 for i in range(0, len(words), 2)}


def read_cell_capacitance(path, corner):
    """Supply capacitance of each cell master at the corner, the minimum over its held states, in F, and
    the figures at ss for the check against the decap table. None where the table gives none."""
    rows = {}
    with open(path) as table:
        lines = [line for line in table if not line.startswith("#") and line.strip()]
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].rstrip("\n").split("\t")
    columns = {}
    for name in (corner, "ss_100C_1v60"):
        column = f"{name}_min_fF"
        if column not in header:
            fail(f"{path} has no column {column}")
        columns[name] = header.index(column)
    for number, line in enumerate(lines[1:], 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(header):
            fail(f"{path}: row {number} has {len(fields)} fields, the header {len(header)}")
        figures = {}
        for name, column in columns.items():
            text = fields[column]
            try:
                figures[name] = None if text == "none" else float(text) * 1e-15
            except ValueError:
                fail(f"{path}: row {number}: unread figure {text!r} of {fields[0]}")
        rows[fields[0]] = figures
    return {master: figures[corner] for master, figures in rows.items()}, \
        {master: figures["ss_100C_1v60"] for master, figures in rows.items()}


def read_busy(path, units):
    factors = {}
    if path is None:
        return {unit: 1.0 for unit in units}
    rows = read_table(path, "unit")
    for unit, entries in rows.items():
        factor = float(entries[0]["factor"])
        if not factor >= 0:
            fail(f"{path}: factor {factor} of unit {unit}")
        factors[unit.replace(" ", "_")] = factor
    # The table's "other" row covers every unit that it does not name
    other = factors.pop("other", None)
    missing = sorted(u for u in units if u not in factors and u not in ALWAYS_BUSY)
    if missing and other is None:
        fail(f"{path} gives no factor for unit(s) {', '.join(missing)}")
    extra = sorted(u for u in factors if u not in units)
    if extra:
        fail(f"{path} names unit(s) that the layout lacks: {', '.join(extra)}")
    return {unit: factors.get(unit, 1.0 if unit in ALWAYS_BUSY else other) for unit in units}


class Locations:
    """Pairs of a VDD and a VSS node that a cell or an SRAM draws between."""

    def __init__(self, network, lines, row_height):
        self.network = network
        self.row_height = row_height
        self.pairs = {}
        self.lines = {}
        for y, pieces in lines.items():
            for net in NETS:
                xs = [x for x0, x1, n, places, nodes in pieces if n == net for x in places]
                ids = [i for x0, x1, n, places, nodes in pieces if n == net for i in nodes]
                if xs:
                    order = numpy.argsort(xs)
                    self.lines[(net, y)] = (numpy.array(xs)[order], numpy.array(ids)[order])

    def pair(self, vdd, vss):
        return self.pairs.setdefault((vdd, vss), len(self.pairs))

    def of_cells(self, x, y):
        """Pairs of the rails at the bottom and top of cells placed at y, with centres at x. -1 where a
        cell has no rail of one net within a strap pitch."""
        nodes = {net: numpy.full(len(x), -1) for net in NETS}
        reach = numpy.full(len(x), numpy.inf)
        for offset in (0, self.row_height):
            lines, member = numpy.unique(y + offset, return_inverse=True)
            order = numpy.argsort(member, kind="stable")
            bounds = numpy.searchsorted(member[order], numpy.arange(len(lines) + 1))
            for number, line in enumerate(lines):
                cells = order[bounds[number]:bounds[number + 1]]
                for net in NETS:
                    found = self.lines.get((net, int(line)))
                    if found is None:
                        continue
                    xs, ids = found
                    right = numpy.clip(numpy.searchsorted(xs, x[cells]), 0, len(xs) - 1)
                    left = numpy.clip(right - 1, 0, len(xs) - 1)
                    closer = numpy.where(numpy.abs(xs[left] - x[cells]) <= numpy.abs(xs[right] - x[cells]), left, right)
                    free = nodes[net][cells] < 0
                    nodes[net][cells[free]] = ids[closer[free]]
                    reach[cells[free]] = numpy.minimum(reach[cells[free]], numpy.abs(xs[closer[free]] - x[cells[free]]))
        result = numpy.full(len(x), -1)
        for k in numpy.flatnonzero((nodes["VDD"] >= 0) & (nodes["VSS"] >= 0)):
            result[k] = self.pair(int(nodes["VDD"][k]), int(nodes["VSS"][k]))
        return result, reach


def triangle_bins(centre, base, charge, bins):
    """Charge of triangles (centre and base in ns, wrapped into the cycle) per time bin: rows of
    (event, bin, charge)."""
    base = numpy.maximum(base, 2 * STEP_NS)
    start = centre - base / 2
    first = numpy.floor(start / STEP_NS).astype(int)
    last = numpy.floor((start + base) / STEP_NS).astype(int)
    counts = last - first + 1
    event = numpy.repeat(numpy.arange(len(centre)), counts)
    offset = numpy.arange(counts.sum()) - numpy.repeat(numpy.cumsum(counts) - counts, counts)
    index = first[event] + offset

    def cdf(t):
        u = numpy.clip((t - start[event]) / base[event], 0.0, 1.0)
        return numpy.where(u <= 0.5, 2 * u * u, 1 - 2 * (1 - u) ** 2)

    share = cdf((index + 1) * STEP_NS) - cdf(index * STEP_NS)
    return event, numpy.mod(index, bins), charge[event] * share


# Solver

def solve(network, capacitors, pair_nodes, pulse, steady, volts, log):
    """DC solution with the average currents, then backward Euler over CYCLES cycles. Returns the
    static pair voltage, the worst drop below it, its time in the cycle, the worst by cycle, and the DC
    node voltages."""
    count = len(network.position)
    bins = pulse.shape[1]
    a, b, g = (numpy.array(column) for column in zip(*network.resistors))
    conductance = scipy.sparse.coo_matrix(
        (numpy.concatenate([g, g, -g, -g]), (numpy.concatenate([a, b, a, b]), numpy.concatenate([a, b, b, a]))),
        shape=(count, count)).tocsc()
    pins = numpy.array(sorted(network.pin_conductance))
    pin_g = numpy.array([network.pin_conductance[p] for p in pins])
    conductance = conductance + scipy.sparse.csc_matrix((pin_g, (pins, pins)), shape=(count, count))
    supply = numpy.zeros(count)
    supply[pins] = pin_g * numpy.where(numpy.array(network.net)[pins] == 0, volts, 0.0)

    # Floating nodes would make the matrix singular
    _, label = scipy.sparse.csgraph.connected_components(conductance, directed=False)
    fed = set(label[pins])
    floating = numpy.flatnonzero(~numpy.isin(label, list(fed)))
    if len(floating):
        x, y = network.position[floating[0]]
        fail(f"{len(floating)} grid nodes reach no block pin, the first at ({x / 1000:.3f}, {y / 1000:.3f}) um")

    ca, cb, cv = capacitors
    capacitance = scipy.sparse.coo_matrix(
        (numpy.concatenate([cv, cv, -cv, -cv]), (numpy.concatenate([ca, cb, ca, cb]), numpy.concatenate([ca, cb, cb, ca]))),
        shape=(count, count)).tocsc()

    # Pair currents into node injections: a pair draws from its VDD node and returns into its VSS node
    vdd, vss = pair_nodes
    pairs = len(vdd)
    incidence = scipy.sparse.coo_matrix(
        (numpy.concatenate([-numpy.ones(pairs), numpy.ones(pairs)]),
         (numpy.concatenate([vdd, vss]), numpy.concatenate([numpy.arange(pairs)] * 2))), shape=(count, pairs)).tocsr()
    step = STEP_NS * 1e-9
    injected = (incidence @ pulse).tocsc() / step
    injected.sum_duplicates()
    base = supply + incidence @ steady

    started = time.time()
    average = base + numpy.asarray(injected.sum(axis=1)).ravel() / bins
    try:
        voltage = scipy.sparse.linalg.splu(conductance).solve(average)
    except RuntimeError as error:
        fail(f"DC solution failed: {error}")
    static = voltage[vdd] - voltage[vss]
    dc = voltage.copy()
    log(f"DC solution in {time.time() - started:.1f} s")

    started = time.time()
    over_step = (capacitance / step).tocsr()
    try:
        factor = scipy.sparse.linalg.splu((conductance + capacitance / step).tocsc())
    except RuntimeError as error:
        fail(f"transient matrix factorization failed: {error}")
    log(f"transient matrix factored in {time.time() - started:.1f} s")

    started = time.time()
    worst = numpy.zeros(pairs)
    worst_time = numpy.zeros(pairs)
    last_low = numpy.full(pairs, numpy.inf)
    by_cycle = []
    for cycle in range(CYCLES):
        cycle_worst = 0.0
        for k in range(bins):
            rhs = over_step @ voltage + base
            low, high = injected.indptr[k], injected.indptr[k + 1]
            rhs[injected.indices[low:high]] += injected.data[low:high]
            voltage = factor.solve(rhs)
            between = voltage[vdd] - voltage[vss]
            drop = static - between
            if cycle == CYCLES - 1:
                numpy.minimum(last_low, between, out=last_low)
            deeper = drop > worst
            worst[deeper] = drop[deeper]
            worst_time[deeper] = (k + 1) * STEP_NS
            cycle_worst = max(cycle_worst, float(drop.max()))
        by_cycle.append(cycle_worst)
        if not numpy.all(numpy.isfinite(voltage)):
            fail(f"the transient solution diverged in cycle {cycle + 1}")
    log(f"{CYCLES} cycles of {bins} steps in {time.time() - started:.1f} s")
    return static, worst, worst_time, by_cycle, dc, last_low


def write_spice(path, network, capacitors, pair_nodes, pulse, steady, volts, corner):
    """The same network and sources as a SPICE deck, for the comparison with the simulator."""
    bins = pulse.shape[1]
    period = bins * STEP_NS
    vdd, vss = pair_nodes
    pulse = pulse.tocsr()
    with open(path, "w") as deck:
        deck.write(f"* ofe supply droop model, {corner}, written by scripts/droop_model.py\n")
        for number, (a, b, g) in enumerate(network.resistors):
            deck.write(f"R{number} n{a} n{b} {1.0 / g:.6g}\n")
        deck.write(f"Vdd supply_vdd 0 {volts}\n")
        for node, g in sorted(network.pin_conductance.items()):
            source = "supply_vdd" if network.net[node] == 0 else "0"
            deck.write(f"Rpin{node} n{node} {source} {1.0 / g:.6g}\n")
        for number, (a, b, c) in enumerate(zip(*capacitors)):
            deck.write(f"C{number} n{a} n{b} {c:.6g}\n")
        step = STEP_NS * 1e-9
        # Each bin's current held flat, with a 0.1 ps ramp where it changes
        for pair in range(len(vdd)):
            row = pulse.getrow(pair).toarray().ravel() / step + steady[pair]
            points = [f"0 {row[0]:.6g}"]
            for cycle in range(CYCLES):
                for k in range(bins):
                    before = row[k - 1] if k or cycle else row[0]
                    if row[k] != before:
                        start = (cycle * bins + k) * STEP_NS
                        points.append(f"{start:.4f}n {before:.6g} {start + 0.0001:.4f}n {row[k]:.6g}")
            points.append(f"{CYCLES * period:.4f}n {row[-1]:.6g}")
            deck.write(f"I{pair} n{vdd[pair]} n{vss[pair]} pwl(" + " ".join(points) + ")\n")
        deck.write(".options klu\n.control\n")
        deck.write(f"tran {STEP_NS}n {CYCLES * period}n {(CYCLES - 1) * period}n\n")
        names = " ".join(f"v(n{a})-v(n{b})" for a, b in zip(vdd, vss))
        deck.write(f"wrdata {os.path.splitext(path)[0]}.data {names}\n.endc\n.end\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF, for sheet and cut resistance")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEF")
    parser.add_argument("--settings", required=True, help="flow settings with the decap_cells table")
    parser.add_argument("--cell-capacitance", required=True,
                        help="supply capacitance of each cell master by corner (flow/cell_capacitance.tsv)")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--power", required=True, help="instance power table of the corner")
    parser.add_argument("--sram-power", required=True, help="sign-off's instance power table at 1.60 V")
    parser.add_argument("--pins", required=True, help="output pin table of the corner")
    parser.add_argument("--sram-clocks", required=True, help="SRAM clock pin arrivals of the corner")
    parser.add_argument("--spef", required=True, help="parasitics of the corner, for the coupling capacitance")
    parser.add_argument("--case", choices=["bound", "workload", "shift"], required=True,
                        help="bound: the lanes and window at one transition a cycle; workload: its own activity; "
                        "shift: scan shift, with the activity of the tables' bound columns and no busy factors")
    parser.add_argument("--period-ns", type=float, default=PERIOD_NS, help="clock period of the case")
    busy = parser.add_mutually_exclusive_group()
    busy.add_argument("--busy", help="busiest-cycle factor of each unit")
    busy.add_argument("--provisional", action="store_true", help="factor 1.0 for every unit")
    parser.add_argument("--spice", help="write the model as a SPICE deck here, run the simulator on it and "
                        "compare its last cycle with this solver's")
    parser.add_argument("--out", required=True, help="folder for the results")
    parser.add_argument("--keepout-ends", action="store_true",
                        help="feed the straps that stop at the keep-out at their east end too")
    arguments = parser.parse_args()
    if arguments.case == "shift" and (arguments.busy or arguments.provisional):
        parser.error("the shift case takes no busy factors")
    if arguments.case != "shift" and not (arguments.busy or arguments.provisional):
        parser.error("one of --busy and --provisional is required")
    os.makedirs(arguments.out, exist_ok=True)
    run = f"{arguments.case}_{arguments.corner}"
    log_file = open(os.path.join(arguments.out, f"model_{run}.log"), "w")

    def log(text):
        print(text)
        log_file.write(text + "\n")
        log_file.flush()

    started = time.time()
    frequency = 1e9 / arguments.period_ns
    volts = arguments.volts
    for path in [arguments.layout, arguments.tech_lef, arguments.settings, arguments.cell_capacitance, arguments.power,
                 arguments.sram_power, arguments.pins, arguments.sram_clocks, arguments.spef] + arguments.lef \
            + ([arguments.busy] if arguments.busy else []):
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    # Grid
    sheet, cut_ohms = read_resistance(arguments.tech_lef)
    grid = Grid(arguments.layout, cut_ohms)
    design = unit_map.Placed(arguments.layout)
    sizes, outputs = unit_map.read_lef(arguments.lef)
    scale = grid.units
    sram_boxes = {}
    for name, (master, place) in design.components.items():
        if master == unit_map.SRAM:
            width, height = sizes[master]
            x, y = place[0] * scale, place[1] * scale
            sram_boxes[name.replace("\\", "")] = (x, y, x + width * scale, y + height * scale)
    network, lines, landings = build_network(grid, sheet, sram_boxes, arguments.keepout_ends)
    log(f"grid of {os.path.basename(arguments.layout)}: {len(network.position)} nodes, {len(network.resistors)} "
        f"resistors, {len(grid.rails)} rails, {len(grid.straps)} met4 and {len(grid.top_straps)} met5 straps, "
        f"strap ends through {PIN_OHMS} ohm: " + ", ".join(f"{network.strap_ends[edge]} {edge}"
                                                         for edge in ("west", "east", "north", "south")))
    if not network.position:
        fail("the grid model has no nodes")

    # Units and busy factors
    unit = {name.replace("\\", ""): value.replace(" ", "_")
            for name, value in unit_map.assign_units(design, outputs).items()}
    units = sorted(set(unit.values()))
    factor = read_busy(arguments.busy, units)
    power = read_table(arguments.power)
    sram_power = read_table(arguments.sram_power)
    pins = read_table(arguments.pins)
    clocks = read_table(arguments.sram_clocks)
    coupling = read_coupling(arguments.spef)

    # Cell locations
    locations = Locations(network, lines, grid.row_height)
    cells = [(name, master, place) for name, (master, place) in design.components.items()
             if place is not None and master != unit_map.SRAM]
    centre_x = numpy.array([round((place[0] + sizes.get(master, (0.0, 0.0))[0] / 2) * scale)
                            for name, master, place in cells])
    bottom_y = numpy.array([round(place[1] * scale) for name, master, place in cells])
    pair_of_cell, reach = locations.of_cells(centre_x, bottom_y)
    pitch = max(numpy.diff(sorted({x for n, x, y0, y1, w in grid.straps}))) if len(grid.straps) > 2 else numpy.inf
    stray = numpy.flatnonzero((pair_of_cell < 0) | (reach > pitch))
    if len(stray):
        name, master, place = cells[stray[0]]
        fail(f"{len(stray)} cells sit on no VDD and VSS rail pair, e.g. {name} at ({place[0]:.2f}, {place[1]:.2f}) um")
    placed = [(name.replace("\\", ""), master, int(pair)) for (name, master, place), pair in zip(cells, pair_of_cell)]

    # Cells' own supply capacitance, each master's least over its held states at the corner
    # Decap cells take the table's figure at the corner as well, once its figures at ss are shown to be
    # those of the flow's decap_cells table.
    own, own_ss = read_cell_capacitance(arguments.cell_capacitance, arguments.corner)
    decap = read_decap_table(arguments.settings)
    for master, farads in sorted(decap.items()):
        ours = own_ss.get(master)
        if ours is None or abs(ours - farads) > DECAP_AGREEMENT_F:
            shown = "no figure" if ours is None else f"{ours * 1e15:.2f} fF"
            fail(f"{master}: {shown} at ss in {arguments.cell_capacitance} disagrees with {farads * 1e15:.1f} fF "
                 f"in the decap_cells table of {arguments.settings}")
    masters = collections.Counter(master for name, master, pair in placed)
    missing = sorted(master for master in masters if master not in own)
    if missing:
        fail(f"{len(missing)} cell masters of the layout have no row in {arguments.cell_capacitance}: "
             + ", ".join(f"{master} ({masters[master]} cells)" for master in missing[:6]))

    # SRAM landings as pairs: each VDD landing with the nearest VSS landing of the same SRAM
    sram_pairs = {}
    for sram in sram_boxes:
        tops = landings.get((sram, "VDD"), [])
        grounds = landings.get((sram, "VSS"), [])
        if not tops or not grounds:
            fail(f"SRAM {sram} has no via from met5 to its VDD or VSS ring")
        ground_xy = numpy.array([network.position[n] for n in grounds], dtype=float)
        sram_pairs[sram] = []
        for node in tops:
            distance = numpy.hypot(*(ground_xy - numpy.array(network.position[node], dtype=float)).T)
            sram_pairs[sram].append(locations.pair(node, grounds[int(numpy.argmin(distance))]))

    # Charge of each cell in a cycle, its time and its leakage
    # The busy factor scales the data power, all but the clock pins' internal energy. In the bound
    # case the lanes and window already switch on every cycle, so their factor is 1. The shift case reads
    # the same columns, which hold its own activity, and has no busy factors.
    bound = arguments.case in ("bound", "shift")
    scaled = {name: 1.0 if bound and name in BOUND_UNITS else value for name, value in factor.items()}
    events = []
    steady_list = []
    capacitor_list = []
    charge_by_unit = collections.Counter()
    clock_by_unit = collections.Counter()
    quiet_by_unit = collections.Counter()
    no_power = []
    no_arrival = 0
    instance_pair = {}
    own_by_unit = collections.Counter()
    for name, master, pair in placed:
        instance_pair[name] = pair
        if own[master]:
            capacitor_list.append((pair, own[master]))
            own_by_unit["decap" if master in decap else unit.get(name, "other physical")] += own[master]
        rows = power.get(name)
        if rows is None:
            if name in unit:
                no_power.append(name)
            continue
        row = rows[0]
        steady_list.append((pair, max(float(row["leakage_w"]), 0.0) / volts))
        internal = float(row["bound_internal_w" if bound else "internal_w"])
        dynamic = max(internal + float(row["bound_switching_w" if bound else "switching_w"]), 0.0)
        clock = min(max(float(row["clock_w"]), 0.0), dynamic)
        outputs_of = pins.get(name, [])
        if not outputs_of or dynamic == 0.0:
            continue
        name_unit = unit.get(name, "unassigned")
        charge = (clock + (dynamic - clock) * scaled.get(name_unit, 1.0)) / (volts * frequency)
        charge_by_unit[name_unit] += charge
        clock_by_unit[name_unit] += clock / (volts * frequency)
        slew = max(float(p["slew_ns"]) for p in outputs_of)
        if any(p["origin"] == "clock" for p in outputs_of):
            times = [float(outputs_of[0][edge]) for edge in ("rise_ns", "fall_ns") if outputs_of[0][edge]]
        else:
            times = [max((float(p[edge]) for p in outputs_of for edge in ("rise_ns", "fall_ns") if p[edge]),
                         default=None)]
            times = [t for t in times if t is not None]
        if not times:
            no_arrival += 1
            times = [0.0]
        for moment in times:
            events.append((pair, moment, 2 * slew, charge / len(times)))

    # Quiet-net credit: half the capacitance to ground of a net that holds its level through the cycle,
    # at its driver. Coupling to other signal nets holds no charge for the rails.
    coupling_total = 0.0
    ground_total = 0.0
    for name, outputs_of in pins.items():
        pair = instance_pair.get(name)
        if pair is None:
            continue
        name_unit = unit.get(name, "unassigned")
        for entry in outputs_of:
            if entry["origin"] == "clock":
                continue
            coupled = min(coupling.get(entry["net"], 0.0), float(entry["capacitance_f"]))
            ground = float(entry["capacitance_f"]) - coupled
            coupling_total += coupled
            ground_total += ground
            density = float(entry["bound_density_per_s" if bound else "density_per_s"])
            switching = min(1.0, density / frequency * scaled.get(name_unit, 1.0))
            credit = 0.5 * ground * (1.0 - switching)
            quiet_by_unit[name_unit] += credit
            capacitor_list.append((pair, credit))

    # At ss sign-off's own power table is the same corner and activity, so the timer's figures must agree with it
    if arguments.corner.startswith("ss_"):
        ours = sum(float(power[name][0]["internal_w"]) + float(power[name][0]["switching_w"])
                   for name in unit if name in power)
        theirs = sum(float(sram_power[name][0]["internal_w"]) + float(sram_power[name][0]["switching_w"])
                     for name in unit if name in sram_power)
        log(f"workload dynamic power of the logic cells: {ours * 1e3:.3f} mW here, {theirs * 1e3:.3f} mW in "
            f"{arguments.sram_power}")

    if no_power:
        fail(f"{len(no_power)} logic cells have no power figure in {arguments.power}, e.g. {no_power[0]}")

    # SRAMs: clock energy of the view after each clock pin's edge, the specification's power as steady current
    sram_scale = (volts / SRAM_POWER_VOLTS) ** 2
    for sram, pairs_of in sram_pairs.items():
        rows = sram_power.get(sram)
        if rows is None:
            fail(f"SRAM {sram} has no row in {arguments.sram_power}")
        clock_charge = float(rows[0]["internal_w"]) * sram_scale / (volts * frequency)
        edges = [float(c["arrival_ns"]) for c in clocks.get(sram, []) if c["arrival_ns"]]
        if not edges:
            fail(f"SRAM {sram} has no clock arrival in {arguments.sram_clocks}")
        charge_by_unit["sram"] += clock_charge
        for pair in pairs_of:
            for edge in edges:
                events.append((pair, edge + SRAM_PULSE_NS / 2, SRAM_PULSE_NS, clock_charge / len(edges) / len(pairs_of)))
            steady_list.append((pair, (SRAM_SPEC_W * sram_scale + float(rows[0]["leakage_w"])) / volts / len(pairs_of)))

    pair_count = len(locations.pairs)
    pair_nodes = numpy.array(list(locations.pairs)).T
    bins = round(arguments.period_ns / STEP_NS)
    event_pair, event_time, event_base, event_charge = (numpy.array(c) for c in zip(*events))
    which, bin_index, charge = triangle_bins(numpy.mod(event_time, arguments.period_ns), event_base, event_charge, bins)
    pulse = scipy.sparse.coo_matrix((charge, (event_pair[which].astype(int), bin_index)),
                                    shape=(pair_count, bins)).tocsr()
    steady = numpy.zeros(pair_count)
    for pair, current in steady_list:
        steady[pair] += current
    capacitance_of_pair = numpy.zeros(pair_count)
    for pair, value in capacitor_list:
        capacitance_of_pair[pair] += value
    used = numpy.flatnonzero(capacitance_of_pair > 0)
    capacitors = (pair_nodes[0][used], pair_nodes[1][used], capacitance_of_pair[used])
    decap_total = own_by_unit.pop("decap", 0.0)
    without = sorted(master for master in masters if own[master] is None)

    if arguments.provisional:
        activity = "PROVISIONAL: busy factor 1.0 for every unit"
    elif arguments.busy:
        activity = f"busy factors from {arguments.busy}"
    else:
        activity = "no busy factors"
    log(f"corner {arguments.corner}, {volts:.2f} V, {arguments.case} case, period {arguments.period_ns:g} ns, {activity}")
    log(f"{len(placed)} cells on {pair_count} supply locations, {len(events)} current pulses in "
        f"{bins} bins of {STEP_NS * 1000:.0f} ps; {no_arrival} switching cells without an arrival placed at 0 ns")
    log(f"decap {decap_total * 1e12:.1f} pF, quiet-net credit {sum(quiet_by_unit.values()) * 1e12:.1f} pF, "
        f"cells' own {sum(own_by_unit.values()) * 1e12:.1f} pF, steady current {steady.sum() * 1e3:.2f} mA")
    log(f"cells' own capacitance by unit (pF), each master's least over its held states at {arguments.corner} "
        f"from {arguments.cell_capacitance}:")
    for name, value in sorted(own_by_unit.items(), key=lambda item: -item[1]):
        log(f"  {name:14s} {value * 1e12:9.2f}")
    if without:
        log("  none for the masters without transistors: "
            + ", ".join(f"{master} ({masters[master]} cells)" for master in without))
    log(f"signal net capacitance {(ground_total + coupling_total) * 1e12:.1f} pF, of which "
        f"{coupling_total * 1e12:.1f} pF ({coupling_total / max(ground_total + coupling_total, 1e-30):.1%}) is coupling "
        f"between nets and left out of the credit")
    log("charge per cycle by unit (pC): total, clock pins' share, factor on the rest")
    for name, value in sorted(charge_by_unit.items(), key=lambda item: -item[1]):
        log(f"  {name:14s} {value * 1e12:9.2f} {clock_by_unit[name] * 1e12:9.2f}  x{scaled.get(name, 1.0):.3f}")
    log(f"  {'total':14s} {sum(charge_by_unit.values()) * 1e12:9.2f}; pulses bin to "
        f"{pulse.sum() * 1e12:.2f} pC")

    if arguments.spice:
        write_spice(arguments.spice, network, capacitors, pair_nodes, pulse, steady, volts, arguments.corner)

    static, worst, worst_time, by_cycle, dc, last_low = solve(network, capacitors, pair_nodes, pulse, steady, volts, log)
    log("worst droop by cycle (mV): " + ", ".join(f"{value * 1e3:.2f}" for value in by_cycle))
    log(f"static drop, worst location: {(volts - static.min()) * 1e3:.2f} mV; dynamic droop, worst location: "
        f"{worst.max() * 1e3:.2f} mV at {worst_time[worst.argmax()]:.2f} ns")

    # Results
    position = numpy.array(network.position, dtype=float) / scale
    net = numpy.array(network.net)
    keepout = design.keepout()
    numpy.savez(os.path.join(arguments.out, f"droop_{run}.npz"),
                x=(position[pair_nodes[0], 0] + position[pair_nodes[1], 0]) / 2,
                y=(position[pair_nodes[0], 1] + position[pair_nodes[1], 1]) / 2,
                static_mv=(volts - static) * 1e3, droop_mv=worst * 1e3, time_ns=worst_time,
                by_cycle_mv=numpy.array(by_cycle) * 1e3, volts=volts,
                vdd_drop_mv=(volts - dc[net == 0]).max() * 1e3, vss_rise_mv=dc[net == 1].max() * 1e3,
                die=numpy.array(grid.die) / scale, keepout=numpy.array(keepout if keepout else [numpy.nan] * 4),
                srams=numpy.array(list(sram_boxes.values())) / scale,
                provisional=arguments.provisional, case=arguments.case, nodes=len(network.position), resistors=len(network.resistors))
    with open(os.path.join(arguments.out, f"locations_{run}.tsv"), "w") as table:
        table.write("instance\tunit\tpair\n")
        for name, master, pair in placed:
            if name in unit:
                table.write(f"{name}\t{unit[name]}\t{pair}\n")
        for sram, pairs_of in sram_pairs.items():
            for pair in pairs_of:
                table.write(f"{sram}\tsram\t{pair}\n")
    log(f"finished in {time.time() - started:.0f} s")

    if arguments.spice:
        return compare_spice(arguments.spice, static, last_low, log)
    return 0


def compare_spice(deck, static, last_low, log):
    """Run the simulator on the deck and compare the lowest pair voltage of the last cycle with this solver's.
    They must agree within 5% of the droop plus 0.1 mV."""
    data = os.path.splitext(deck)[0] + ".data"
    result = subprocess.run(["ngspice", "-b", deck], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(data):
        fail(f"the simulator failed on {deck}: {result.stdout[-400:]} {result.stderr[-400:]}")
    rows = []
    for number, line in enumerate(open(data), 1):
        try:
            rows.append([float(word) for word in line.split()])
        except ValueError:
            fail(f"{data}:{number}: unparsed line: {line.strip()[:80]}")
    table = numpy.array(rows)
    if table.ndim != 2 or table.shape[1] != 2 * len(last_low) or len(table) < 100:
        fail(f"{data}: {table.shape} values, expected {2 * len(last_low)} columns over the last cycle")
    simulated = table[:, 1::2].min(axis=0)
    droop = static - last_low
    error = numpy.abs(simulated - last_low)
    allowed = 0.05 * droop + 1e-4
    worst = int(numpy.argmax(error / allowed))
    log(f"simulator against this solver over the last cycle, {len(last_low)} locations: worst droop "
        f"{droop.max() * 1e3:.3f} mV here, {(static - simulated).max() * 1e3:.3f} mV in the simulator; largest "
        f"difference {error.max() * 1e3:.3f} mV")
    if error[worst] > allowed[worst]:
        log(f"FAIL location {worst}: {simulated[worst]:.6f} V simulated, {last_low[worst]:.6f} V here")
        return 1
    log("PASS the solver matches the simulator")
    return 0


if __name__ == "__main__":
    sys.exit(main())
