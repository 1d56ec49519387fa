#!/usr/bin/env python3
"""Signal pins of a DEF in order along each edge, with layer, positions and pitch, as an RST table."""

import argparse
import re
import sys

import pin_table

EDGE_ORDER = ("west", "south", "east", "north")


def runs_of(pins, tolerance=0.001):
    """Pins of one edge and layer, sorted, cut into runs of constant pitch. A lone pin starts a run
    with the next one only if that one is nearer to it than to its own follower."""
    runs = []
    for index, (position, name) in enumerate(pins):
        if runs:
            run = runs[-1]
            step = position - run[-1][0]
            if len(run) > 1:
                joins = abs(step - (run[1][0] - run[0][0])) < tolerance
            else:
                following = pins[index + 1][0] - position if index + 1 < len(pins) else float("inf")
                joins = step <= following + tolerance
            if joins:
                run.append((position, name))
                continue
        runs.append([(position, name)])
    return runs


def names_of(run):
    """Names of a run, with three or more bits of a bus in a row as 'bus[a] to bus[b]'."""
    words = []
    index = 0
    while index < len(run):
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", run[index][1])
        end = index
        if bit:
            step = None
            while end + 1 < len(run):
                following = re.fullmatch(r"(\w+)\[(\d+)\]", run[end + 1][1])
                if not following or following[1] != bit[1]:
                    break
                gap = int(following[2]) - int(re.fullmatch(r"\w+\[(\d+)\]", run[end][1])[1])
                if gap not in (1, -1) or (step is not None and gap != step):
                    break
                step = gap
                end += 1
        if end - index >= 2:
            words.append(f"``{run[index][1]}`` to ``{run[end][1]}``")
        else:
            words += [f"``{name}``" for _, name in run[index:end + 1]]
        index = end + 1
    return ", ".join(words)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="DEF")
    arguments = parser.parse_args()

    design = pin_table.Pins(arguments.def_path)
    by_edge = {}
    for name, found in design.pins.items():
        if not found or not found[1]:
            print(f"pin order: {name} is not placed", file=sys.stderr)
            return 1
        layer, box = found
        edge, position = design.edge_and_position(box)
        by_edge.setdefault((edge, layer), []).append((position, name))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for heading in ("Edge", "Layer", "Pins, in order", "First (um)", "Last (um)", "Pitch (um)"):
        print(f"   {'*' if heading == 'Edge' else ' '} - {heading}")
    for edge, layer in sorted(by_edge, key=lambda key: (EDGE_ORDER.index(key[0]), key[1])):
        for run in runs_of(sorted(by_edge[(edge, layer)])):
            pitch = f"{run[1][0] - run[0][0]:.2f}" if len(run) > 1 else ""
            cells = (edge, layer, names_of(run), f"{run[0][0]:.2f}", f"{run[-1][0]:.2f}", pitch)
            for column, cell in enumerate(cells):
                print(f"   {'*' if column == 0 else ' '} - {cell}".rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
