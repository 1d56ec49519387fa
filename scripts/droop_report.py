#!/usr/bin/env python3
"""Supply droop by unit and region at each corner and case against the allowance, the drop by instance, and maps."""

import argparse
import collections
import os
import sys

import numpy

ALLOWANCE_MV = 70.0
# The region of the lanes is where the lanes and the window sit
REGION = ("lanes", "window")
# A pixel a little wider than the 13.57 um between rail nodes, so that no column is empty
PIXEL_UM = 15.0
CASES = {"bound": "lanes and window at one transition a cycle",
         "workload": "the workload's busiest cycle",
         "shift": "scan shift, every net at one transition a cycle"}
# Mode whose allowances judge each case
MODES = {"bound": "func", "workload": "func", "shift": "shift"}
ALLOWANCE_COLUMNS = ["case", "corner", "check", "total_mv", "static_mv", "allowance_mv", "limit"]


def fail(message):
    sys.exit(f"error: {message}")


def load(folder, case, corner):
    path = os.path.join(folder, f"droop_{case}_{corner}.npz")
    table = os.path.join(folder, f"locations_{case}_{corner}.tsv")
    for name in (path, table):
        if not os.path.isfile(name):
            fail(f"missing result {name}")
    result = dict(numpy.load(path))
    if int(result["nodes"]) == 0 or len(result["droop_mv"]) == 0:
        fail(f"{path}: the model has no nodes or no supply locations")
    for key in ("droop_mv", "static_mv"):
        if not numpy.all(numpy.isfinite(result[key])):
            fail(f"{path}: {key} is not finite everywhere")
    owners = collections.defaultdict(list)
    with open(table) as handle:
        header = handle.readline().split()
        if header != ["instance", "unit", "pair"]:
            fail(f"{table}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{table}:{number}: unparsed line")
            owners[fields[0]].append((fields[1], int(fields[2])))
    return result, owners


def load_worse(folders, case, corner):
    """The worse of several solutions of one layout, case and corner at every supply location."""
    result, owners = load(folders[0], case, corner)
    for folder in folders[1:]:
        other, other_owners = load(folder, case, corner)
        if other_owners != owners or not (numpy.array_equal(other["x"], result["x"])
                                          and numpy.array_equal(other["y"], result["y"])):
            fail(f"{folder} and {folders[0]} do not hold the same supply locations for {case} at {corner}")
        deeper = other["droop_mv"] > result["droop_mv"]
        result["droop_mv"] = numpy.where(deeper, other["droop_mv"], result["droop_mv"])
        result["time_ns"] = numpy.where(deeper, other["time_ns"], result["time_ns"])
        for key in ("static_mv", "by_cycle_mv", "vdd_drop_mv", "vss_rise_mv"):
            result[key] = numpy.maximum(result[key], other[key])
    return result, owners


def regions(owners):
    pairs = collections.defaultdict(set)
    for instance, entries in owners.items():
        for unit, pair in entries:
            pairs[unit].add(pair)
            if unit in REGION:
                pairs["lanes' region"].add(pair)
    return {name: numpy.array(sorted(found)) for name, found in pairs.items()}


def read_allowances(path, mode, statics):
    """Allowance of each corner of the mode from make droop-allowance's table, the smallest where several
    checks give one. Refuses a table whose static drop is not this solution's."""
    found = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"allowance table: {error}")
    with handle:
        lines = [(number, line) for number, line in enumerate(handle, 1) if not line.startswith("#")]
        header = lines[0][1].rstrip("\n").split("\t") if lines else []
        if header != ALLOWANCE_COLUMNS:
            fail(f"{path}: columns {' '.join(header)}, expected {' '.join(ALLOWANCE_COLUMNS)}")
        for number, line in lines[1:]:
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(ALLOWANCE_COLUMNS) or fields[2] not in ("setup", "hold") \
                        or fields[6] not in ("zero", "range"):
                    raise ValueError
                total, static, allowance = (float(value) for value in fields[3:6])
            except ValueError:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            if abs(total - static - allowance) > 0.011:
                fail(f"{path}:{number}: allowance {allowance} mV is not {total} mV less {static} mV")
            case, corner, check, limit = fields[0], fields[1], fields[2], fields[6]
            if case != mode:
                continue
            if corner in found and found[corner]["allowance"] <= allowance:
                continue
            found[corner] = {"check": check, "total": total, "static": static, "allowance": allowance,
                             "limit": limit}
    for corner, static in statics.items():
        if corner not in found:
            fail(f"{path}: no allowance of the {mode} case at {corner}")
        if abs(found[corner]["static"] - static) > 0.0051:
            fail(f"{path}: static drop of the {mode} case at {corner} is {found[corner]['static']:.2f} mV, "
                 f"this solution's is {static:.2f} mV, so the allowance was derived from another solution")
    return found


