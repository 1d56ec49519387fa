#!/usr/bin/env python3
"""Hand-off views against the routed block: port timing by mode and corner, the views' arcs, abstract
pins and keep-out."""
import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
import em_grid  # noqa: E402
import supply_pins  # noqa: E402

KINDS = {"input": ("setup", "hold"), "output": ("late", "early")}
ARC_KINDS = ("setup", "hold", "late", "early")
# Pins that each mode holds constant by case analysis, so that its views must give them no arc
CONSTANT = {"func": ("scan_en", "test_mode"), "shift": ("scan_en", "test_mode", "rst_n", "presetn")}
OBSTRUCTED = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"
results = []


def cannot_run(text):
    print(f"check_views: {text}", file=sys.stderr)
    sys.exit(2)


def verdict(passed, text):
    results.append(("PASS" if passed else "FAIL") + " " + text)


def read_timing(path):
    """Port figures {(kind, port, clock): value or None} and the mode lines of a timing file."""
    figures, modes = {}, []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 5 and words[0] in KINDS:
            for kind, value in zip(KINDS[words[0]], words[3:]):
                figures[(kind, words[1], words[2])] = None if value == "-" else float(value)
        elif len(words) == 6 and words[0] == "mode" and words[2] == "setup" and words[4] == "hold":
            modes.append((words[1], float(words[3]), float(words[5])))
        else:
            cannot_run(f"{path}:{number}: unreadable line: {line}")
    if not figures:
        cannot_run(f"{path} holds no port figures")
    return figures, modes


def read_arcs(path):
    """Arcs of a timing view as the timer read them: {pin: {kind: {related pins}}}."""
    arcs = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 4 or words[0] != "arc":
            cannot_run(f"{path}:{number}: unreadable line: {line}")
        _, start, end, kind = words
        # A check belongs to its data pin, a clock-to-output arc to its output
        pin, related = (end, start) if kind in ARC_KINDS else (start, end)
        arcs.setdefault(pin, {}).setdefault(kind, set()).add(related)
    if not arcs:
        cannot_run(f"{path} holds no arcs")
    return arcs


def check_arcs(label, mode, arcs, ports):
    """Arcs of the view in its mode: none on the pins held constant, and in shift every scan port timed."""
    counts = {kind: sum(1 for kinds in arcs.values() for related in kinds.get(kind, ())) for kind in ARC_KINDS}
    held = [pin for pin in CONSTANT[mode] if pin in arcs]
    verdict(not held, f"{label}: no arc on {', '.join(CONSTANT[mode])}, held by case analysis"
            + (f" (arcs on {', '.join(held)})" if held else ""))
    if mode == "shift":
        scan_in = sorted(port for port in ports if port.startswith("scan_in["))
        scan_out = sorted(port for port in ports if port.startswith("scan_out["))
        untimed = [port for port in scan_in if not {"setup", "hold"} <= arcs.get(port, {}).keys()]
        untimed += [port for port in scan_out if not {"late", "early"} <= arcs.get(port, {}).keys()]
        verdict(scan_in and scan_out and not untimed,
                f"{label}: setup and hold on {len(scan_in)} scan_in, clock to output late and early on "
                f"{len(scan_out)} scan_out" + (f" (missing on {', '.join(untimed)})" if untimed else ""))
    return counts


def read_abstract(path):
    """Size, pin shapes {(name, layer, box)}, obstructions [(layer, box)] and database units per um as the
    timer read them."""
    size, pins, obstructions, units = None, set(), [], None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if words[0] == "size" and len(words) == 4:
            size = (int(words[1]), int(words[2]))
            units = float(words[3])
        elif words[0] == "pin" and len(words) == 7:
            pins.add((words[1], words[2], tuple(map(int, words[3:]))))
        elif words[0] == "obs" and len(words) == 6:
            obstructions.append((words[1], tuple(map(int, words[2:]))))
        else:
            cannot_run(f"{path}:{number}: unreadable line: {line}")
    if size is None or not pins:
        cannot_run(f"{path} has no size or no pins")
    return size, pins, obstructions, units


