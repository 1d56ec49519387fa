#!/usr/bin/env python3
"""Measure every clock trunk net of a routed DEF against the Grade 1 trunk rule."""

import argparse
import math
import re
import sys
from collections import defaultdict

TREE_CELLS = re.compile(r"^sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|buf|inv|sdlclkp)_")
GATE_INPUT = {"sdlclkp": "CLK"}
BUCKET_UM = 10.0


def read_rule(path):
    """Trunk layers and scales as the Grade 1 script sets them."""
    text = open(path).read()
    layers = re.search(r"^set\s+clock_trunk_layers\s+\{([^}]*)\}", text, re.M).group(1).split()
    width = float(re.search(r"^set\s+clock_trunk_width_scale\s+(\S+)", text, re.M).group(1))
    spacing = float(re.search(r"^set\s+clock_trunk_spacing_scale\s+(\S+)", text, re.M).group(1))
    return layers, width, spacing


class Library:
    """Routing layers, vias and cell pins of the LEF files."""

    def __init__(self, paths):
        self.width = {}
        self.spacing = {}
        self.vias = {}
        self.sizes = {}
        self.pins = defaultdict(dict)
        for path in paths:
            self.read(path)

    def read(self, path):
        words = re.sub(r"#[^\n]*", "", open(path).read()).replace(";", " ; ").split()
        blocks = {"LAYER", "VIA", "VIARULE", "MACRO", "SITE", "UNITS", "PROPERTYDEFINITIONS", "NONDEFAULTRULE"}
        readers = {"LAYER": self.read_layer, "VIA": self.read_via, "MACRO": self.read_macro}
        i = 0
        while i < len(words):
            word = words[i]
            if word in blocks:
                name = words[i + 1] if word not in ("UNITS", "PROPERTYDEFINITIONS") else word
                end = i + 1
                while not (words[end] == "END" and words[end + 1] == name):
                    end += 1
                if word in readers:
                    readers[word](name, words[i + 2:end])
                i = end + 2
            elif word == "END" and i + 1 < len(words) and words[i + 1] == "LIBRARY":
                break
            else:
                while i < len(words) and words[i] != ";":
                    i += 1
                i += 1

    def read_layer(self, name, body):
        if "ROUTING" not in body:
            return
        if "WIDTH" in body:
            self.width[name] = float(body[body.index("WIDTH") + 1])
        if "SPACINGTABLE" in body:
            table = body[body.index("SPACINGTABLE"):]
            first = table.index("WIDTH")
            self.spacing[name] = float(table[first + 2])
        elif "SPACING" in body:
            self.spacing[name] = float(body[body.index("SPACING") + 1])

    def read_via(self, name, body):
        shapes = []
        layer = None
        for j, word in enumerate(body):
            if word == "LAYER":
                layer = body[j + 1]
            elif word == "RECT" and layer:
                x0, y0, x1, y1 = (float(v) for v in body[j + 1:j + 5])
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        self.vias[name] = shapes

    def read_macro(self, name, body):
        if "SIZE" in body:
            k = body.index("SIZE")
            self.sizes[name] = (float(body[k + 1]), float(body[k + 3]))
        j = 0
        while j < len(body):
            if body[j] == "PIN":
                pin = body[j + 1]
                stop = j + 2
                while not (body[stop] == "END" and body[stop + 1] == pin):
                    stop += 1
                part = body[j + 2:stop]
                direction = part[part.index("DIRECTION") + 1] if "DIRECTION" in part else "INPUT"
                boxes = []
                layer = None
                for k, word in enumerate(part):
                    if word == "LAYER":
                        layer = part[k + 1]
                    elif word == "RECT" and layer:
                        x0, y0, x1, y1 = (float(v) for v in part[k + 1:k + 5])
                        boxes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                self.pins[name][pin] = (direction, boxes)
                j = stop + 2
            else:
                j += 1


def place_box(box, x, y, orient, size):
    """A master's box moved to its placement; DEF places the lower left of the turned outline."""
    width, height = size
    x0, y0, x1, y1 = box
    if orient == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orient == "S":
        return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    if orient == "FN":
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    if orient == "FS":
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    raise ValueError(f"orientation {orient} is not handled")


def statements(words):
    out = []
    current = []
    for word in words:
        current.append(word)
        if word == ";":
            out.append(current)
            current = []
    return out


