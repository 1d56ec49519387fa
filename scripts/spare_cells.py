"""Spare cell groups of a placed or routed DEF against the flow's spare settings."""

import re

import lef_cells
from read_registers import connection_maps, listing

CLOCK_PORT = "clk"
CLOCK_CELL = re.compile(r"^sky130_fd_sc_hd__(clkbuf|clkinv|buf|inv)_")
TIE_LOW = "LO"


class SettingsError(Exception):
    pass


def is_spare(name, prefix="spare"):
    return name.startswith(prefix + "_")


def verdict(faults, text):
    return (False, f"{text}: {listing(faults)}") if faults else (True, text)


def spare_settings(settings):
    """Mix of a group (kind: master, count), number of groups and distance rule, from the settings."""
    missing = [name for name in ("spare_cells", "spare_groups", "spare_distance", "tie_master")
               if name not in settings]
    if missing:
        raise SettingsError(f"no {' '.join(missing)} in the settings")
    mix = {}
    for line in settings["spare_cells"].splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or not words[2].isdigit() or words[0] in mix:
            raise SettingsError(f"spare_cells line '{line.strip()}' is not kind, master, count")
        mix[words[0]] = (words[1], int(words[2]))
    ties = [kind for kind, (master, count) in mix.items() if master == settings["tie_master"]]
    if not mix or len(ties) != 1 or mix[ties[0]][1] != 1:
        raise SettingsError(f"spare_cells must list some cells and one {settings['tie_master']} a group")
    try:
        return mix, ties[0], int(settings["spare_groups"]), float(settings["spare_distance"])
    except ValueError as error:
        raise SettingsError(f"spare_groups or spare_distance: {error}")


def clock_nets(net_of, loads, components, cells):
    """The net of the clock port and every net that buffers and inverters of its tree drive."""
    start = net_of.get(("PIN", CLOCK_PORT))
    found = {start} if start else set()
    pending = list(found)
    while pending:
        net = pending.pop()
        for instance, pin in loads.get(net, []):
            master = components.get(instance, ("",))[0]
            if not CLOCK_CELL.search(master) or master not in cells or pin not in cells[master].inputs():
                continue
            for output in cells[master].outputs():
                driven = net_of.get((instance, output))
                if driven and driven not in found:
                    found.add(driven)
                    pending.append(driven)
    return found


