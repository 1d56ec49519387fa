#!/usr/bin/env python3
"""Whether two LEF abstracts of a block hold the same pins and obstructions, in any order of pins."""

import argparse
import re
import sys


def blocks(path):
    """The text outside PIN blocks, in order, and each PIN block by name."""
    rest = []
    pins = {}
    current = None
    for line in open(path):
        match = re.match(r'^\s*PIN\s+(\S+)', line)
        if match and current is None:
            current = match.group(1)
            pins[current] = [line]
            continue
        if current is not None:
            pins[current].append(line)
            if re.match(rf'^\s*END\s+{re.escape(current)}\s*$', line):
                current = None
            continue
        rest.append(line)
    return rest, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('first')
    parser.add_argument('second')
    arguments = parser.parse_args()
    first_rest, first_pins = blocks(arguments.first)
    second_rest, second_pins = blocks(arguments.second)
    faults = []
    if first_rest != second_rest:
        faults.append('the header or the obstructions differ')
    for name in sorted(set(first_pins) | set(second_pins)):
        if first_pins.get(name) != second_pins.get(name):
            faults.append(f'pin {name} differs')
    if not first_pins:
        faults.append(f'no pins in {arguments.first}')
    for fault in faults:
        print(f'FAIL {fault}')
    print(f'{len(first_pins)} and {len(second_pins)} pins, {"equal" if not faults else "different"}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
