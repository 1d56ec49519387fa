#!/usr/bin/env python3
"""Capacitance between the supply and ground pins of every sky130_fd_sc_hd cell in each held state, by AC
analysis of the kit's transistor netlist at the droop corners."""

import argparse
import collections
import concurrent.futures
import itertools
import math
import os
import re
import subprocess
import sys
import time

# Model section, temperature and supply of each corner
CORNERS = {
    "ss_100C_1v60": ("ss", 100, 1.60),
    "ff_n40C_1v95": ("ff", -40, 1.95),
}
FREQUENCY = 1e6
# Both supply pins of a cell move with the AC source, and so does the keep-alive supply of the lpflow
# cells. The level shifters are not run, because their input side needs a lower supply of its own
# (the flow never places them), and the model refuses a layout that holds one.
SUPPLY_PINS = {"VPWR", "VPB", "KAPWR"}
SECOND_SUPPLY_PINS = {"VPWRIN", "LOWLVPWR"}
GROUND_PINS = {"VGND", "VNB"}
# Every combination of the inputs is run. No cell of the kit has more than six inputs.
MAX_INPUTS = 6
TRANSISTORS_PER_DECK = 400
# A state may show a hair of negative capacitance where a cell has almost none
NEGATIVE_LIMIT = -0.01e-15
# Held state writing: data pins at their write values, the clock pins' edge at 2 ns, the clock pins at
# their held level from 4 ns and the data pins from 6 ns
WRITE_NS = (2.0, 4.0, 6.0)
SETTLE_NS = 10.0
EDGE_NS = 0.02
# An output counts as held at a rail within this fraction of the supply
RAIL_MARGIN = 0.1


def fail(message):
    sys.exit(f"error: {message}")


# Kit netlist

def read_netlist(path):
    """Pins and element lines of every subcircuit."""
    text = re.sub(r"\n\+", " ", open(path).read())
    cells = {}
    name = None
    for line in text.split("\n"):
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        head = words[0].lower()
        if head == ".subckt":
            name = words[1]
            cells[name] = {"pins": words[2:], "elements": []}
        elif head == ".ends":
            name = None
        elif name is None:
            continue
        elif head[0] == "x":
            cells[name]["elements"].append(words)
        else:
            fail(f"{path}: element {words[0]} of {name} is not a subcircuit call")
    return cells


def element_parts(words):
    """Name, nodes, model and parameters of an X line."""
    plain = [w for w in words[1:] if "=" not in w]
    return words[0], plain[:-1], plain[-1], [w for w in words[1:] if "=" in w]


def flatten(cells, cell, prefix, connection, lines):
    """Element lines of a cell with every internal node and element named under prefix. Calls of other
    cells of the same netlist are expanded. Returns the count of devices."""
    devices = 0
    for words in cells[cell]["elements"]:
        name, nodes, model, parameters = element_parts(words)
        mapped = [connection.get(node) or node_name(prefix, node) for node in nodes]
        if model in cells:
            inner = dict(zip(cells[model]["pins"], mapped))
            devices += flatten(cells, model, node_name(prefix, name), inner, lines)
        else:
            lines.append(" ".join([node_name("X" + prefix, name)] + mapped + [model] + parameters))
            devices += 1
    return devices


def node_name(prefix, name):
    return prefix + "_" + re.sub(r"[^A-Za-z0-9_]", lambda m: f"x{ord(m.group()):02x}", name)


# Liberty

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    """Cells of a Liberty file as groups, with only the groups and attributes that the states need."""
    text = open(path).read().replace("\\\n", " ")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = re.findall(r'"[^"]*"|[{}();:]|[^\s{}();:"]+', text)
    keep = {"library", "cell", "pin", "ff", "latch", "statetable"}
    stack = [Group("top", [])]
    skip = 0
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if skip:
                skip -= 1
            else:
                stack.pop()
            position += 1
            continue
        if position + 1 >= count:
            break
        following = tokens[position + 1]
        if following == ":":
            end = tokens.index(";", position + 2)
            if not skip:
                stack[-1].attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position + 2)
            arguments = [word.strip('"') for word in tokens[position + 2:close] if word != ","]
            position = close + 1
            if position < count and tokens[position] == "{":
                position += 1
                if skip or token not in keep:
                    skip += 1
                else:
                    group = Group(token, arguments)
                    stack[-1].groups.append(group)
                    stack.append(group)
            elif position < count and tokens[position] == ";":
                position += 1
        else:
            fail(f"{path}: unparsed Liberty near token {position}: {' '.join(tokens[position:position + 6])}")
    libraries = stack[0].find("library")
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups")
    return {cell.arguments[0]: cell for cell in libraries[0].find("cell")}