def spare_faults(design, cells, settings, flop_masters, used=frozenset()):
    """Verdicts (passed, text) on the groups, their mix, ties, outputs and the distance rule.

    Spares that a metal-only change has taken (used) keep their place in the mix and the count, but
    their pins are no longer held to the rules. A used tie may drive pins outside its group."""
    try:
        mix, tie_kind, group_count, limit = spare_settings(settings)
    except SettingsError as error:
        return [(False, f"spare cells: {error}")]
    if not design.nets:
        return [(False, "spare cells: no NETS in the DEF")]

    # Groups by name
    prefix = settings.get("spare_prefix", "spare")
    pattern = re.compile(re.escape(prefix) + r"_(\d{3})_([a-z0-9]+)_(\d+)")
    groups = {}
    faults = []
    for name, component in design.components.items():
        if not is_spare(name, prefix):
            continue
        match = pattern.fullmatch(name)
        if not match:
            faults.append(f"{name} is no {prefix}_GGG_KIND_N name")
            continue
        group, kind, index = match.groups()
        groups.setdefault(int(group), {})[(kind, int(index))] = name
    wanted = set(range(group_count))
    missing = [f"{g:03d}" for g in sorted(wanted - set(groups))]
    extra = [f"{g:03d}" for g in sorted(set(groups) - wanted)]
    faults += [f"group {g} missing" for g in missing] + [f"group {g} beyond the count" for g in extra]
    plural = "s" * (len(groups) != 1)
    verdicts = [verdict(faults, f"spare cells: {len(groups)} group{plural} (target {group_count})")]

    # Mix of every group
    faults = []
    for group, members in sorted(groups.items()):
        for kind, (master, count) in mix.items():
            for index in range(count):
                name = members.get((kind, index))
                if name is None:
                    faults.append(f"{prefix}_{group:03d}_{kind}_{index} missing")
                elif design.components[name][0] != master:
                    faults.append(f"{name} is {design.components[name][0]}, not {master}")
        faults += [f"{name} not in the mix" for (kind, index), name in sorted(members.items())
                   if kind not in mix or index >= mix[kind][1]]
    text = ", ".join(f"{count} {kind}" for kind, (master, count) in mix.items())
    verdicts.append(verdict(faults, f"spare cells: every group holds {text}"))
    unknown = sorted({design.components[n][0] for m in groups.values() for n in m.values()} - set(cells))
    if unknown:
        verdicts.append((False, f"spare cells: masters not in the LEF: {' '.join(unknown)}"))
        return verdicts

    # Ties and clock
    net_of, loads = connection_maps(design)
    clocks = clock_nets(net_of, loads, design.components, cells)
    if not clocks:
        verdicts.append((False, f"spare cells: no net on the {CLOCK_PORT} port"))
    input_faults = []
    output_faults = []
    for group, members in sorted(groups.items()):
        low = f"{prefix}_{group:03d}_low"
        tie = members.get((tie_kind, 0))
        if tie is None or net_of.get((tie, TIE_LOW)) != low:
            input_faults.append(f"{low} not driven by the group's own {TIE_LOW}")
        allowed = {(tie, TIE_LOW)}
        for name in members.values():
            if name in used:
                continue
            cell = cells[design.components[name][0]]
            for pin in cell.inputs():
                net = net_of.get((name, pin))
                if cell.pins[pin].use == "CLOCK":
                    if net not in clocks:
                        input_faults.append(f"{name} {pin} on {net or 'no net'}, not the {CLOCK_PORT} tree")
                    continue
                allowed.add((name, pin))
                if net != low:
                    input_faults.append(f"{name} {pin} on {net or 'no net'}, not {low}")
            for pin in cell.outputs():
                if name == tie and pin == TIE_LOW:
                    continue
                net = net_of.get((name, pin))
                others = [c for c in loads.get(net, []) if c != (name, pin)]
                if others:
                    output_faults.append(f"{name} {pin} drives {' '.join(' '.join(c) for c in others[:3])}")
        strangers = [c for c in loads.get(low, []) if c not in allowed
                     and not (c[0] in used and is_spare(c[0], prefix))]
        if tie in used:
            strangers = [c for c in strangers if is_spare(c[0], prefix)]
        input_faults += [f"{low} reaches {' '.join(c)}" for c in strangers]
    verdicts.append(verdict(input_faults, f"spare cells: inputs on their group's low net, flop clocks on "
                                          f"the {CLOCK_PORT} tree"))
    verdicts.append(verdict(output_faults, "spare cells: no output connected"))
    if used:
        unknown = sorted(name for name in used if name not in design.components)
        verdicts.append(verdict(unknown, f"spare cells: {len(used)} taken by a change, all in the design"))

    # Distance rule
    centres = []
    unplaced = []
    for group, members in sorted(groups.items()):
        points = []
        for name in members.values():
            master, place = design.components[name][:2]
            if not place:
                unplaced.append(name)
                continue
            points.append(lef_cells.cell_centre(place[1:], cells[master]))
        if points:
            count = len(points)
            centres.append((group, sum(p[0] for p in points) / count, sum(p[1] for p in points) / count))
    if unplaced:
        verdicts.append((False, f"spare cells: {len(unplaced)} not placed: {listing(unplaced)}"))
    registers = [(name, component) for name, component in design.components.items()
                 if component[0].startswith(flop_masters) and not is_spare(name, prefix)]
    # Before legalization a register may still lie over an SRAM; it is measured from the SRAM's nearest
    # edge, where legalization will put it
    macros = []
    for name, component in design.components.items():
        master, place = component[:2]
        if master == settings.get("sram_master") and place and master in cells:
            x0, y0 = lef_cells.placed_point(place[1:], cells[master], 0, 0)
            x1, y1 = lef_cells.placed_point(place[1:], cells[master], cells[master].width, cells[master].height)
            macros.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    worst = (-1.0, None, None)
    far = 0
    over = 0
    for name, component in registers:
        master, place = component[:2]
        if not place or master not in cells:
            far += 1
            continue
        x, y = lef_cells.cell_centre(place[1:], cells[master])
        for x0, y0, x1, y1 in macros:
            if x0 < x < x1 and y0 < y < y1:
                x, y = min([(x0, y), (x1, y), (x, y0), (x, y1)], key=lambda p: abs(p[0] - x) + abs(p[1] - y))
                over += 1
        if not centres:
            break
        nearest = min((abs(x - gx) + abs(y - gy), group) for group, gx, gy in centres)
        far += nearest[0] > limit
        if nearest[0] > worst[0]:
            worst = (nearest[0], name, nearest[1])
    if not registers or worst[1] is None:
        verdicts.append((False, f"spare cells: distance rule not measured ({len(registers)} registers, "
                                f"{len(centres)} groups placed)"))
    else:
        text = (f"spare cells: {len(registers)} registers within {limit:g} um of a group's centre, "
                f"worst {worst[0]:.1f} um ({worst[1]} to group {worst[2]:03d})")
        if over:
            text += f", {over} over an SRAM measured from its nearest edge"
        verdicts.append((far == 0, f"{text}: {far} further" if far else text))
    return verdicts
