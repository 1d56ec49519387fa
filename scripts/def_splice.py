#!/usr/bin/env python3
"""Put the wiring of some nets from one DEF into another of the same design."""

import argparse
import re
import sys


def net_entries(path):
    """Each net's text in the NETS section, by name, and the file's lines around that section."""
    lines = open(path).read().split('\n')
    start = next(index for index, line in enumerate(lines) if line.startswith('NETS '))
    end = next(index for index, line in enumerate(lines) if line.startswith('END NETS'))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r'^    - (\S+)', line)
        if match:
            current = match.group(1)
            entries[current] = []
            order.append(current)
        entries[current].append(line)
    return lines[:start + 1], order, entries, lines[end:]


def section(path, name):
    text = open(path).read()
    match = re.search(rf'^{name} .*?^END {name}$', text, re.S | re.M)
    return match.group(0) if match else ''


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--into', required=True, help='the DEF that takes the wiring')
    parser.add_argument('--wiring', required=True, help='the DEF that holds the new wiring')
    parser.add_argument('--nets', required=True, help='file with one net name a line')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    if section(arguments.into, 'VIAS') != section(arguments.wiring, 'VIAS'):
        sys.exit('FAIL: the two DEF files define different vias')
    head, order, entries, tail = net_entries(arguments.into)
    _, _, routed, _ = net_entries(arguments.wiring)
    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    replaced = 0
    for name in names:
        key = name
        if key not in entries or key not in routed:
            sys.exit(f'FAIL: net {name} is missing from one of the DEF files')
        if entries[key][0].split('+')[0].rstrip(' ;') != routed[key][0].split('+')[0].rstrip(' ;'):
            sys.exit(f'FAIL: net {name} has other pins in the two DEF files')
        if any('ROUTED' in line for line in entries[key]):
            sys.exit(f'FAIL: net {name} is already routed in {arguments.into}')
        entries[key] = routed[key]
        replaced += 1
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(head) + '\n')
        for name in order:
            handle.write('\n'.join(entries[name]) + '\n')
        handle.write('\n'.join(tail))
    print(f'nets spliced: {replaced}')


if __name__ == '__main__':
    main()
