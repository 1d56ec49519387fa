#!/usr/bin/env python3
"""Hold the signal pins of an ofe DEF to the pin table: edge, layer, position and bus order."""

import argparse
import re
import sys

# Margins of the pin rules
CORNER_UM = 60.0
KEEPOUT_UM = 60.0
KEEPOUT_SHARE = 0.2

HEADER = ["group", "edge", "layer", "first_um", "pitch_um", "pins", "faces"]
EDGES = ("west", "east", "south")


class TableError(Exception):
    pass


class Group:
    def __init__(self, name, edge, layer, first, pitch, pins, faces):
        self.name = name
        self.edge = edge
        self.layer = layer
        self.first = first
        self.pitch = pitch
        self.pins = pins
        self.faces = faces

    def position(self, index):
        return self.first + index * self.pitch


def expand_pins(field):
    """Pin names of a table field, with a bus range such as grid_data[0:31] in the order written."""
    pins = []
    for word in field.split():
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
        if bus:
            start, stop = int(bus[2]), int(bus[3])
            step = 1 if stop >= start else -1
            pins += [f"{bus[1]}[{bit}]" for bit in range(start, stop + step, step)]
        elif re.fullmatch(r"\w+(\[\d+\])?", word):
            pins.append(word)
        else:
            raise TableError(f"'{word}' is neither a pin nor a bus range")
    return pins


def read_table(path):
    groups = []
    header = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                if fields != HEADER:
                    raise TableError(f"{path}:{number}: header is not {' '.join(HEADER)}")
                header = fields
                continue
            if len(fields) != len(HEADER):
                raise TableError(f"{path}:{number}: {len(fields)} fields, {len(HEADER)} expected")
            name, edge, layer, first, pitch, pins, faces = fields
            if edge not in EDGES:
                raise TableError(f"{path}:{number}: no pins on edge '{edge}'")
            try:
                first, pitch = float(first), float(pitch)
            except ValueError:
                raise TableError(f"{path}:{number}: position '{first}' or pitch '{pitch}' is not a number")
            if pitch <= 0:
                raise TableError(f"{path}:{number}: pitch {pitch} is not positive")
            try:
                pins = expand_pins(pins)
            except TableError as error:
                raise TableError(f"{path}:{number}: {error}")
            groups.append(Group(name, edge, layer, first, pitch, pins, faces))
    if not groups:
        raise TableError(f"{path}: no groups")
    return groups


def statements(path, section):
    """Statements of one DEF section, each as a list of words."""
    found = []
    inside = False
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section and not statement:
                return found
            statement += words
            if statement[-1].endswith(";"):
                found.append(statement)
                statement = []
    raise ValueError(f"{path}: no complete {section} section")


def header_statements(path):
    """Statements ahead of the first section: units, die area and tracks."""
    found = []
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES"):
                break
            statement += words
            if statement[-1].endswith(";"):
                found.append(statement)
                statement = []
    return found


def orient_box(box, orient):
    """Pin shape turned by the pin's orientation about its origin."""
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
    }[orient]
    corners = [turn(box[0], box[1]), turn(box[2], box[3])]
    return (min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[0] for c in corners), max(c[1] for c in corners))


class Pins:
    """Die, track pitches and signal pins of a DEF, in um."""

    def __init__(self, path):
        self.units = None
        self.die = None
        self.pitch = {}
        for words in header_statements(path):
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "TRACKS":
                step = float(words[words.index("STEP") + 1])
                for layer in words[words.index("LAYER") + 1:]:
                    if layer != ";":
                        self.pitch[(layer, words[1])] = step
        if self.units is None or self.die is None:
            raise ValueError(f"{path}: no UNITS or DIEAREA")
        self.die = tuple(value / self.units for value in self.die)
        self.pitch = {key: step / self.units for key, step in self.pitch.items()}

        self.pins = {}
        for words in statements(path, "PINS"):
            uses = {words[i + 1] for i, word in enumerate(words[:-1]) if word == "USE"}
            if "SPECIAL" in words or uses & {"POWER", "GROUND"}:
                continue
            name = words[1].replace("\\", "")
            if "LAYER" not in words:
                self.pins[name] = None
                continue
            at = words.index("LAYER")
            layer = words[at + 1]
            brace = words.index("(", at)
            shape = [float(words[brace + i]) / self.units for i in (1, 2, 5, 6)]
            place = [i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "COVER")]
            if not place:
                self.pins[name] = (layer, None)
                continue
            i = place[0]
            x, y = float(words[i + 2]) / self.units, float(words[i + 3]) / self.units
            box = orient_box(shape, words[i + 5])
            self.pins[name] = (layer, (x + box[0], y + box[1], x + box[2], y + box[3]))

    def edge_and_position(self, box):
        """Nearest die edge of a pin shape, and its centre along that edge."""
        x0, y0, x1, y1 = self.die
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance = {"west": box[0] - x0, "east": x1 - box[2], "south": box[1] - y0, "north": y1 - box[3]}
        edge = min(distance, key=distance.get)
        return edge, (cy if edge in ("west", "east") else cx)

    def track_pitch(self, layer, edge):
        return self.pitch.get((layer, "Y" if edge in ("west", "east") else "X"))