class Layout:
    """The parts of a routed DEF that the check needs, in microns."""

    def __init__(self, path, library):
        self.library = library
        text = open(path).read().replace(";", " ; ")
        self.units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        steps = re.findall(r"GCELLGRID\s+[XY]\s+\S+\s+DO\s+\d+\s+STEP\s+(\d+)", text)
        self.gcell = max(float(step) for step in steps) / self.units if steps else 1.5
        parts = {}
        for name in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            match = re.search(rf"^\s*{name}\s+\d+\s+;(.*?)^\s*END\s+{name}", text, re.M | re.S)
            parts[name] = statements(match.group(1).split()) if match else []
        self.vias = dict(library.vias)
        for words in parts["VIAS"]:
            self.read_via(words)
        self.rules = {}
        for words in parts["NONDEFAULTRULES"]:
            rule = {}
            for i, word in enumerate(words):
                if word == "LAYER":
                    layer = words[i + 1]
                    entry = rule.setdefault(layer, {})
                    for key in ("WIDTH", "SPACING"):
                        if key in words[i + 2:i + 8]:
                            k = words.index(key, i + 2)
                            entry[key] = float(words[k + 1]) / self.units
            self.rules[words[1]] = rule
        self.components = {}
        for words in parts["COMPONENTS"]:
            for key in ("PLACED", "FIXED"):
                if key in words:
                    k = words.index(key)
                    self.components[words[1]] = (words[2], float(words[k + 2]) / self.units,
                                                 float(words[k + 3]) / self.units, words[k + 5])
        self.ports = {}
        self.port_nets = {}
        for words in parts["PINS"]:
            if "LAYER" in words and ("PLACED" in words or "FIXED" in words):
                k = words.index("LAYER")
                layer = words[k + 1]
                x0, y0, x1, y1 = (float(words[k + n]) / self.units for n in (3, 4, 7, 8))
                key = "PLACED" if "PLACED" in words else "FIXED"
                p = words.index(key)
                x, y = float(words[p + 2]) / self.units, float(words[p + 3]) / self.units
                net = words[words.index("NET") + 1] if "NET" in words else words[1]
                self.ports[words[1]] = (layer, x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))
                self.port_nets[words[1]] = net
        self.special = []
        for words in parts["SPECIALNETS"]:
            self.special.extend(self.wires(words, special=True)[0])
        self.nets = {}
        for words in parts["NETS"]:
            self.nets[words[1]] = self.read_net(words)

    def read_via(self, words):
        name = words[1]
        shapes = []
        if "VIARULE" in words:
            def numbers(key, count):
                k = words.index(key)
                return [float(v) / self.units for v in words[k + 1:k + 1 + count]]
            k = words.index("LAYERS")
            bottom, cut, top = words[k + 1:k + 4]
            cut_x, cut_y = numbers("CUTSIZE", 2)
            space_x, space_y = numbers("CUTSPACING", 2)
            enclosure = numbers("ENCLOSURE", 4)
            rows, columns = (int(v) for v in words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3]) \
                if "ROWCOL" in words else (1, 1)
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            origin = numbers("ORIGIN", 2) if "ORIGIN" in words else [0.0, 0.0]
            offset = numbers("OFFSET", 4) if "OFFSET" in words else [0.0, 0.0, 0.0, 0.0]
            for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                cx, cy = origin[0] + ox, origin[1] + oy
                shapes.append((layer, cx - half_x - ex, cy - half_y - ey, cx + half_x + ex, cy + half_y + ey))
        else:
            for i, word in enumerate(words):
                if word == "RECT":
                    layer = words[i + 1]
                    x0, y0, x1, y1 = (float(words[i + n]) / self.units for n in (3, 4, 7, 8))
                    shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        self.vias[name] = shapes

    def wires(self, words, special=False, rule=None):
        """Segments (layer, box, width, centre line, tapered) and via pads (layer, box) of a net."""
        segments = []
        pads = []
        i = 0
        while i < len(words):
            if words[i] in ("ROUTED", "FIXED", "COVER", "NEW") and i + 1 < len(words) and words[i + 1] in self.library.width:
                layer = words[i + 1]
                i += 2
                width = None
                tapered = False
                if special:
                    width = float(words[i]) / self.units
                    i += 1
                points = []
                while i < len(words) and words[i] not in ("NEW", ";", "+"):
                    word = words[i]
                    if word == "TAPER":
                        tapered = True
                        i += 1
                    elif word == "TAPERRULE":
                        tapered = True
                        i += 2
                    elif word == "(":
                        close = words.index(")", i)
                        values = words[i + 1:close]
                        last = points[-1] if points else (0.0, 0.0, None)
                        x = last[0] if values[0] == "*" else float(values[0]) / self.units
                        y = last[1] if values[1] == "*" else float(values[1]) / self.units
                        extension = float(values[2]) / self.units if len(values) > 2 and values[2] != "*" else None
                        points.append((x, y, extension))
                        i = close + 1
                    elif word == "RECT":
                        close = words.index(")", i)
                        values = [w for w in words[i + 1:close + 1] if w not in ("(", ")")]
                        if len(values) < 4:
                            close = words.index(")", close + 1)
                            values = [w for w in words[i + 1:close + 1] if w not in ("(", ")")]
                        dx0, dy0, dx1, dy1 = (float(v) / self.units for v in values[:4])
                        x, y = points[-1][0], points[-1][1]
                        pads.append((layer, x + min(dx0, dx1), y + min(dy0, dy1), x + max(dx0, dx1), y + max(dy0, dy1)))
                        i = close + 1
                    elif word == "MASK":
                        i += 2
                    elif word in self.vias:
                        x, y = points[-1][0], points[-1][1]
                        for via_layer, x0, y0, x1, y1 in self.vias[word]:
                            pads.append((via_layer, x + x0, y + y0, x + x1, y + y1))
                        i += 1
                    else:
                        i += 1
                if width is None:
                    ndr = self.rules.get(rule, {}).get(layer, {}) if rule and not tapered else {}
                    width = ndr.get("WIDTH", self.library.width[layer])
                for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
                    if (x0, y0) == (x1, y1):
                        continue
                    half = width / 2
                    start = half if e0 is None or special else e0
                    end = half if e1 is None or special else e1
                    if special:
                        start = end = 0.0 if points else half
                    if y0 == y1:
                        low, high = sorted((x0, x1))
                        box = (low - start, y0 - half, high + end, y0 + half)
                    else:
                        low, high = sorted((y0, y1))
                        box = (x0 - half, low - start, x0 + half, high + end)
                    segments.append((layer, box, width, math.hypot(x1 - x0, y1 - y0), tapered))
            else:
                i += 1
        return [(s[0], *s[1]) for s in segments] + pads, segments, pads

    def read_net(self, words):
        connections = []
        i = 2
        while i < len(words) and words[i] == "(":
            close = words.index(")", i)
            connections.append((words[i + 1], words[i + 2]))
            i = close + 1
        rule = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else None
        shapes, segments, pads = self.wires(words, rule=rule)
        return {"connections": connections, "rule": rule, "shapes": shapes, "segments": segments, "pads": pads}

    def pin_boxes(self, name):
        boxes = []
        for instance, pin in self.nets[name]["connections"]:
            if instance == "PIN":
                if pin in self.ports:
                    boxes.append(self.ports[pin])
                continue
            master, x, y, orient = self.components[instance]
            size = self.library.sizes[master]
            for layer, *box in self.library.pins[master].get(pin, ("", []))[1]:
                boxes.append((layer, *place_box(box, x, y, orient, size)))
        return boxes