def read_def(path):
    """Die, pin shapes {(name, layer, box)} and hard placement blockages of a DEF."""
    text = Path(path).read_text()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    blockages = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    if not die or not section or not blockages:
        cannot_run(f"{path} lacks DIEAREA, PINS or BLOCKAGES")
    pins = set()
    for block in re.split(r"\n\s*- ", "\n" + section[1])[1:]:
        name = block.split()[0].replace("\\", "")
        for port in block.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place or place[3] != "N":
                cannot_run(f"pin {name} has no placement in orientation N")
            x, y = int(place[1]), int(place[2])
            for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                pins.add((name, layer, (x + int(x0), y + int(y0), x + int(x1), y + int(y1))))
    keepouts = [tuple(map(int, found)) for found in re.findall(
        r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", blockages[1])]
    return tuple(map(int, die.groups())), pins, keepouts


def read_landings(path, pins):
    """met5 of the supply via arrays that reaches beyond the supply pins: the boxes and their area
    outside the pins."""
    supply = em_grid.read_def(path, ("VDD", "VSS"))
    landings, outside = [], 0
    for net, placed in supply["placed_vias"].items():
        own = [box for name, layer, box in pins if name == net and layer == SUPPLY_LAYER]
        for via, (x, y) in placed:
            for layer, shape in supply["vias"][via]["shapes"]:
                box = (round(x + shape[0]), round(y + shape[1]), round(x + shape[2]), round(y + shape[3]))
                if layer != SUPPLY_LAYER or any(overlap(box, pin) == area(box) for pin in own):
                    continue
                landings.append(box)
                outside += area(box) - sum(overlap(box, pin) for pin in own)
    return landings, outside


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def union_area(boxes):
    """Area that the rectangles cover together: a met4 supply pin's stub at the edge lies on its strap."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= x0 and box[2] >= x1)
        covered, top = 0, None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        total += covered * (x1 - x0)
    return total


def check_abstract(label, abstract, layout, landings, supply_layers):
    size, pins, obstructions, units = abstract
    die, def_pins, keepouts = layout
    verdict(size == (die[2] - die[0], die[3] - die[1]), f"{label}: size {size} is the die {die}")

    # Pins, name, layer and position
    missing = sorted(def_pins - pins)
    extra = sorted(pins - def_pins)
    for name, layer, box in missing[:20]:
        verdict(False, f"{label}: pin {name} {layer} {box} of the DEF is not in the abstract")
    for name, layer, box in extra[:20]:
        verdict(False, f"{label}: pin {name} {layer} {box} of the abstract is not in the DEF")
    names = {name for name, _, _ in def_pins}
    verdict(not missing and not extra,
            f"{label}: {len(names)} pins, {len(def_pins)} shapes, equal to the DEF's in name, layer and position")
    supplies = {name for name, layer, _ in pins if layer == SUPPLY_LAYER}
    verdict(supplies == {"VDD", "VSS"}, f"{label}: supply pins on {SUPPLY_LAYER}: {sorted(supplies)}")

    # Pins by layer and edge: supply pins on the settings' layers, met4 only at the north and south
    # edges, and signal pins on met3 at the west and east edges and met2 at the south edge
    sides = supply_pins.supply_pin_faults(pins, die, supply_layers, units)
    sides += supply_pins.signal_pin_faults(pins, die, units)
    verdict(all(passed for passed, _ in sides),
            f"{label}: pins by layer and edge: " + "; ".join(text for _, text in sides))

    # Keep-out free on every layer
    verdict(len(keepouts) > 0, f"{label}: {len(keepouts)} keep-outs in the DEF")
    inside = [(layer, box) for layer, box in obstructions if any(overlap(box, keep) for keep in keepouts)]
    inside += [(layer, box) for _, layer, box in pins if any(overlap(box, keep) for keep in keepouts)]
    verdict(not inside, f"{label}: no obstruction or pin inside the keep-out ({len(inside)} found)")

    # Obstructions: the die less keep-out and pins, on met1 to met4, and on the supply layer nothing
    # but the landings of the supply via arrays outside the pins, where the layout has them
    layers = sorted({layer for layer, _ in obstructions})
    if landings is None:
        verdict(SUPPLY_LAYER not in layers, f"{label}: no obstruction on {SUPPLY_LAYER}")
    else:
        boxes, expected = landings
        found = [box for layer, box in obstructions if layer == SUPPLY_LAYER]
        holes = [box for _, layer, box in pins if layer == SUPPLY_LAYER]
        stray = sum(1 for a in found if not any(overlap(a, b) == area(a) for b in boxes))
        on_pins = sum(1 for a in found for b in holes if overlap(a, b))
        covered = sum(area(box) for box in found)
        verdict(boxes and not stray and not on_pins and covered == expected,
                f"{label}: {SUPPLY_LAYER} obstructed on {len(boxes)} landings of the supply via arrays, "
                f"{covered / 1e6:.1f} of {expected / 1e6:.1f} um2 outside the pins, {stray} elsewhere, "
                f"{on_pins} on pins")
    for layer in OBSTRUCTED:
        boxes = [box for found, box in obstructions if found == layer]
        holes = [box for _, found, box in pins if found == layer]
        crossing = sum(1 for i, a in enumerate(boxes) for b in boxes[i + 1:] if overlap(a, b))
        on_pins = sum(1 for a in boxes for b in holes if overlap(a, b))
        outside = sum(1 for a in boxes if overlap(a, die) != area(a))
        free = area(die) - sum(overlap(die, keep) for keep in keepouts) - union_area(holes)
        covered = sum(area(box) for box in boxes)
        verdict(boxes and not crossing and not on_pins and not outside and covered == free,
                f"{label}: {layer} obstructed outside the keep-out and pins, {len(boxes)} rectangles, "
                f"{covered / 1e6:.1f} of {free / 1e6:.1f} um2, {on_pins} on pins, {crossing} overlapping")
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--view", nargs=4, action="append", required=True, metavar=("MODE", "CORNER", "FLAT", "MODEL"),
                        help="a timing view: its mode (func or shift), corner, and the flat and model port figures")
    parser.add_argument("--report", required=True)
    parser.add_argument("--settings", nargs="+", default=[],
                        help="the flow's settings.tcl, then any files that override some of its values; they name "
                        "the supply pin layers")
    parser.add_argument("--landings", action="store_true",
                        help="the layout has supply via arrays whose met5 reaches beyond the pins")
    args = parser.parse_args()

    layout = read_def(args.def_file)
    settings = {}
    for path in args.settings:
        check_floorplan.read_settings(path, settings)
    supply_layers = supply_pins.supply_layers(settings)
    landings = read_landings(args.def_file, layout[1]) if args.landings else None
    table = []
    arc_table = []
    notes = []
    for mode, corner, flat_file, model_file in args.view:
        if mode not in CONSTANT:
            cannot_run(f"unknown mode {mode}")
        label = f"{mode} {corner}"
        flat, modes = read_timing(flat_file)
        model, model_modes = read_timing(model_file)
        if model_modes or [found[0] for found in modes] != [mode]:
            cannot_run(f"the flat side has the mode line of {mode} only, the model side none ({label})")
        for _, setup, hold in modes:
            notes.append(f"{label}: hand-off constraints from the views folder, worst setup {setup:+.3f} ns, hold {hold:+.3f} ns")

        # Port figures, view against flat
        verdict(flat.keys() == model.keys(), f"{label}: the same ports and clocks on both sides ({len(flat)} figures)")
        worst = {kind: (0.0, "-") for pair in KINDS.values() for kind in pair}
        counts = dict.fromkeys(worst, 0)
        for key in sorted(flat.keys() & model.keys()):
            kind, port, clock = key
            a, b = flat[key], model[key]
            if a is None and b is None:
                continue
            if a is None or b is None:
                verdict(False, f"{label}: {kind} {port} ({clock}) {'only in the view' if a is None else 'missing from the view'}")
                continue
            counts[kind] += 1
            difference = b - a
            if abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, f"{port} ({clock})")
            if abs(difference) > args.tolerance:
                verdict(False, f"{label}: {kind} {port} ({clock}) view {b:.4f} flat {a:.4f} ns, off by {difference:+.4f}")
        for kind, (difference, where) in worst.items():
            verdict(counts[kind] > 0 and abs(difference) <= args.tolerance,
                    f"{label}: {kind} of {counts[kind]} ports within {args.tolerance:.3f} ns, worst {difference:+.4f} at {where}")
            table.append((mode, corner, kind, counts[kind], difference, where))

        # Arcs of the view in its mode
        ports = {port for _, port, _ in flat}
        arc_counts = check_arcs(label, mode, read_arcs(Path(model_file).with_suffix(".arcs.txt")), ports)
        arc_table.append((mode, corner, arc_counts))

        # Abstract as read beside the timing view
        lef_file = Path(model_file).with_suffix(".lef.txt")
        layers = check_abstract(f"{label} abstract", read_abstract(lef_file), layout, landings, supply_layers)
        notes.append(f"{label} abstract: obstruction layers {' '.join(layers)}")

    failed = sum(1 for line in results if line.startswith("FAIL"))
    lines = results + [""] + [f"note: {note}" for note in notes] + [""]
    lines.append(f"{'mode':<6} {'corner':<14} {'figure':<6} {'ports':>5} {'worst view - flat, ns':>22}  at")
    for mode, corner, kind, count, difference, where in table:
        lines.append(f"{mode:<6} {corner:<14} {kind:<6} {count:>5} {difference:>+22.4f}  {where}")
    lines += ["", f"{'mode':<6} {'corner':<14} " + " ".join(f"{kind + ' arcs':>11}" for kind in ARC_KINDS)]
    for mode, corner, arc_counts in arc_table:
        lines.append(f"{mode:<6} {corner:<14} " + " ".join(f"{arc_counts[kind]:>11}" for kind in ARC_KINDS))
    lines += ["", f"{len(results) - failed} passed, {failed} failed"]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("PASS")))
    return 1 if failed else 0


if __name__ == "__main__":
    # A crash or a missing file is no verdict: exit 2, apart from the 1 of a failed check
    try:
        status = main()
    except (OSError, ValueError, IndexError, em_grid.InputError) as error:
        cannot_run(str(error))
    sys.exit(status)