def listing(faults, shown=6):
    more = f"; and {len(faults) - shown} more" if len(faults) > shown else ""
    return "; ".join(faults[:shown]) + more


def group_faults(group, design):
    """One verdict for a group: every pin on its edge and layer, within half a track, in bit order."""
    faults = []
    measured = []
    for index, name in enumerate(group.pins):
        wanted = group.position(index)
        found = design.pins.get(name, ())
        if found == ():
            faults.append(f"{name} not in the DEF")
            continue
        if found is None or found[1] is None:
            faults.append(f"{name} not placed")
            continue
        layer, box = found
        edge, position = design.edge_and_position(box)
        if edge != group.edge or layer != group.layer:
            faults.append(f"{name} on the {edge} edge on {layer}")
            continue
        pitch = design.track_pitch(layer, edge)
        if pitch is None:
            faults.append(f"{name}: the DEF has no {layer} tracks")
            continue
        if abs(position - wanted) > pitch / 2:
            faults.append(f"{name} at {position:.2f} um, table {wanted:.2f}")
        measured.append((name, position))
    for (before, low), (after, high) in zip(measured, measured[1:]):
        if high <= low:
            faults.append(f"{after} before {before}")
    axis = "y" if group.edge in ("west", "east") else "x"
    last = group.position(len(group.pins) - 1)
    if len(group.pins) == 1:
        text = f"{group.name}: 1 pin on the {group.edge} edge, {group.layer}, {axis} {group.first:.2f} um"
    else:
        text = (f"{group.name}: {len(group.pins)} pins on the {group.edge} edge, {group.layer}, "
                f"{axis} {group.first:.2f} to {last:.2f} um at {group.pitch:.2f} um")
    if faults:
        return False, f"{text}: {listing(faults)}"
    return True, text if len(group.pins) == 1 else f"{text}, in bit order"


def margin_faults(groups, design):
    """Corner and keep-out margins of the table's own positions."""
    x0, y0, x1, y1 = design.die
    keepout = (x1 - KEEPOUT_SHARE * (x1 - x0), y1 - KEEPOUT_SHARE * (x1 - x0))
    faults = []
    for group in groups:
        length = (y1 - y0) if group.edge in ("west", "east") else (x1 - x0)
        for index, name in enumerate(group.pins):
            position = group.position(index)
            if position < CORNER_UM or position > length - CORNER_UM:
                faults.append(f"{name} {min(position, length - position):.2f} um from a corner")
            if group.edge == "east" and keepout[1] - position < KEEPOUT_UM:
                faults.append(f"{name} {keepout[1] - position:.2f} um below the keep-out")
    text = f"margins: every pin {CORNER_UM:.0f} um from the die corners and {KEEPOUT_UM:.0f} um from the keep-out"
    return (False, f"{text}: {listing(faults)}") if faults else (True, text)


def pin_faults(def_path, table_path):
    """Verdicts (passed, text) of a DEF's pins against the table: one a group, then ports and margins."""
    try:
        groups = read_table(table_path)
        design = Pins(def_path)
    except (OSError, ValueError, IndexError, KeyError, TableError) as error:
        return [(False, f"pin table: {error}")]
    verdicts = [group_faults(group, design) for group in groups]

    listed = {}
    twice = []
    for group in groups:
        for name in group.pins:
            if name in listed:
                twice.append(f"{name} in {listed[name]} and {group.name}")
            listed[name] = group.name
    unlisted = sorted(set(design.pins) - set(listed))
    faults = twice + [f"{name} not in the table" for name in unlisted]
    text = f"ports: {len(design.pins)} signal pins in the DEF, {len(listed)} in the table, each once"
    verdicts.append((False, f"{text}: {listing(faults)}") if faults else (True, text))

    verdicts.append(margin_faults(groups, design))
    return verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF with a PINS section")
    parser.add_argument("--table", required=True, help="pin table")
    arguments = parser.parse_args()

    verdicts = pin_faults(arguments.def_path, arguments.table)
    for passed, text in verdicts:
        print(("PASS " if passed else "FAIL ") + text)
    failed = sum(1 for passed, text in verdicts if not passed)
    print(f"pin table: {len(verdicts)} checks, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
