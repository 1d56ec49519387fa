"""Cells of LEF files with their pins, and pin positions on a placed instance."""

import collections

Pin = collections.namedtuple("Pin", "direction use box")
SUPPLY = ("POWER", "GROUND")


class Cell:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.origin = (0.0, 0.0)
        self.pins = {}

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin.direction == "INPUT" and pin.use not in SUPPLY]

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin.direction.startswith("OUTPUT")
                and pin.use not in SUPPLY]


def read_cells(paths):
    """Every MACRO of the files, by name. A pin's box holds all of its port rectangles."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        in_port = False
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and len(words) == 2:
                cell = Cell(words[1])
                cells[cell.name] = cell
            elif cell is None:
                continue
            elif key == "SIZE" and pin is None:
                cell.width, cell.height = float(words[1]), float(words[3])
            elif key == "ORIGIN" and pin is None:
                cell.origin = (float(words[1]), float(words[2]))
            elif key == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "box": None}
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and key == "PORT":
                in_port = True
            elif pin is not None and in_port and key == "RECT":
                x0, y0, x1, y1 = (float(w) for w in words[-4:])
                box = pin["box"]
                pin["box"] = (x0, y0, x1, y1) if box is None else (
                    min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
            elif key == "END" and len(words) == 1:
                in_port = False
            elif key == "END" and pin is not None and words[1] == pin["name"]:
                cell.pins[pin["name"]] = Pin(pin["direction"], pin["use"], pin["box"])
                pin = None
                in_port = False
            elif key == "END" and words[1] == cell.name:
                cell = None
    return cells


def placed_point(place, cell, x, y):
    """A point of a cell's box, lower left at (0, 0), on the die for a DEF placement (x, y, orientation) in um."""
    origin_x, origin_y, orient = place
    w, h = cell.width, cell.height
    turned = {
        "N": (x, y), "S": (w - x, h - y), "FN": (w - x, y), "FS": (x, h - y),
        "W": (h - y, x), "E": (y, w - x), "FW": (y, x), "FE": (h - y, w - x),
    }[orient]
    return origin_x + turned[0], origin_y + turned[1]


def pin_centre(place, cell, pin):
    box = cell.pins[pin].box
    x = (box[0] + box[2]) / 2 + cell.origin[0]
    y = (box[1] + box[3]) / 2 + cell.origin[1]
    return placed_point(place, cell, x, y)


def cell_centre(place, cell):
    return placed_point(place, cell, cell.width / 2, cell.height / 2)