def parse_expression(text):
    """A Liberty function as a callable of a dict of pin values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*|+^()]", text)
    leftover = re.sub(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*|+^()\s]", "", text)
    if leftover:
        fail(f"unparsed function {text!r}")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        if position[0] >= len(tokens):
            fail(f"unfinished function {text!r}")
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        left = both()
        while peek() in ("|", "+"):
            take()
            right = both()
            left = (lambda a, b: lambda v: a(v) | b(v))(left, right)
        return left

    def both():
        left = exclusive()
        # Two operands side by side are an AND too
        while peek() not in (None, "|", "+", "^", ")", "'"):
            if peek() in ("&", "*"):
                take()
            right = exclusive()
            left = (lambda a, b: lambda v: a(v) & b(v))(left, right)
        return left

    def exclusive():
        left = unary()
        while peek() == "^":
            take()
            right = unary()
            left = (lambda a, b: lambda v: a(v) ^ b(v))(left, right)
        return left

    def unary():
        if peek() == "!":
            take()
            inner = unary()
            return lambda v: 1 - inner(v)
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                fail(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            value = (lambda c: lambda v: c)(int(token))
        elif re.match(r"[A-Za-z_]", token):
            value = (lambda n: lambda v: v[n])(token)
        else:
            fail(f"unparsed function {text!r}")
        while peek() == "'":
            take()
            value = (lambda inner: lambda v: 1 - inner(v))(value)
        return value

    result = either()
    if peek() is not None:
        fail(f"unparsed function {text!r}")
    return result


def pins_in(text):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text or ""))


# Held states

class Cell:
    """Inputs, outputs and storage of one Liberty cell."""

    def __init__(self, name, group):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clock_flags = set()
        for pin in group.find("pin"):
            direction = pin.attributes.get("direction")
            if direction == "input":
                self.inputs.append(pin.arguments[0])
                if pin.attributes.get("clock") == "true":
                    self.clock_flags.add(pin.arguments[0])
            elif direction == "output":
                function = pin.attributes.get("function") or pin.attributes.get("state_function")
                if function is None:
                    fail(f"{name}: output {pin.arguments[0]} has no function")
                three_state = pin.attributes.get("three_state")
                self.outputs[pin.arguments[0]] = (parse_expression(function),
                                                  parse_expression(three_state) if three_state else None)
            elif direction != "internal":
                fail(f"{name}: pin {pin.arguments[0]} has direction {direction}")
        storage = group.find("ff") + group.find("latch") + group.find("statetable")
        if len(storage) > 1:
            fail(f"{name}: {len(storage)} storage groups")
        self.storage = storage[0] if storage else None
        self.clocks = []
        if self.storage is None:
            return
        kind = self.storage.kind
        attributes = self.storage.attributes
        if kind == "statetable":
            self.state_names = self.storage.arguments[1].split()
            self.table_inputs = self.storage.arguments[0].split()
            self.rows = []
            for row in attributes["table"].split(","):
                parts = [part.split() for part in row.split(":")]
                if len(parts) != 3 or len(parts[0]) != len(self.table_inputs) or len(parts[2]) != 1:
                    fail(f"{name}: unread state table row {row!r}")
                self.rows.append((parts[0], parts[2][0]))
            self.clocks = [pin for pin in self.inputs if pin in self.clock_flags]
        else:
            self.state_names = list(self.storage.arguments)
            trigger = attributes["clocked_on" if kind == "ff" else "enable"]
            self.trigger = parse_expression(trigger)
            self.clocks = [pin for pin in self.inputs if pin in pins_in(trigger)]
            self.next = parse_expression(attributes["next_state" if kind == "ff" else "data_in"])
            self.clear = parse_expression(attributes["clear"]) if "clear" in attributes else None
            self.preset = parse_expression(attributes["preset"]) if "preset" in attributes else None
            self.both = (attributes.get("clear_preset_var1"), attributes.get("clear_preset_var2"))
        if not self.clocks:
            fail(f"{name}: storage without a clock or enable pin")
        self.data = [pin for pin in self.inputs if pin not in self.clocks]

    def stored(self, values, held):
        """Stored value, and its complement where the cell keeps one, with the inputs at values and held
        as the value written before."""
        kind = self.storage.kind
        if kind == "statetable":
            for levels, result in self.rows:
                if all(level == "-" or (level == "H") == bool(values[pin])
                       for level, pin in zip(levels, self.table_inputs)):
                    value = held if result == "N" else int(result == "H")
                    return {self.state_names[0]: value}
            fail(f"{self.name}: no state table row for {values}")
        with_state = dict(values, **{self.state_names[0]: held, self.state_names[1]: 1 - held})
        clear = self.clear(with_state) if self.clear else 0
        preset = self.preset(with_state) if self.preset else 0
        if clear and preset:
            first, second = (int(letter == "H") for letter in self.both)
            return {self.state_names[0]: first, self.state_names[1]: second}
        if clear or preset:
            value = preset
        elif kind == "latch" and self.trigger(values):
            value = self.next(with_state)
        else:
            value = held
        return {self.state_names[0]: value, self.state_names[1]: 1 - value}

    def write_plan(self, value):
        """Levels of the data pins and of the clock pins before and at the writing edge, for value."""
        for data in itertools.product((0, 1), repeat=len(self.data)):
            levels = dict(zip(self.data, data))
            for clocks in itertools.product((0, 1), repeat=len(self.clocks)):
                at_edge = dict(levels, **dict(zip(self.clocks, clocks)))
                if self.storage.kind == "statetable":
                    first = self.state_names[0]
                    if self.stored(at_edge, 1 - value)[first] == value == self.stored(at_edge, value)[first]:
                        return levels, dict(zip(self.clocks, clocks)), dict(zip(self.clocks, clocks))
                    continue
                if not self.trigger(at_edge):
                    continue
                results = set()
                for held in (0, 1):
                    state = dict(at_edge, **{self.state_names[0]: held, self.state_names[1]: 1 - held})
                    blocked = (self.clear and self.clear(state)) or (self.preset and self.preset(state))
                    results.add(None if blocked else self.next(state))
                if results != {value}:
                    continue
                for before in itertools.product((0, 1), repeat=len(self.clocks)):
                    if not self.trigger(dict(levels, **dict(zip(self.clocks, before)))):
                        return levels, dict(zip(self.clocks, before)), dict(zip(self.clocks, clocks))
        fail(f"{self.name}: no way to write {value}")

    def states(self):
        """Held states: input levels, the value written before (None for logic without storage), the
        expected level of every output (None where a three-state output floats), and whether the inputs
        force the stored value."""
        if len(self.inputs) > MAX_INPUTS:
            fail(f"{self.name} has {len(self.inputs)} inputs, more than the {MAX_INPUTS} whose every "
                 f"combination is run")
        combinations = list(itertools.product((0, 1), repeat=len(self.inputs)))
        found = {}
        for combination in combinations:
            values = dict(zip(self.inputs, combination))
            for held in ((0, 1) if self.storage is not None else (None,)):
                state = dict(values)
                if held is not None:
                    state.update(self.stored(values, held))
                expected = {}
                for pin, (function, three_state) in self.outputs.items():
                    floating = three_state is not None and three_state(state)
                    expected[pin] = None if floating else function(state)
                forced = held is not None and self.stored(values, 0) == self.stored(values, 1)
                key = (combination, tuple(sorted(expected.items(), key=lambda item: item[0])),
                       tuple(sorted((k, v) for k, v in state.items() if k not in values)))
                # A value that the inputs force is the same state whatever was written before
                found.setdefault(key, (values, held, expected, forced))
        return list(found.values())


# Decks

def kit_paths(kit):
    return (os.path.join(kit, "libs.tech/combined/sky130.lib.spice"),
            os.path.join(kit, "libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice"))


def deck_head(title, models, corner):
    section, temperature, volts = CORNERS[corner]
    return [f"* {title}", f".lib {models} {section}", f".temp {temperature}"]


def instance_lines(cells, master, prefix, supply):
    """Element lines of one instance, its supply pins on supply and its inputs on nodes of their own.
    Returns the lines and the node of every pin."""
    connection = {}
    for pin in cells[master]["pins"]:
        if pin in SUPPLY_PINS:
            connection[pin] = supply
        elif pin in GROUND_PINS:
            connection[pin] = "0"
        else:
            connection[pin] = node_name(prefix, pin).lower()
    lines = []
    flatten(cells, master, prefix, connection, lines)
    return lines, connection


def write_deck(path, head, body, control):
    # The kit's ss bin of the 0.5 um long hvt pfet, which the delay cells use, fails the simulator's
    # BSIM4 parameter check (Dsub and Pclm below zero) and stops the analysis, so the check is off.
    settings = ["set filetype=ascii", "set appendwrite", "set ng_nomodcheck"]
    with open(path, "w") as deck:
        deck.write("\n".join(head + body + [".control"] + settings + control + [".endc", ".end"]) + "\n")


def read_raw(path):
    """Plots of an ASCII raw file: for each, its vectors at the last point by lower-case name, complex
    values as complex."""
    if not os.path.isfile(path):
        fail(f"the simulator wrote no {path}")
    plots = []
    for text in open(path).read().split("Title:")[1:]:
        lines = text.split("\n")
        names = []
        values = []
        complex_values = False
        points = None
        index = 0
        while index < len(lines):
            line = lines[index]
            if line.startswith("Flags:"):
                complex_values = "complex" in line
            elif line.startswith("No. Points:"):
                points = int(line.split(":")[1])
            elif line.startswith("Variables:"):
                index += 1
                while index < len(lines) and not lines[index].startswith("Values:"):
                    words = lines[index].split()
                    if len(words) >= 2:
                        names.append(words[1].lower())
                    index += 1
                continue
            elif line.startswith("Values:"):
                values = [entry.split()[-1] for entry in lines[index + 1:] if entry.strip()]
                break
            index += 1
        if not names or points is None or len(values) != points * len(names):
            fail(f"{path}: {len(values)} values for {len(names)} vectors and {points} points")
        last = values[-len(names):]
        if complex_values:
            parsed = [complex(*(float(part) for part in value.split(","))) for value in last]
        else:
            parsed = [float(value) for value in last]
        plots.append(dict(zip(names, parsed)))
    return plots


def run_deck(path, cpu, limit):
    log = os.path.splitext(path)[0] + ".log"
    try:
        result = subprocess.run(["taskset", "-c", str(cpu), "ngspice", "-b", path], capture_output=True,
                                text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        fail(f"the simulator ran past {limit:.0f} s on {path}")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    trouble = [line for line in (result.stdout + result.stderr).split("\n")
               if re.search(r"\berror\b|no convergence|singular|timestep too small|aborted", line, re.I)]
    if result.returncode != 0 or trouble:
        fail(f"the simulator failed on {path} (exit {result.returncode}): {trouble[:3]} (log {log})")


def solve_batch(job):
    """Held states of one batch of instances. An instance with storage is written first by a transient,
    and its final node voltages become the nodesets of the AC deck. The AC deck steps every instance
    through its states with its inputs' sources, and each step is an operating point, whose outputs
    must match the states, and an AC analysis. Returns (master, farads) of every state."""
    cells, corner, batch, base, cpu, models, limit = job
    volts = CORNERS[corner][2]
    for number, item in enumerate(batch):
        item["connection"] = instance_lines(cells, item["master"], f"c{number}", "supply")[1]

    # Stored values
    # Each instance with storage is written twice by a transient, with its value and with the other one,
    # and ends at the inputs of a state that holds the value. The nodes that differ between the two are
    # the storage, and they become nodesets of the AC deck. Other nodes are left free, because they
    # follow the inputs of each step.
    nodesets = {}
    writers = [number for number, item in enumerate(batch) if item["reference"] is not None]
    if writers:
        body = [f"Vsupply supply 0 DC {volts}"]
        for number in writers:
            item = batch[number]
            for prefix, plan, value in zip(("c", "t"), item["plans"], (item["held"], 1 - item["held"])):
                data, before, edge = plan
                lines, connection = instance_lines(cells, item["master"], f"{prefix}{number}", "supply")
                body.append(f"* {prefix}{number} {item['master']} written {value}")
                for pin, level in item["reference"]["values"].items():
                    if pin in before:
                        points = [(0, before[pin]), (WRITE_NS[0], before[pin]), (WRITE_NS[0] + EDGE_NS, edge[pin]),
                                  (WRITE_NS[1], edge[pin]), (WRITE_NS[1] + EDGE_NS, level)]
                    else:
                        points = [(0, data[pin]), (WRITE_NS[2], data[pin]), (WRITE_NS[2] + EDGE_NS, level)]
                    pairs = " ".join(f"{moment:g}n {value * volts:g}" for moment, value in points)
                    body.append(f"Vin{prefix}{number}_{node_name('', pin)} {connection[pin]} 0 pwl({pairs})")
                body += lines
        deck = base + "_write.sp"
        if os.path.exists(base + "_write.raw"):
            os.remove(base + "_write.raw")
        write_deck(deck, deck_head(f"stored values written, {corner}", models, corner), body,
                   [f"tran {EDGE_NS / 2:g}n {SETTLE_NS:g}n {SETTLE_NS - 0.1:g}n", f"write {base}_write.raw"])
        run_deck(deck, cpu, limit)
        written = read_raw(base + "_write.raw")[-1]
        for number in writers:
            item = batch[number]
            inputs = {item["connection"][pin] for pin in item["reference"]["values"]}
            own = {name[2:-1]: value for name, value in written.items()
                   if name.startswith(f"v(c{number}_") and name[2:-1] not in inputs}
            nodesets[number] = {node: value for node, value in own.items()
                                if abs(value - written.get(f"v(t{node[1:]})", value)) > volts / 2}
            if not nodesets[number]:
                fail(f"{deck}: both written values of {item['master']} (instance {number}) leave the same node "
                     f"voltages")

    # Operating point and AC response of every step
    body = []
    control = []
    steps = max(len(item["states"]) for item in batch)
    for number, item in enumerate(batch):
        lines, connection = instance_lines(cells, item["master"], f"c{number}", f"supply{number}")
        body.append(f"* c{number} {item['master']}")
        body.append(f"Vsupply{number} supply{number} 0 DC {volts} AC 1")
        for pin, level in item["states"][0]["values"].items():
            body.append(f"Vin{number}_{node_name('', pin)} {connection[pin]} 0 DC {level * volts:g}")
        body += lines
        body += [f".nodeset v({node})={value:.6g}" for node, value in sorted(nodesets.get(number, {}).items())]
    for step in range(steps):
        for number, item in enumerate(batch):
            if 0 < step < len(item["states"]):
                previous = item["states"][step - 1]["values"]
                for pin, level in item["states"][step]["values"].items():
                    if level != previous[pin]:
                        control.append(f"alter @vin{number}_{node_name('', pin).lower()}[dc] = {level * volts:g}")
        control += ["op", f"write {base}_op.raw", f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}", f"write {base}_ac.raw"]
    deck = base + "_ac.sp"
    for path in (base + "_op.raw", base + "_ac.raw"):
        if os.path.exists(path):
            os.remove(path)
    write_deck(deck, deck_head(f"supply capacitance in held states, {corner}", models, corner), body, control)
    run_deck(deck, cpu, limit)
    operating = read_raw(base + "_op.raw")
    response = read_raw(base + "_ac.raw")
    if len(operating) != steps or len(response) != steps:
        fail(f"{deck}: {len(operating)} operating points and {len(response)} AC results for {steps} steps")

    # A stored value lost in one step of a shared instance is written again for that state alone
    results = []
    again = []
    for number, item in enumerate(batch):
        for step, state in enumerate(item["states"]):
            lost = []
            for pin, expected in state["expected"].items():
                if expected is None:
                    continue
                level = operating[step].get(f"v({item['connection'][pin]})")
                if level is None:
                    fail(f"{base}_op.raw has no output {pin} of instance {number} ({item['master']})")
                if abs(level - expected * volts) > RAIL_MARGIN * volts:
                    lost.append(f"output {pin} at {level:.3f} V, expected {expected}")
            if lost and item["reference"] is not None and len(item["states"]) > 1:
                again.append(dict(item, states=[state], reference=state))
                continue
            if lost:
                fail(f"{item['master']} {describe(state)} at {corner}: {', '.join(lost)} (deck {deck}, "
                     f"instance {number}, step {step})")
            current = response[step].get(f"i(vsupply{number})")
            if current is None:
                fail(f"{base}_ac.raw has no current of Vsupply{number}")
            results.append((item["master"], -current.imag / (2 * math.pi * FREQUENCY)))
    return results, again


def describe(state):
    text = " ".join(f"{pin}={level}" for pin, level in state["values"].items())
    if state["held"] is not None:
        text += f" written {state['held']}"
    return text or "no inputs"


def cpu_list(text):
    cpus = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            cpus += list(range(int(low), int(high) + 1))
        else:
            cpus.append(int(part))
    return cpus


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A"))
    parser.add_argument("--liberty", help="Liberty of the cells for pins, functions and storage "
                        "(default: the kit's ss_100C_1v60)")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--work", required=True, help="folder for the decks and their logs")
    parser.add_argument("--cpus", default="0", help="CPUs for the simulator, one deck at a time on each")
    parser.add_argument("--cells", default=".", help="regular expression of the masters to run")
    parser.add_argument("--deck-limit", type=float, default=1800, help="time limit of one deck in s")
    arguments = parser.parse_args()
    started = time.time()
    models, netlist = kit_paths(arguments.kit)
    liberty_path = arguments.liberty or os.path.join(arguments.kit,
                                                     "libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
    for path in (models, netlist, liberty_path):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(arguments.work, exist_ok=True)
    cells = read_netlist(netlist)
    liberty = read_liberty(liberty_path)
    wanted = re.compile(arguments.cells)

    # Held states of every master with transistors, as instances that step through them: one for logic
    # without storage, and one for each written value and level of the clock pins otherwise
    instances = []
    transistors = {}
    inputs_of = {}
    count = collections.Counter()
    notes = {}
    skipped = []
    for master in sorted(cells):
        if not wanted.search(master):
            continue
        lines = []
        flatten(cells, master, "count", {}, lines)
        used = [element_parts(line.split())[2] for line in lines]
        transistors[master] = sum(1 for model in used if "fet_" in model)
        if transistors[master] == 0:
            kinds = ", ".join(sorted(set(used))) or "no devices"
            notes[master] = f"no transistors in the kit's netlist ({kinds})"
            continue
        if set(cells[master]["pins"]) & SECOND_SUPPLY_PINS:
            skipped.append(master)
            continue
        if master not in liberty:
            fail(f"{master} has transistors but no cell in {liberty_path}")
        cell = Cell(master, liberty[master])
        pins = set(cells[master]["pins"])
        missing = [pin for pin in cell.inputs + list(cell.outputs) if pin not in pins]
        unknown = [pin for pin in pins if pin not in cell.inputs and pin not in cell.outputs
                   and pin not in SUPPLY_PINS | GROUND_PINS]
        if missing or unknown:
            fail(f"{master}: pins {missing} of the Liberty are not in the netlist, or {unknown} are unknown")
        inputs_of[master] = len(cell.inputs)
        groups = collections.defaultdict(list)
        # States whose inputs force the stored value get an instance without nodesets, because a
        # nodeset against the forced value can stop the operating point of the whole deck converging.
        for values, held, expected, forced in cell.states():
            clocks = tuple(values[pin] for pin in cell.clocks)
            groups[(held, forced, clocks)].append({"values": values, "held": held, "expected": expected})
        for (held, forced, clocks), states in sorted(groups.items(), key=lambda item: str(item[0])):
            reference = states[0] if held is not None and not forced else None
            plans = (cell.write_plan(held), cell.write_plan(1 - held)) if reference else None
            instances.append({"master": master, "held": held, "states": states, "reference": reference,
                              "plans": plans, "transistors": transistors[master]})
            count[master] += len(states)
        extra = sorted(pins & (SUPPLY_PINS - {"VPWR", "VPB"}))
        if extra:
            notes[master] = f"{', '.join(extra)} on the supply"
    if not instances:
        fail(f"no cell with transistors matches {arguments.cells}")
    print(f"{len(count)} masters with transistors in {len(instances)} instances, {sum(count.values())} held states "
          f"a corner, {sum(1 for m in transistors if transistors[m] == 0)} masters without transistors, "
          f"{len(skipped)} level shifters not run", flush=True)

    # Decks of about TRANSISTORS_PER_DECK transistors, instances of a like number of steps together.
    # Instances with nodesets have decks of their own: where an operating point does not converge
    # directly, the simulator steps gmin from scratch over the whole deck and drops every nodeset.
    instances.sort(key=lambda item: (item["reference"] is None, len(item["states"]), item["master"],
                                     str(item["held"])))
    batches = [[]]
    for item in instances:
        size = sum(i["transistors"] for i in batches[-1])
        if batches[-1] and (size + item["transistors"] > TRANSISTORS_PER_DECK
                            or (batches[-1][-1]["reference"] is None) != (item["reference"] is None)):
            batches.append([])
        batches[-1].append(item)
    waiting = [(cells, corner, batch, os.path.join(arguments.work, f"{corner}_{number:03d}"), None, models,
                arguments.deck_limit) for corner in CORNERS for number, batch in enumerate(batches)]
    results = {corner: collections.defaultdict(list) for corner in CORNERS}
    free = cpu_list(arguments.cpus)
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(free)) as pool:
        running = {}
        solved = 0
        rewritten = 0
        while waiting or running:
            while waiting and free:
                job = waiting.pop(0)
                cpu = free.pop(0)
                running[pool.submit(solve_batch, job[:4] + (cpu,) + job[5:])] = (job, cpu)
            done, _ = concurrent.futures.wait(running, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in done:
                job, cpu = running.pop(future)
                free.append(cpu)
                found, again = future.result()
                for master, farads in found:
                    results[job[1]][master].append(farads)
                # Each state written again has a deck of its own
                for number, item in enumerate(again):
                    waiting.append(job[:2] + ([item], f"{job[3]}_again{number:02d}") + job[4:])
                rewritten += len(again)
                solved += 1
            print(f"{solved} decks solved, {len(waiting) + len(running)} waiting, {rewritten} states written again, "
                  f"{time.time() - started:.0f} s", flush=True)

    # Table
    for corner in CORNERS:
        for master in count:
            values = results[corner][master]
            if len(values) != count[master]:
                fail(f"{master} at {corner}: {len(values)} of {count[master]} states solved")
            if min(values) < NEGATIVE_LIMIT:
                fail(f"{master} at {corner}: capacitance {min(values) * 1e15:.4f} fF in a state")
    columns = [f"{corner}_{kind}_fF" for corner in CORNERS for kind in ("min", "mean")]
    with open(arguments.out + ".new", "w") as table:
        table.write(f"# Generated by scripts/cell_capacitance.py (make cell-capacitance): capacitance in fF "
                    f"between VPWR/VPB and VGND/VNB of each cell, from a {FREQUENCY / 1e6:g} MHz AC analysis of "
                    f"the kit's netlist in every held state (inputs at a rail on sources of their own, both "
                    f"stored values with the clock pins low and high), minimum and mean over the states; the "
                    f"{len(skipped)} level shifters (lpflow_lsbuf) are not run, because they need a second supply\n")
        table.write("\t".join(["master", "transistors", "inputs", "states"] + columns + ["note"]) + "\n")
        for master in sorted(m for m in transistors if m not in skipped):
            if transistors[master] == 0:
                figures = ["none"] * len(columns)
                row = [master, "0", "0", "0"]
            else:
                figures = []
                for corner in CORNERS:
                    values = results[corner][master]
                    figures += [f"{max(min(values), 0.0) * 1e15:.2f}", f"{sum(values) / len(values) * 1e15:.2f}"]
                row = [master, str(transistors[master]), str(inputs_of[master]), str(count[master])]
            table.write("\t".join(row + figures + [notes.get(master, "")]) + "\n")
    os.replace(arguments.out + ".new", arguments.out)
    print(f"wrote {arguments.out}: {len(transistors)} masters in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
