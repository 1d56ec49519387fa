#!/usr/bin/env python3
"""Power of the final layout from sign-off's power and IR runs: SRAMs, block, units and rails."""

import argparse
import csv
import hashlib
import json
import re
import sys
import tomllib

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 24), b""):
            digest.update(chunk)
    return digest.hexdigest()


def read_instances(path):
    """Total power in W of every instance, and its cell."""
    rows = {}
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        for row in reader:
            rows[row["instance"]] = (row["cell"], float(row["total_w"]))
    if not rows:
        raise SystemExit(f"{path}: no instances")
    return rows


def read_rail(log_path, voltage_path, ground):
    """Worst and average static drop of a rail from the log, and the pin where the drop is worst."""
    text = open(log_path).read()
    figures = {}
    for key, label in (("supply", "Supply voltage"), ("worst", "Worstcase IR drop"),
                       ("average", "Average IR drop"), ("percent", "Percentage drop")):
        match = re.search(rf"^{label}\s*:\s*(\S+)", text, re.M)
        if not match:
            raise SystemExit(f"{log_path}: no line '{label}'")
        figures[key] = float(match.group(1))
    worst = None
    with open(voltage_path) as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            drop = volts if ground else figures["supply"] - volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["Terminal"], row["X location"], row["Y location"])
    if worst is None:
        raise SystemExit(f"{voltage_path}: no voltages")
    figures["at"] = worst
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF, as sign-off read it")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the block")
    parser.add_argument("--limits", required=True, help="the specification's limits")
    parser.add_argument("--units", required=True, help="power by unit, from unit_map.py")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # Sign-off's run must be of this layout
    summary = json.load(open(f"{arguments.signoff}/report.json"))
    layout_hash = sha256(arguments.layout)
    if layout_hash not in summary.get("inputs", {}).values():
        raise SystemExit(f"sign-off's report.json does not list {arguments.layout} (sha256 {layout_hash}) among "
                         "its inputs: its power and IR outputs are of another layout")
    limits = tomllib.load(open(arguments.limits, "rb"))
    stated_mw = limits["power"]["macro_mw"][SRAM]
    power_corner = limits["power"]["corner"]

    instances = read_instances(f"{arguments.signoff}/power/instances.tsv")
    srams = sorted((name, watts) for name, (cell, watts) in instances.items() if cell == SRAM)
    if len(srams) != 10:
        raise SystemExit(f"{len(srams)} SRAM instances in the power table, 10 expected")
    cells_mw = sum(watts for cell, watts in instances.values() if cell != SRAM) * 1e3
    view_mw = sum(watts for name, watts in srams) * 1e3
    sram_mw = view_mw + stated_mw * len(srams)

    lines = [f"Power of the final layout at {power_corner}, from sign-off's power run on the workload, mW",
             f"Layout: {arguments.layout}, sha256 {layout_hash}",
             "Estimates: every figure that holds SRAM power, because the SRAM view is typical only.",
             "",
             "SRAMs: the specification's figure at 80 MHz and the view's own power (clock pins, leakage)",
             f"{'instance':40s} {'specification':>13s} {'view':>8s} {'total':>8s}"]
    for name, watts in srams:
        lines.append(f"{name:40s} {stated_mw:13.2f} {watts * 1e3:8.3f} {stated_mw + watts * 1e3:8.3f}")
    lines.append(f"{'ten SRAMs':40s} {stated_mw * len(srams):13.2f} {view_mw:8.3f} {sram_mw:8.3f}")

    lines += ["",
              "Block",
              f"{'standard cells':40s} {cells_mw:8.3f}",
              f"{'SRAMs (estimate)':40s} {sram_mw:8.3f}",
              f"{'whole block (estimate)':40s} {cells_mw + sram_mw:8.3f}",
              f"{'whole block, sign-off figure power_mw':40s} {summary['figures']['power_mw']:8.3f}"]

    # Units, standard cells only
    lines += ["", "Power density by unit, standard cells only (the SRAMs are above)",
              f"{'unit':14s} {'cells':>7s} {'area um2':>10s} {'power mW':>9s} {'W/cm2':>7s}"]
    with open(arguments.units) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        raise SystemExit(f"{arguments.units}: no units")
    for row in rows:
        lines.append(f"{row['unit']:14s} {int(row['cells']):7d} {float(row['area_um2']):10.0f} "
                     f"{float(row['power_mw']):9.3f} {float(row['density_w_cm2']):7.2f}")
    unit_mw = sum(float(row["power_mw"]) for row in rows)
    lines.append(f"{'all units':14s} {'':7s} {'':10s} {unit_mw:9.3f}")

    # Static drop per rail
    lines += ["", "Static drop per rail, from sign-off's IR run (estimate: it rests on the SRAM power)",
              f"{'rail':5s} {'worst mV':>9s} {'% supply':>9s} {'average mV':>11s}  worst at"]
    for rail, ground in (("VDD", False), ("VSS", True)):
        figures = read_rail(f"{arguments.signoff}/ir/{rail}.log", f"{arguments.signoff}/ir/{rail}.voltage.csv", ground)
        _, inst, terminal, x, y = figures["at"]
        pin = inst.replace("\\", "") + "/" + terminal
        lines.append(f"{rail:5s} {figures['worst'] * 1e3:9.3f} {figures['percent']:9.3f} "
                     f"{figures['average'] * 1e3:11.4f}  {pin} ({x}, {y})")

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
