#!/usr/bin/env python3
"""Spares used, nets rerouted and wire added by a metal-only change, from the DEF before and after."""

import argparse
import collections
import re
import sys

POINT = re.compile(r'\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)')


def nets(path):
    """Pins and routed length in um of every net in the NETS section."""
    found = {}
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    body = text[text.index('\nNETS '):text.index('\nEND NETS')]
    for entry in body.split(';\n'):
        match = re.search(r'^\s*- (\S+)', entry, re.M)
        if not match:
            continue
        name = match.group(1)
        header = entry.split('+')[0]
        pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', header)
        length = 0
        for path_text in re.split(r'\+ ROUTED|\bNEW\b', entry)[1:]:
            path_text = re.sub(r'RECT\s*\([^)]*\)\s*\([^)]*\)|RECT\s*\([^)]*\)', '', path_text)
            points = POINT.findall(path_text)
            previous = None
            for x, y in points:
                if previous is None:
                    current = (int(x), int(y))
                else:
                    current = (previous[0] if x == '*' else int(x), previous[1] if y == '*' else int(y))
                    length += abs(current[0] - previous[0]) + abs(current[1] - previous[1])
                previous = current
        found[name] = (sorted(pins), length / units)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--spares-used', required=True)
    parser.add_argument('--spare-groups', type=int, required=True)
    parser.add_argument('--spares-per-group', type=int, required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    before = nets(arguments.before)
    after = nets(arguments.after)
    lines = []

    used = [line.split() for line in open(arguments.spares_used) if line.strip()]
    kinds = collections.Counter()
    groups = collections.defaultdict(list)
    for name, master, x, y in used:
        group, kind = re.match(r'spare_(\d+)_([a-z0-9]+)_\d+$', name).groups()
        kinds[kind] += 1
        groups[group].append(kind)
    lines.append(f'spares used: {len(used)} of {arguments.spare_groups * arguments.spares_per_group}, '
                 f'left: {arguments.spare_groups * arguments.spares_per_group - len(used)}')
    for group in sorted(groups):
        lines.append(f'  group {group}: ' + ', '.join(f'{count} {kind}' for kind, count in
                                                      sorted(collections.Counter(groups[group]).items())))
    lines.append('  by kind: ' + ', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items())))

    changed = []
    for name in sorted(set(before) | set(after)):
        old = before.get(name)
        new = after.get(name)
        if old != new:
            changed.append((name, old, new))
    added = sum((new[1] if new else 0) - (old[1] if old else 0) for name, old, new in changed)
    lines.append(f'nets rerouted: {len(changed)}, wire added: {added:.1f} um')
    lines.append(f'{"net":40s} {"pins before":>11s} {"pins after":>10s} {"um before":>10s} {"um after":>9s}')
    for name, old, new in changed:
        lines.append(f'{name:40s} {len(old[0]) if old else 0:11d} {len(new[0]) if new else 0:10d} '
                     f'{old[1] if old else 0:10.1f} {new[1] if new else 0:9.1f}')
    unrouted = [name for name, old, new in changed if new and len(new[0]) > 1 and new[1] == 0]
    if unrouted:
        lines.append('FAIL: nets with pins and no wire: ' + ' '.join(unrouted))
    open(arguments.out, 'w').write('\n'.join(lines) + '\n')
    print('\n'.join(lines[:len(groups) + 3]))
    sys.exit(1 if unrouted else 0)


if __name__ == '__main__':
    main()
