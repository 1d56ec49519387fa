#!/usr/bin/env python3
"""Find nets of a routed netlist by their logic function, for a metal-only change."""

import argparse
import re
import sys

import numpy

WORDS = 1024


def read_liberty(path):
    """Combinational output functions of each cell; sequential cells are marked."""
    cells = {}
    name = None
    pin = None
    depth = 0
    sequential = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match and depth == 1:
                name = match.group(1)
                cells[name] = {}
            if name and re.match(r'\s*(ff|latch|statetable)\s*\(', line):
                sequential.add(name)
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and name and pin:
                cells[name][pin] = match.group(1)
            depth += line.count('{') - line.count('}')
    return cells, sequential


def compile_function(text):
    expression = text.replace('!', '~').replace('+', '|').replace('*', '&')
    expression = re.sub(r'\b([A-Z][A-Z0-9_]*)\b', r'pins["\1"]', expression)
    if expression.strip() == '1':
        return lambda pins: ~numpy.zeros(WORDS, dtype=numpy.uint64)
    if expression.strip() == '0':
        return lambda pins: numpy.zeros(WORDS, dtype=numpy.uint64)
    return eval('lambda pins: ' + expression)


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(';') + 1:]
    instances = []
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
    for match in pattern.finditer(body):
        master, name, ports = match.groups()
        if master in ('input', 'output', 'wire', 'inout', 'module', 'assign'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\(\s*(\\\S+\s|[\w\[\]\.]+)\s*\)', ports):
            pins[pin] = net.strip().lstrip('\\')
        instances.append((master, name.lstrip('\\'), pins))
    assigns = [(left.strip().lstrip('\\'), right.strip().lstrip('\\'))
               for left, right in re.findall(r'assign\s+(\S+)\s*=\s*(\S+)\s*;', body)]
    return instances, assigns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--targets', help='file of lines NAME EXPRESSION: list the nets of each function')
    parser.add_argument('--expect', help='file of lines ROLE NET EXPRESSION: each net must have its function; '
                        'lines "pin INSTANCE PIN NET" give connections that must stand')
    parser.add_argument('--constant', action='append', default=[], help='NET=0|1')
    parser.add_argument('--bias', action='append', default=[],
                        help='NET=P: the net is 1 with probability P, so that wide decodes are reached')
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()

    functions, sequential = read_liberty(arguments.liberty)
    instances, assigns = read_netlist(arguments.netlist)
    generator = numpy.random.default_rng(arguments.seed)
    values = {}
    constants = {}
    for entry in arguments.constant:
        net, level = entry.split('=')
        constants[net] = int(level)

    biases = {}
    for entry in arguments.bias:
        pattern, probability = entry.split('=')
        biases[pattern] = float(probability)

    def random_value(net=''):
        for pattern, probability in biases.items():
            if re.fullmatch(pattern, net):
                bits = generator.random(WORDS * 64) < probability
                return numpy.packbits(bits).view(numpy.uint64)
        return generator.integers(0, 2**63, size=WORDS, dtype=numpy.uint64) * 2 + \
            generator.integers(0, 2, size=WORDS, dtype=numpy.uint64)

    # Drivers of each net
    driver = {}
    compiled = {}
    for index, (master, name, pins) in enumerate(instances):
        cell = master.replace('sky130_fd_sc_hd__', '')
        library = functions.get(master)
        if library is None:
            continue
        if master in sequential:
            for pin, net in pins.items():
                if pin in library:
                    driver[net] = ('free', index, pin)
            continue
        for pin, net in pins.items():
            if pin in library:
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile_function(library[pin])
                driver[net] = ('gate', index, pin)
    for left, right in assigns:
        driver[left] = ('assign', right, None)

    # Evaluation, depth first from each requested net
    sys.setrecursionlimit(100000)

    def evaluate(net):
        if net in values:
            return values[net]
        if net in constants:
            value = ~numpy.zeros(WORDS, dtype=numpy.uint64) if constants[net] else numpy.zeros(WORDS, dtype=numpy.uint64)
        elif net not in driver or driver[net][0] == 'free':
            value = random_value(net)
        elif driver[net][0] == 'assign':
            value = evaluate(driver[net][1])
        else:
            master, name, pins = instances[driver[net][1]]
            library = functions[master]
            inputs = {pin: evaluate(other) for pin, other in pins.items() if pin not in library}
            value = compiled[(master, driver[net][2])](inputs)
        values[net] = value
        return value

    # Register outputs by instance name
    registers = {}
    for master, name, pins in instances:
        if master in sequential and 'Q' in pins:
            registers[re.sub(r'\$.*', '', name)] = pins['Q']
    for net in list(driver):
        if not net.startswith('spare_'):
            evaluate(net)

    def signal(name):
        if name.startswith('reg:'):
            return evaluate(registers[name[4:]])
        if name.startswith('net:'):
            return evaluate(name[4:])
        return evaluate(name)

    # Targets
    ones = ~numpy.zeros(WORDS, dtype=numpy.uint64)

    def equals(bus, low, high, number):
        value = ones.copy()
        for bit in range(low, high + 1):
            level = signal(f'{bus}[{bit}]')
            value &= level if (number >> (bit - low)) & 1 else ~level
        return value

    index = {}
    for net, value in values.items():
        index.setdefault(value.tobytes(), []).append((net, 1))
        index.setdefault((value ^ ones).tobytes(), []).append((net, 0))
    def function(expression):
        code = re.sub(r'\{([^}]+)\}', r'signal("\1")', expression)
        return eval(code, {'signal': signal, 'ones': ones, 'equals': equals})

    if arguments.expect:
        pins = {}
        for master, name, connections in instances:
            for pin, net in connections.items():
                pins[(name, pin)] = net
        failed = 0
        checked = 0
        with open(arguments.out, 'w') as report:
            for line in open(arguments.expect):
                line = line.split('#')[0].strip()
                if not line:
                    continue
                fields = line.split(None, 2)
                if fields[0] == 'pin':
                    instance, pin, net = line.split()[1:4]
                    instance = instance.replace('\\', '')
                    actual = pins.get((instance, pin))
                    status = 'ok' if actual == net.replace('\\', '') else 'FAIL'
                    report.write(f'{status} pin {instance}/{pin} on {actual}, expected {net}\n')
                elif len(fields) == 3:
                    role, net, expression = fields
                    net = net.replace('\\', '')
                    if net not in values:
                        status = 'FAIL'
                        report.write(f'FAIL {role} {net} not found\n')
                    else:
                        value = function(expression)
                        status = 'ok' if (values[net] == value).all() and value.any() and (~value).any() else 'FAIL'
                        report.write(f'{status} {role} {net} = {expression}\n')
                else:
                    continue
                checked += 1
                failed += status != 'ok'
        print(f'nets and pins checked: {checked}, failed: {failed}')
        sys.exit(1 if failed or not checked else 0)

    found = 0
    with open(arguments.out, 'w') as report:
        for line in open(arguments.targets):
            line = line.split('#')[0].strip()
            if not line:
                continue
            target, expression = line.split(None, 1)
            value = function(expression)
            if not value.any() or not (~value).any():
                report.write(f'{target} - constant under these vectors\n')
                continue
            matches = index.get(value.tobytes(), [])
            matches = [(net, polarity) for net, polarity in matches if not net.startswith('spare_')]
            for net, polarity in sorted(matches, key=lambda item: (1 - item[1], item[0])):
                report.write(f'{target} {net} {"true" if polarity else "inverted"}\n')
            if matches:
                found += 1
            else:
                report.write(f'{target} - none\n')
    print(f'targets found: {found}')


if __name__ == '__main__':
    main()