def tree_nets(layout, clocks):
    """Trunk and leaf nets of the clock trees, walked from the clock ports."""
    net_of = {}
    for name, net in layout.nets.items():
        for connection in net["connections"]:
            net_of[connection] = name
    kinds = {}
    pending = [net_of[("PIN", clock)] for clock in clocks if ("PIN", clock) in net_of]
    while pending:
        name = pending.pop()
        if name in kinds:
            continue
        kind = "trunk"
        loads = 0
        for instance, pin in layout.nets[name]["connections"]:
            if instance == "PIN":
                continue
            master = layout.components[instance][0]
            direction = layout.library.pins[master].get(pin, ("INPUT", []))[0]
            if direction != "INPUT":
                continue
            loads += 1
            match = TREE_CELLS.match(master)
            through = bool(match) and GATE_INPUT.get(match.group(1), pin) == pin
            if not through:
                kind = "leaf"
                continue
            for other, (pin_direction, _) in layout.library.pins[master].items():
                if pin_direction == "OUTPUT" and (instance, other) in net_of:
                    pending.append(net_of[(instance, other)])
        kinds[name] = kind if loads else "leaf"
    return kinds


def gap(a, b):
    dx = max(0.0, a[0] - b[2], b[0] - a[2])
    dy = max(0.0, a[1] - b[3], b[1] - a[3])
    return math.hypot(dx, dy)