def picture(result, corner, case, label, path):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plot
    from matplotlib.patches import Rectangle

    die = result["die"]
    columns = int(numpy.ceil((die[2] - die[0]) / PIXEL_UM))
    rows = int(numpy.ceil((die[3] - die[1]) / PIXEL_UM))
    image = numpy.full((rows, columns), numpy.nan)
    column = numpy.clip(((result["x"] - die[0]) / PIXEL_UM).astype(int), 0, columns - 1)
    row = numpy.clip(((result["y"] - die[1]) / PIXEL_UM).astype(int), 0, rows - 1)
    flat = numpy.full(rows * columns, -numpy.inf)
    numpy.maximum.at(flat, row * columns + column, result["droop_mv"])
    image = numpy.where(numpy.isfinite(flat), flat, numpy.nan).reshape(rows, columns)

    figure, axes = plot.subplots(figsize=(10, 7.2))
    shown = axes.imshow(image, origin="lower", extent=(die[0], die[2], die[1], die[3]), cmap="inferno",
                        vmin=0.0, interpolation="nearest")
    for box in result["srams"]:
        axes.add_patch(Rectangle((box[0], box[1]), box[2] - box[0], box[3] - box[1], fill=False, edgecolor="cyan",
                                 linewidth=1.0))
    keepout = result["keepout"]
    if numpy.all(numpy.isfinite(keepout)):
        axes.add_patch(Rectangle((keepout[0], keepout[1]), keepout[2] - keepout[0], keepout[3] - keepout[1],
                                 fill=False, edgecolor="gray", hatch="//", linewidth=1.0))
    bar = figure.colorbar(shown, ax=axes, shrink=0.8)
    bar.set_label("worst dynamic droop of VDD-VSS (mV)")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    worst = result["droop_mv"].max()
    axes.set_title(f"Supply droop, {CASES[case]}, {corner}, worst {worst:.1f} mV\n{label}", fontsize=10)
    figure.tight_layout()
    figure.savefig(path, dpi=100)
    plot.close(figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", nargs="+", required=True,
                        help="folder of the model's results, or several whose worse is taken at every location")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--cases", nargs="+", choices=sorted(CASES), required=True,
                        help="cases of activity, the first judged against the allowance, the others reported")
    parser.add_argument("--label", help="the run, for the report and the pictures")
    parser.add_argument("--report")
    parser.add_argument("--instances", help="table of static drop and droop together by instance, judged case")
    parser.add_argument("--pictures", action="store_true", help="write droop_CASE_CORNER.png beside the report")
    parser.add_argument("--allowance-mv", type=float, default=ALLOWANCE_MV,
                        help="dynamic droop allowed on top of the static drop at every corner, the plan's 70 mV "
                             "unless a layout's own")
    parser.add_argument("--allowances", help="table of make droop-allowance, an allowance for each mode and corner")
    parser.add_argument("--static-out", help="write the judged case's static drop at each corner and stop")
    parser.add_argument("--units-out", help="with --static-out, write the instances and their units")
    arguments = parser.parse_args()
    if not arguments.static_out and not (arguments.report and arguments.label):
        parser.error("--report and --label are needed unless --static-out is given")

    loaded = {(case, corner): load_worse(arguments.results, case, corner)
              for case in arguments.cases for corner in arguments.corners}
    judged_case = arguments.cases[0]
    statics = {corner: float(loaded[(judged_case, corner)][0]["static_mv"].max()) for corner in arguments.corners}

    # Static drop of the judged case for the allowances, which are derived before the report
    if arguments.static_out:
        with open(arguments.static_out, "w") as handle:
            handle.write(f"# droop_report.py --static-out, worst rail to rail static drop in "
                         f"{' '.join(arguments.results)}\n")
            handle.write("case\tcorner\tstatic_mv\n")
            for corner, static in statics.items():
                handle.write(f"{judged_case}\t{corner}\t{static:.2f}\n")
        if arguments.units_out:
            owners = loaded[(judged_case, arguments.corners[0])][1]
            with open(arguments.units_out, "w") as handle:
                handle.write("instance\tunit\n")
                for name in sorted(owners):
                    handle.write(f"{name}\t{owners[name][0][0]}\n")
        return 0

    # Allowance of each corner
    mode = MODES[judged_case]
    if arguments.allowances:
        allowances = read_allowances(arguments.allowances, mode, statics)
    else:
        allowances = {corner: {"allowance": arguments.allowance_mv, "limit": "plan"} for corner in arguments.corners}
    provisional = any(bool(result["provisional"]) for result, owners in loaded.values())
    lines = [f"Supply droop, {arguments.label}"]
    if provisional:
        lines.append("PROVISIONAL: busiest-cycle factors were not given, every unit at factor 1.0")
    if len(arguments.results) > 1:
        lines.append(f"worse at every location of the solutions in {', '.join(arguments.results)}")
    failures = []
    by_corner = {}
    for (case, corner), (result, owners) in loaded.items():
        judged = case == arguments.cases[0]
        droop = result["droop_mv"]
        static = result["static_mv"]
        cycles = ", ".join(f"{value:.2f}" for value in result["by_cycle_mv"])
        lines += ["", f"Case {case} ({CASES[case]}), {'judged' if judged else 'reported'}, corner {corner}, "
                      f"{float(result['volts']):.2f} V: {int(result['nodes'])} nodes, {int(result['resistors'])} "
                      f"resistors, {len(droop)} supply locations",
                  f"static drop: VDD {float(result['vdd_drop_mv']):.2f} mV, VSS {float(result['vss_rise_mv']):.2f} mV, "
                  f"rail to rail {static.max():.2f} mV at worst",
                  f"worst dynamic droop in each of the cycles: {cycles} mV", "",
                  f"{'region':16s} {'locations':>9s} {'static mV':>9s} {'droop mV':>9s} {'at ns':>6s} "
                  f"{'both mV':>8s}  verdict"]
        found = regions(owners)
        found["block"] = numpy.arange(len(droop))
        for name in sorted(found, key=lambda n: -droop[found[n]].max()):
            pairs = found[name]
            worst = pairs[numpy.argmax(droop[pairs])]
            verdict = "PASS" if droop[worst] <= allowances[corner]["allowance"] else "FAIL"
            if not judged:
                verdict = "reported"
            elif verdict == "FAIL":
                failures.append(f"{corner} {name} {droop[worst]:.1f} mV")
            lines.append(f"{name:16s} {len(pairs):9d} {static[pairs].max():9.2f} {droop[worst]:9.2f} "
                         f"{result['time_ns'][worst]:6.2f} {(static[pairs] + droop[pairs]).max():8.2f}  {verdict}")
        if judged:
            by_corner[corner] = (static + droop, owners)
        if arguments.pictures:
            path = os.path.join(os.path.dirname(os.path.abspath(arguments.report)), f"droop_{case}_{corner}.png")
            picture(result, corner, case, arguments.label + (" (provisional)" if provisional else ""), path)
            lines.append(f"picture: {path}")

    lines.append("")
    if arguments.allowances:
        lines.append(f"allowances of the {mode} mode from {arguments.allowances}, judged on the {judged_case} case:")
        for corner in arguments.corners:
            row = allowances[corner]
            source = (f"{row['check']} at {corner}, whose worst slack reaches zero at {row['total']:.1f} mV "
                      f"of total drop on every instance" if row["limit"] == "zero" else
                      f"{row['check']} at {corner}, whose worst slack stays positive up to {row['total']:.1f} mV "
                      f"of total drop on every instance, the end of the delay model's range")
            bound = "at least " if row["limit"] == "range" else ""
            lines.append(f"  {corner}: {bound}{row['allowance']:.1f} mV of dynamic droop on top of "
                         f"{row['static']:.2f} mV static drop, from {source}")
        if any(row["limit"] == "range" for row in allowances.values()):
            lines.append("  A droop within an allowance marked at least passes, because the slack falls with the "
                         "drop and was positive at the end of the model's range. A droop beyond it is not judged "
                         "by the delay model and fails.")
    else:
        lines.append(f"allowance {arguments.allowance_mv:g} mV of dynamic droop on top of the static drop at every "
                     f"corner, judged on the {judged_case} case")
    lines.append("FAIL " + "; ".join(failures) if failures else "PASS every location of every corner")
    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)

    # Static drop and droop together, worst over the instance's supply locations
    if arguments.instances:
        corners = list(by_corner)
        names = sorted(set().union(*(set(owners) for drop, owners in by_corner.values())))
        with open(arguments.instances, "w") as handle:
            handle.write("instance\tunit\t" + "\t".join(f"drop_{c.split('_')[0]}_mv" for c in corners) + "\n")
            for name in names:
                values = []
                unit = None
                for corner in corners:
                    drop, owners = by_corner[corner]
                    entries = owners.get(name)
                    if not entries:
                        fail(f"instance {name} has no location at {corner}")
                    unit = entries[0][0]
                    values.append(f"{max(drop[pair] for u, pair in entries):.3f}")
                handle.write(f"{name}\t{unit}\t" + "\t".join(values) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
