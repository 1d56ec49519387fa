"""SRAM read registers of a placed or routed DEF and their distance from the read data pins."""

import re

import lef_cells

READ_PINS = [f"dout1[{bit}]" for bit in range(32)]
PASS_THROUGH = re.compile(r"__(buf|clkbuf|bufbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)_")
FLOP = re.compile(r"__s?df[a-z]*_")


def listing(faults, shown=6):
    more = f"; and {len(faults) - shown} more" if len(faults) > shown else ""
    return "; ".join(faults[:shown]) + more


def connection_maps(design):
    net_of = {}
    loads = {}
    for net, (connections, layers) in design.nets.items():
        for connection in connections:
            net_of[connection] = net
        loads[net] = connections
    return net_of, loads


def registers_of(pin, net_of, loads, components, cells):
    """Flops whose D input the pin drives, through buffers and inverters, with the buffers passed
    and the loads that are neither."""
    flops = []
    buffers = []
    others = []
    net = net_of.get(pin)
    pending = [net] if net else []
    seen = set()
    while pending:
        net = pending.pop()
        for instance, name in loads.get(net, []):
            if instance == "PIN":
                others.append(f"port {name}")
                continue
            if (instance, name) == pin or instance in seen:
                continue
            seen.add(instance)
            master = components.get(instance, ("",))[0]
            if PASS_THROUGH.search(master) and master in cells:
                buffers.append(instance)
                for output in cells[master].outputs():
                    if (instance, output) in net_of:
                        pending.append(net_of[(instance, output)])
            elif FLOP.search(master) and name == "D":
                flops.append(instance)
            else:
                others.append(f"{instance} {name} ({master.split('__')[-1]})")
    return flops, buffers, others


def read_register_faults(design, cells, sram_master, limit):
    """Verdicts (passed, text): one for each SRAM, then one for the design."""
    srams = sorted(name for name, component in design.components.items() if component[0] == sram_master)
    if not srams:
        return [(False, f"read registers: no {sram_master} in the DEF")]
    if sram_master not in cells or any(pin not in cells[sram_master].pins for pin in READ_PINS):
        return [(False, f"read registers: no dout1 pins of {sram_master} in the LEF")]
    if not design.nets:
        return [(False, "read registers: no NETS in the DEF")]
    net_of, loads = connection_maps(design)

    verdicts = []
    worst = (0.0, None)
    count = 0
    used = 0
    for sram in srams:
        master, place, width, height = design.components[sram]
        if not place:
            verdicts.append((False, f"read registers of {sram}: macro not placed"))
            continue
        faults = []
        far = []
        registers = 0
        buffered = 0
        unused = 0
        longest = (0.0, None)
        for pin in READ_PINS:
            flops, buffers, others = registers_of((sram, pin), net_of, loads, design.components, cells)
            # Cost line bits 120 to 127 have no reader, so their pins drive nothing at all.
            if not flops and not buffers and not others:
                unused += 1
                continue
            used += 1
            if not flops:
                faults.append(f"{pin} reaches no register")
            faults += [f"{pin} drives {other}" for other in others]
            origin = lef_cells.pin_centre(place[1:], cells[master], pin)
            through = f" through {' '.join(buffers)}" if buffers else ""
            for flop in flops:
                flop_master, flop_place = design.components[flop][:2]
                if not flop_place or flop_master not in cells:
                    faults.append(f"{flop} not placed or not in the LEF")
                    continue
                x, y = lef_cells.pin_centre(flop_place[1:], cells[flop_master], "D")
                distance = abs(x - origin[0]) + abs(y - origin[1])
                registers += 1
                buffered += bool(buffers)
                if distance > longest[0]:
                    longest = (distance, flop)
                if distance > limit:
                    far.append(f"{flop} {distance:.1f} um from {pin}{through}")
        count += registers
        if longest[0] > worst[0]:
            worst = longest
        text = f"read registers of {sram}: {registers} ({buffered} behind repair buffers, {unused} pins unused)"
        if longest[1]:
            text += f", worst {longest[0]:.1f} um ({longest[1]}), at most {limit:g} um"
        if not registers:
            faults.append("no register found")
        faults = ([f"{len(far)} further"] if far else []) + far + faults
        verdicts.append((not faults, f"{text}: {listing(faults)}" if faults else text))
    text = f"read registers: {count} for {used} read data pins of {len(srams)} SRAM{'s' * (len(srams) > 1)}"
    if worst[1]:
        text += f", worst {worst[0]:.1f} um ({worst[1]})"
    verdicts.append((count > 0 and count >= used and worst[0] <= limit, text))
    return verdicts