def near(point, box, distance):
    x, y = point
    return box[0] - distance <= x <= box[2] + distance and box[1] - distance <= y <= box[3] + distance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="routed", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--rule", required=True, help="the Grade 1 script that sets the trunk rule")
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"], help="clock ports")
    parser.add_argument("--access", type=float,
                        help="reach from its pin of a pin-access wire, which may lie below the trunk layers "
                             "or taper to the minimum width, um; default one routing cell of the DEF")
    parser.add_argument("--report", help="table of every trunk net")
    parser.add_argument("--spots", help="list of the failing wires: net, layer, box in um, and the nets "
                                        "with wire on the trunk layers near it")
    parser.add_argument("--around", type=float, default=1.0, help="how near, in um, for --spots")
    arguments = parser.parse_args()

    trunk_layers, width_scale, spacing_scale = read_rule(arguments.rule)
    library = Library(arguments.lef)
    layout = Layout(arguments.routed, library)
    # The router narrows a rule's wire to the default width inside the routing cell that holds a pin
    reach = arguments.access if arguments.access is not None else layout.gcell
    kinds = tree_nets(layout, arguments.clocks)
    trunks = sorted(name for name, kind in kinds.items() if kind == "trunk")

    # Shapes of every other net on the trunk layers, bucketed for the spacing search
    buckets = defaultdict(list)

    def add(owner, shape):
        layer, x0, y0, x1, y1 = shape
        if layer not in trunk_layers:
            return
        for bx in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
            for by in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
                buckets[(layer, bx, by)].append((owner, (x0, y0, x1, y1)))

    for name, net in layout.nets.items():
        for shape in net["shapes"]:
            add(name, shape)
    for shape in layout.special:
        add("(supply)", shape)
    for port, shape in layout.ports.items():
        add(layout.port_nets[port], shape)

    failed = 0
    lines = []
    spots = []
    header = (f"{'net':40s} {'trunk um':>9s} {'access um':>9s} {'other um':>9s} {'min width':>9s} "
              f"{'min space':>9s}  verdict")
    lines.append(header)
    for name in trunks:
        net = layout.nets[name]
        faults = []
        pins = layout.pin_boxes(name)
        on_trunk = 0.0
        elsewhere = 0.0
        access_length = 0.0
        least_width = math.inf
        least_space = math.inf
        for layer, box, width, length, tapered in net["segments"]:
            ends = ((box[0], box[1]), (box[2], box[3]))
            at_pin = all(any(near(end, pin[1:], reach) for pin in pins) for end in ends)
            if at_pin and (tapered or layer not in trunk_layers):
                access_length += length
                continue
            if layer in trunk_layers:
                on_trunk += length
                least_width = min(least_width, width)
                needed_width = width_scale * library.width[layer]
                if width < needed_width - 1e-6:
                    faults.append(f"{layer} width {width:.3f} um, under {needed_width:.3f}")
                    spots.append((name, layer, box))
                needed_space = spacing_scale * library.spacing[layer]
                margin = needed_space + 1e-6
                for bx in range(int((box[0] - margin) // BUCKET_UM), int((box[2] + margin) // BUCKET_UM) + 1):
                    for by in range(int((box[1] - margin) // BUCKET_UM), int((box[3] + margin) // BUCKET_UM) + 1):
                        for owner, other in buckets.get((layer, bx, by), []):
                            if owner == name:
                                continue
                            distance = gap(box, other)
                            least_space = min(least_space, distance)
                            if distance < needed_space - 1e-6:
                                faults.append(f"{layer} {distance:.3f} um from {owner}, under {needed_space:.3f}")
                                spots.append((name, layer, box))
            else:
                elsewhere += length
                faults.append(f"{layer} wire of {length:.2f} um away from the pins")
                spots.append((name, layer, box))
        if not net["segments"] and not net["pads"]:
            faults.append("no wires")
        verdict = "PASS" if not faults else "FAIL"
        failed += bool(faults)
        width_text = f"{least_width:.3f}" if least_width < math.inf else "-"
        space_text = f"{least_space:.3f}" if least_space < math.inf else "-"
        lines.append(f"{name:40s} {on_trunk:9.1f} {access_length:9.1f} {elsewhere:9.1f} {width_text:>9s} "
                     f"{space_text:>9s}  {verdict}")
        for fault in sorted(set(faults))[:10]:
            lines.append(f"    {fault}")

    rule = ", ".join(f"{layer} width {width_scale * library.width[layer]:.3f} space {spacing_scale * library.spacing[layer]:.3f}"
                     for layer in trunk_layers)
    lines.append(f"rule: {rule}; pin access within {reach:.2f} um of a pin")
    lines.append(f"trunk nets {len(trunks)}, leaf nets {len(kinds) - len(trunks)}, failed {failed}")
    if not trunks:
        lines.append("FAIL no trunk net found")
        failed += 1
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text + "\n")
    if arguments.spots:
        with open(arguments.spots, "w") as handle:
            for net, layer, box in sorted(set(spots)):
                around = set()
                for other_layer in trunk_layers:
                    reach = arguments.around
                    for bx in range(int((box[0] - reach) // BUCKET_UM), int((box[2] + reach) // BUCKET_UM) + 1):
                        for by in range(int((box[1] - reach) // BUCKET_UM), int((box[3] + reach) // BUCKET_UM) + 1):
                            for owner, other in buckets.get((other_layer, bx, by), []):
                                if owner not in (net, "(supply)") and gap(box, other) < reach:
                                    around.add(owner)
                names = " ".join(sorted(around))
                handle.write(f"{net} {layer} {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} {names}\n".rstrip() + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
