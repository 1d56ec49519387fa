#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced from scan_out back to scan_in."""

import argparse
import re
import sys

CHAINS = 8

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^(),{}]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$]+(?:\[\d+\])?)\s*=\s*(\\\S+|[\w$]+(?:\[\d+\])?|1'b[01])\s*$", re.S)
REPORT_LINE = re.compile(r"^chain\s+(\d+)\s+length\s+(\d+)\b")

BUFFER_CELLS = ("buf_", "clkbuf_", "dlygate", "dlymetal", "clkdlybuf", "bufbuf_")
INVERTER_CELLS = ("inv_", "clkinv_", "clkinvlp_", "bufinv_")
SCAN_FLOPS = ("sdfxtp_", "sdfrtp_", "sdfstp_", "sdfrtn_", "sdfxbp_", "sdfrbp_", "sdfsbp_")
OUTPUT_PINS = ("Q", "X", "Y", "GCLK", "HI", "LO", "Q_N")


def cell_kind(cell):
    name = cell.split("__", 1)[-1]
    if name.startswith(SCAN_FLOPS):
        return "flop"
    if name.startswith(BUFFER_CELLS):
        return "buffer"
    if name.startswith(INVERTER_CELLS):
        return "inverter"
    return "other"


def read_netlist(path):
    """Cell instances with their pins, the driver of each net, and the assigns."""
    text = open(path).read()
    drivers = {}
    aliases = {}
    instances = {}
    for statement in text.split(";"):
        if "assign" in statement:
            match = ASSIGN.match(statement)
            if match:
                aliases[match[1].strip()] = match[2].strip()
                continue
        match = STATEMENT.match(statement)
        if not match or match[1] in ("module", "input", "output", "wire", "inout", "reg"):
            continue
        cell, name = match[1], match[2].strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(match[3])}
        instances[name] = (cell, pins)
        for pin in OUTPUT_PINS:
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (name, pin)
    return text, drivers, aliases, instances


def trace(chain, drivers, aliases, instances):
    """Flops of one chain from scan_out back to scan_in, and the count of inversions."""
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        while net in aliases:
            net = aliases[net]
        if net == f"scan_in[{chain}]":
            return list(reversed(flops)), inversions, None
        if net.startswith("scan_in["):
            return list(reversed(flops)), inversions, f"reaches {net}"
        if net in seen:
            return list(reversed(flops)), inversions, f"loop at net {net}"
        seen.add(net)
        if net not in drivers:
            return list(reversed(flops)), inversions, f"net {net} has no driver"
        name, pin = drivers[net]
        cell, pins = instances[name]
        kind = cell_kind(cell)
        if kind == "flop" and pin == "Q":
            flops.append(name)
            net = pins.get("SCD", "")
        elif kind == "buffer":
            net = pins.get("A", "")
        elif kind == "inverter":
            inversions += 1
            net = pins.get("A", "")
        else:
            return list(reversed(flops)), inversions, f"net {net} driven by {cell} {name}"


def read_report(path):
    lengths = {}
    with open(path) as report:
        for line in report:
            match = REPORT_LINE.match(line)
            if match:
                lengths[int(match[1])] = int(match[2])
    return lengths


def swap_scan_inputs(text, instances, chains, first, second, path):
    """Copy of the netlist with the SCD nets of two chain positions exchanged."""
    names = []
    for chain, position in (first, second):
        flops = chains[chain]
        if not 1 <= position <= len(flops):
            sys.exit(f"error: chain {chain} has no position {position}")
        names.append(flops[position - 1])
    nets = [instances[name][1]["SCD"] for name in names]
    for name, old, new in ((names[0], nets[0], nets[1]), (names[1], nets[1], nets[0])):
        head = re.search(r"\s" + re.escape(name) + r"\s*\(", text).start()
        end = text.index(";", head)
        statement = text[head:end]
        pattern = re.compile(r"\.SCD\(\s*" + re.escape(old) + r"\s*\)")
        statement, count = pattern.subn(lambda _: f".SCD({new} )", statement, count=1)
        if count != 1:
            sys.exit(f"error: no SCD connection found on {name}")
        text = text[:head] + statement + text[end:]
    with open(path, "w") as out:
        out.write(text)
    for (chain, position), name, old, new in zip((first, second), names, nets, reversed(nets)):
        print(f"swapped: chain {chain} position {position} {name} SCD {old} -> {new}")


def position(value):
    chain, _, index = value.partition(":")
    return int(chain), int(index)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", help="chain report of the stitching step; its lengths are expected")
    parser.add_argument("--plusargs", help="write the expected lengths here as plusargs")
    parser.add_argument("--swap-file", help="exchange the scan inputs of two flops, given as CHAIN:POSITION "
                        "one a line (position 1 is next to scan_in)")
    parser.add_argument("--write", help="netlist copy with the swap")
    parser.add_argument("--order", help="write each chain's flops here, from scan_in to scan_out")
    args = parser.parse_args()

    text, drivers, aliases, instances = read_netlist(args.netlist)
    if not instances:
        sys.exit(f"error: no cell instances read from {args.netlist}")

    chains = {}
    traced = {}
    problems = 0
    for chain in range(CHAINS):
        flops, inversions, stop = trace(chain, drivers, aliases, instances)
        chains[chain] = flops
        traced[chain] = None if stop else len(flops)
        state = f"{len(flops)} flops" if not stop else f"stops after {len(flops)} flops: {stop}"
        note = f", {inversions} inversions" if inversions else ""
        print(f"netlist chain {chain}: {state}{note}")

    if args.order:
        with open(args.order, "w") as out:
            for chain in range(CHAINS):
                for index, flop in enumerate(chains[chain], 1):
                    out.write(f"{chain} {index} {flop}\n")

    # Swapped copy for the fault case
    if args.swap_file:
        with open(args.swap_file) as case:
            lines = [line.split("#")[0].strip() for line in case]
        swap = [position(line) for line in lines if line]
        if len(swap) != 2:
            sys.exit(f"error: {args.swap_file} must give two CHAIN:POSITION values")
        if not args.write:
            sys.exit("error: --swap-file needs --write")
        swap_scan_inputs(text, instances, chains, swap[0], swap[1], args.write)
        return 0

    # Expected lengths: the report's where given, else the traced ones
    expected = dict(traced)
    if args.report:
        reported = read_report(args.report)
        missing = [chain for chain in range(CHAINS) if chain not in reported]
        if missing:
            sys.exit(f"error: {args.report} has no line for chains {missing}")
        for chain in range(CHAINS):
            if traced[chain] != reported[chain]:
                found = "a broken chain" if traced[chain] is None else f"{traced[chain]} flops"
                print(f"mismatch chain {chain}: report {reported[chain]} flops, netlist {found}")
                problems += 1
        expected = reported
    unknown = [chain for chain in range(CHAINS) if not expected[chain]]
    if unknown:
        sys.exit(f"error: no length for chains {unknown}")

    if args.plusargs:
        with open(args.plusargs, "w") as out:
            for chain in range(CHAINS):
                out.write(f"+chain_length_{chain}={expected[chain]}\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
