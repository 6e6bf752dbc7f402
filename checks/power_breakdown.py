#!/usr/bin/env python3
"""Power of a sign-off power run by unit, group and clock branch."""

import argparse
import collections
import json
import os
import re
import sys

UNITS = ["u_shower", "u_seed", "u_fitter", "g_plane[*]", "g_lane[*]", "u_arbiter", "u_config",
         "u_event", "u_bcast", "u_output", "u_axi"]
GROUPS = [("clock", "clock network", "clock_power_mw"),
          ("sequential", "flops", "sequential_power_mw"),
          ("combinational", "combinational logic", "combinational_power_mw"),
          ("macro", "SRAMs", "macro_power_mw")]
TOLERANCE_MW = 0.1
REGISTER_ROWS = 25
STDCELL_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/{}_typ_1p20V_25C.lib"

# The power run appends this loop to the activity file to apply the table.
ACTIVITY_TRAILER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


class Failure(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def unit_of(instance):
    top = instance.split(".", 1)[0]
    return re.sub(r"\[\d+\]$", "[*]", top)


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    return path


# Liberty
def read_liberty(path):
    """Cells of a Liberty file with their pin directions and kind."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    for line in open(need(path)):
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
        if match and cell is None:
            cell = {"name": match.group(1), "pins": {}, "sequential": False, "icg": False,
                    "clock_pin": None}
            cell_depth = depth
        elif cell is not None:
            match = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', text)
            if match and pin is None and depth == cell_depth + 1:
                pin = match.group(2)
                pin_depth = depth
                cell["pins"].setdefault(pin, None)
            elif re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text):
                cell["sequential"] = True
            elif text.startswith("clock_gating_integrated_cell"):
                cell["icg"] = True
            elif pin is not None and depth == pin_depth + 1:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match:
                    cell["pins"][pin] = match.group(1)
                if re.match(r"clock_gate_clock_pin\s*:\s*true", text):
                    cell["clock_pin"] = pin
        depth += text.count("{") - text.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cells[cell["name"]] = cell
            cell = None
    if not cells:
        raise Failure(f"{path}: no cell read")
    return cells


# Power table
def read_instances(path):
    rows = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: {len(fields)} fields, not 6: {line.strip()[:80]}")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed power values: {line.strip()[:80]}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise Failure(f"{path}:{number}: parts do not add up to the total")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], total * 1e3)
    if not rows:
        raise Failure(f"{path}: no instance")
    return rows


# Layout
def read_def(path):
    """Components, clock-relevant net connections and pins of a DEF."""
    components = {}
    nets = {}
    pins = set()
    declared = {}
    section = None
    net = None
    connections = None
    collecting = False
    with open(need(path)) as layout:
        for number, line in enumerate(layout, 1):
            text = line.strip()
            if text.startswith("END "):
                if section == "NETS" and net is not None:
                    raise Failure(f"{path}:{number}: net {net} not closed")
                section = None
                continue
            head = text.split(" ", 1)[0]
            if section is None and head in ("COMPONENTS", "PINS", "NETS"):
                section = head
                declared[head] = int(text.split()[1])
                continue
            if section == "COMPONENTS":
                if text.startswith("- "):
                    fields = text.split()
                    components[unescape(fields[1])] = fields[2]
            elif section == "PINS":
                if text.startswith("- "):
                    pins.add(unescape(text.split()[1]))
            elif section == "NETS":
                if text.startswith("- "):
                    fields = text.split(None, 2)
                    net = unescape(fields[1])
                    connections = []
                    collecting = True
                    text = fields[2] if len(fields) > 2 else ""
                if collecting:
                    if text.startswith("(") or text == "":
                        plus = text.find("+")
                        part = text if plus < 0 else text[:plus]
                        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part):
                            connections.append((unescape(instance), pin))
                        if plus >= 0:
                            collecting = False
                    else:
                        collecting = False
                if net is not None and text.endswith(";"):
                    nets[net] = connections
                    net = None
    read = {"COMPONENTS": len(components), "PINS": len(pins), "NETS": len(nets)}
    for section, count in read.items():
        if declared.get(section) != count:
            raise Failure(f"{path}: {count} {section} read, {declared.get(section)} declared")
    return components, nets, pins


# Clock network
def pin_nets(nets):
    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                net_of[(instance, pin)] = net
    return net_of


def trace_clocks(clocks, components, nets, net_of, pins, cells):
    """Walks every clock from its port through buffers and clock gates.

    Returns the cells of the network with their clock and the gate above
    them (None on the ungated tree), and every clock pin that they or the
    port drive, with its clock, gate and driver.
    """
    network = {}
    sinks = {}
    for clock in clocks:
        if clock not in pins or clock not in nets:
            raise Failure(f"clock port {clock} not in the DEF")
        queue = [(clock, None, None)]
        seen = set()
        while queue:
            net, gate, driver = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in nets[net]:
                if instance == "PIN":
                    continue
                cell_name = components.get(instance)
                if cell_name is None:
                    raise Failure(f"net {net} reaches {instance}, which is not a component")
                cell = cells.get(cell_name)
                if cell is None:
                    if not cell_name.startswith("RM_"):
                        raise Failure(f"clock {clock} reaches {instance} of cell {cell_name}, not in the Liberty")
                    sinks[(instance, pin)] = (clock, gate, driver)
                    continue
                direction = cell["pins"].get(pin)
                if direction != "input":
                    continue
                if cell["icg"]:
                    if pin != cell["clock_pin"]:
                        raise Failure(f"clock {clock} reaches the data pin {pin} of the gate {instance}")
                    network[instance] = (clock, gate, "gate")
                    sinks[(instance, pin)] = (clock, gate, driver)
                    outputs = [name for name, kind in cell["pins"].items() if kind == "output"]
                    for output in outputs:
                        if (instance, output) in net_of:
                            queue.append((net_of[(instance, output)], instance, instance))
                elif cell["sequential"]:
                    sinks[(instance, pin)] = (clock, gate, driver)
                else:
                    network[instance] = (clock, gate, "buffer")
                    sinks[(instance, pin)] = (clock, gate, driver)
                    for output, kind in cell["pins"].items():
                        if kind == "output" and (instance, output) in net_of:
                            queue.append((net_of[(instance, output)], gate, instance))
    return network, sinks


# Switching activity
def read_activity(path):
    activity = {}
    trailer = []
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as table:
        for number, line in enumerate(table, 1):
            text = line.strip()
            if trailer or text.startswith("foreach "):
                trailer.append(text)
                continue
            match = pattern.match(text)
            if not match:
                raise Failure(f"{path}:{number}: unparsed line: {text[:80]}")
            try:
                activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed figures: {text[:80]}")
    if trailer != ACTIVITY_TRAILER:
        raise Failure(f"{path}: the closing loop differs from the one the power run appends")
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def sram_enable_pins(cell_name):
    """Enable pins of an SRAM by port, from its Liberty."""
    path = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), SRAM_LIBERTY.format(cell_name))
    cell = read_liberty(path).get(cell_name)
    if cell is None:
        raise Failure(f"{path} does not describe {cell_name}")
    ports = collections.defaultdict(dict)
    for pin, kind in cell["pins"].items():
        match = re.fullmatch(r"([A-Z])_(MEN|WEN|REN)", pin)
        if match and kind == "input":
            ports[match.group(1)][match.group(2)] = pin
    for port, enables in ports.items():
        if sorted(enables) != ["MEN", "REN", "WEN"]:
            raise Failure(f"{cell_name} port {port} has enables {sorted(enables)}")
    if not ports:
        raise Failure(f"{cell_name}: no enable pins in {path}")
    return dict(ports)


# Tables
def table(header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        parts = []
        for column, value in enumerate(row):
            if column == 0 or index == 0:
                parts.append(value.ljust(widths[column]))
            else:
                parts.append(value.rjust(widths[column]))
        lines.append("  ".join(parts).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def title(text):
    return f"\n{text}\n{'-' * len(text)}\n"


def mw(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of a sign-off run with the power check")
    parser.add_argument("layout", help="routed DEF of the same layout")
    parser.add_argument("--design", default="design.json", help="design description with the clocks")
    args = parser.parse_args()

    report_path = need(os.path.join(args.run, "report.json"))
    try:
        figures = json.load(open(report_path))["figures"]
    except (ValueError, KeyError) as error:
        raise Failure(f"{report_path}: no figures ({error})")
    for key in ["power_mw"] + [key for _, _, key in GROUPS]:
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{report_path}: figure {key} is missing")
    # Clocks and periods from the design's description, since a run of the
    # power check alone reports no periods
    try:
        described = json.load(open(need(args.design)))["clocks"]
        periods = {clock["port"]: float(clock["period_ns"]) for clock in described}
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{args.design}: no clock periods ({error})")
    if not periods:
        raise Failure(f"{args.design}: no clock periods")
    clocks = sorted(periods)

    rows = read_instances(os.path.join(args.run, "power", "instances.tsv"))
    cells = read_liberty(os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), STDCELL_LIBERTY))
    components, nets, pins = read_def(args.layout)
    missing = [name for name in rows if name not in components]
    extra = [name for name in components if name not in rows]
    if missing or extra:
        raise Failure(f"{len(missing)} power rows are not in the DEF (first {missing[:3]}), "
                      f"{len(extra)} components have no power row (first {extra[:3]})")
    for name, (cell_name, _) in rows.items():
        if components[name] != cell_name:
            raise Failure(f"{name} is {cell_name} in the power table and {components[name]} in the DEF")
    net_of = pin_nets(nets)
    network, sinks = trace_clocks(clocks, components, nets, net_of, pins, cells)

    # Groups
    group_of = {}
    for name, (cell_name, _) in rows.items():
        if cell_name not in cells:
            group_of[name] = "macro"
        elif name in network:
            group_of[name] = "clock"
        elif cells[cell_name]["sequential"]:
            group_of[name] = "sequential"
        else:
            group_of[name] = "combinational"
    group_power = collections.Counter()
    group_count = collections.Counter()
    for name, (_, power) in rows.items():
        group_power[group_of[name]] += power
        group_count[group_of[name]] += 1
    total = sum(group_power.values())

    failures = []
    print(title("Power by group"))
    group_rows = []
    for group, label, key in GROUPS:
        difference = group_power[group] - figures[key]
        if abs(difference) > TOLERANCE_MW:
            failures.append(f"{label}: {group_power[group]:.3f} mW against the report's {key} "
                            f"{figures[key]:.3f} mW")
        group_rows.append([label, group_count[group], mw(group_power[group]), mw(figures[key]),
                           f"{difference:+.4f}", f"{100 * group_power[group] / total:.1f}"])
    difference = total - figures["power_mw"]
    if abs(difference) > TOLERANCE_MW:
        failures.append(f"total: {total:.3f} mW against the report's power_mw {figures['power_mw']:.3f} mW")
    group_rows.append(["total", len(rows), mw(total), mw(figures["power_mw"]), f"{difference:+.4f}", "100.0"])
    print(table(["group", "cells", "mW", "report mW", "difference", "%"], group_rows))

    # Flops by clock and gate
    flop_clock = {}
    for (instance, pin), (clock, gate, _) in sinks.items():
        if group_of.get(instance) == "sequential":
            if instance in flop_clock and flop_clock[instance] != (clock, gate):
                raise Failure(f"{instance} has two clocks")
            flop_clock[instance] = (clock, gate)
    # Spare flops take their clock pin from a tie cell, and count as flops
    # with no clock. A spare that a clock reaches is a design flop.
    spares = [name for name, group in group_of.items() if group == "sequential" and name.startswith("spare_")]
    clocked_spares = [name for name in spares if name in flop_clock]
    if clocked_spares:
        raise Failure(f"{len(clocked_spares)} flops named as spares have a clock (first {clocked_spares[:3]})")
    if spares:
        print(f"\n{len(spares)} spare flops (spare_*) left out of the clock tables: their clock pins are tied low")
    unclocked = [name for name, group in group_of.items()
                 if group == "sequential" and name not in flop_clock and not name.startswith("spare_")]
    if unclocked:
        raise Failure(f"{len(unclocked)} flops have no traced clock (first {unclocked[:3]})")

    # Units
    print(title("Power by unit"))
    unit_rows = collections.defaultdict(lambda: collections.Counter())
    for name, (_, power) in rows.items():
        group = group_of[name]
        unit = "clock tree" if group == "clock" else unit_of(name)
        if unit not in UNITS and unit != "clock tree":
            unit = "rest"
        unit_rows[unit]["cells"] += 1
        unit_rows[unit][group] += power
        unit_rows[unit]["total"] += power
        if group == "sequential":
            unit_rows[unit]["flops"] += 1
    listed = []
    for unit in UNITS + ["clock tree", "rest"]:
        counts = unit_rows[unit]
        listed.append([unit, counts["cells"], counts["flops"], mw(counts["sequential"]),
                       mw(counts["combinational"]), mw(counts["macro"]), mw(counts["clock"]),
                       mw(counts["total"]), f"{100 * counts['total'] / total:.1f}"])
    print(table(["unit", "cells", "flops", "flops mW", "logic mW", "SRAMs mW", "clock mW", "total mW", "%"],
                listed))

    # Clock network
    print(title("Clock network"))
    part_power = collections.Counter()
    part_count = collections.Counter()
    for name, (clock, gate, kind) in network.items():
        if kind == "gate":
            part = f"{clock} clock gates"
        elif gate is None:
            part = f"{clock} ungated tree"
        else:
            part = f"{clock} gated branches"
        part_power[part] += rows[name][1]
        part_count[part] += 1
    clock_rows = []
    for clock in clocks:
        for part in ("ungated tree", "clock gates", "gated branches"):
            key = f"{clock} {part}"
            if part_count[key]:
                clock_rows.append([key, part_count[key], mw(part_power[key])])
    clock_rows.append(["clock network", len(network), mw(sum(part_power.values()))])
    print(table(["part", "cells", "mW"], clock_rows))

    flop_power = collections.Counter()
    flop_count = collections.Counter()
    for name, (clock, gate) in flop_clock.items():
        key = (clock, "gated" if gate else "ungated")
        flop_power[key] += rows[name][1]
        flop_count[key] += 1
    print()
    flop_rows = []
    for clock in clocks:
        for state in ("ungated", "gated"):
            count = flop_count[(clock, state)]
            if count:
                power = flop_power[(clock, state)]
                flop_rows.append([f"{clock} {state}", count, mw(power), f"{1e3 * power / count:.3f}"])
    print(table(["flops on", "count", "mW", "mean uW per flop"], flop_rows))

    # Load shares
    # A register's load share is estimated as the highest toggle share of its
    # bits' outputs per cycle. That is a lower bound when its bits load
    # together, and the gated registers show how far below it stays.
    activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    main_clock = max(clocks, key=lambda clock: flop_count[(clock, "ungated")] + flop_count[(clock, "gated")])
    if main_clock not in activity:
        raise Failure(f"no activity on the port {main_clock}")
    cycle_rate = activity[main_clock][0] / 2

    def register_of(name):
        return re.sub(r"(\[\d+\])?\$_\w+_$", "", name)

    load_share = {}
    for name in flop_clock:
        outputs = [pin for pin, kind in cells[rows[name][0]]["pins"].items() if kind == "output"]
        figure = activity.get(f"{name}.{outputs[0]}") if len(outputs) == 1 else None
        if figure is None:
            raise Failure(f"no activity on the output of {name}")
        register = register_of(name)
        load_share[register] = max(load_share.get(register, 0.0), min(figure[0] / cycle_rate, 1.0))

    print(title("Clock gates in the run's activity"))
    gates = sorted(name for name, (_, _, kind) in network.items() if kind == "gate")
    gated_registers = collections.defaultdict(set)
    for name, (_, gate) in flop_clock.items():
        if gate:
            gated_registers[gate].add(register_of(name))
    kinds = collections.defaultdict(list)
    for gate in gates:
        cell = cells[rows[gate][0]]
        clock_rate = activity.get(f"{gate}.{cell['clock_pin']}")
        outputs = [pin for pin, kind in cell["pins"].items() if kind == "output"]
        gated_rate = activity.get(f"{gate}.{outputs[0]}") if len(outputs) == 1 else None
        if clock_rate is None or gated_rate is None or clock_rate[0] <= 0:
            raise Failure(f"no activity on the clock pins of {gate}")
        estimate = max((load_share[register] for register in gated_registers[gate]), default=0.0)
        kinds[re.sub(r"\[\d+\]", "[*]", gate)].append((gated_rate[0] / clock_rate[0], estimate))
    gate_rows = []
    for kind, figures_of_kind in sorted(kinds.items()):
        shares = [share for share, _ in figures_of_kind]
        estimates = [estimate for _, estimate in figures_of_kind]
        gate_rows.append([kind, len(shares), f"{100 * min(shares):.2f}", f"{100 * sum(shares) / len(shares):.2f}",
                          f"{100 * max(shares):.2f}", f"{100 * sum(estimates) / len(estimates):.2f}"])
    print(table(["gate", "count", "min % open", "mean % open", "max % open", "mean % estimated"], gate_rows))

    # SRAM enables
    print(title("SRAM enables"))
    sram_rows = []
    enable_pins = {}
    for name, (cell_name, power) in sorted(rows.items()):
        if group_of[name] != "macro":
            continue
        if cell_name not in enable_pins:
            enable_pins[cell_name] = sram_enable_pins(cell_name)
        for port, enables in sorted(enable_pins[cell_name].items()):
            shares = {}
            for enable, pin in enables.items():
                figure = activity.get(f"{name}.{pin}")
                if figure is None:
                    raise Failure(f"no activity on {name}.{pin}")
                shares[enable] = figure[1]
            idle = shares["MEN"] - shares["REN"] - shares["WEN"]
            sram_rows.append([name, port, f"{100 * shares['MEN']:.2f}", f"{100 * shares['REN']:.2f}",
                              f"{100 * shares['WEN']:.2f}", f"{100 * max(idle, 0.0):.2f}",
                              mw(power) if port == "A" else ""])
    print(table(["SRAM", "port", "% enabled", "% read", "% written", "% enabled, idle", "mW"], sram_rows))

    # Flops that load on a condition but see every edge
    if not flop_count[(main_clock, "gated")] or not flop_count[(main_clock, "ungated")]:
        raise Failure(f"{main_clock} needs flops on gated and on ungated clocks for the comparison")
    ungated_mean = flop_power[(main_clock, "ungated")] / flop_count[(main_clock, "ungated")]
    gated_mean = flop_power[(main_clock, "gated")] / flop_count[(main_clock, "gated")]
    difference = ungated_mean - gated_mean

    loads = collections.defaultdict(list)
    for (instance, _), (_, _, driver) in sinks.items():
        if driver is not None:
            loads[driver].append(instance)
    leaf_power = {}
    for driver, instances in loads.items():
        clock, gate, kind = network[driver]
        if kind != "buffer" or gate is not None or not any(name in flop_clock for name in instances):
            continue
        for name in instances:
            leaf_power[name] = leaf_power.get(name, 0.0) + rows[driver][1] / len(instances)

    candidates = []
    for name, (clock, gate) in flop_clock.items():
        if clock == main_clock and gate is None and re.search(r"\$_(DFFE|SDFFE|SDFFCE|DFFSRE|ALDFFE)_", name):
            candidates.append((name, register_of(name)))

    print(title("Flops by unit"))
    per_unit = collections.defaultdict(collections.Counter)
    for name, (clock, gate) in flop_clock.items():
        unit = unit_of(name) if unit_of(name) in UNITS else "rest"
        per_unit[unit]["flops"] += 1
        per_unit[unit]["gated" if gate else "ungated"] += 1
    for name, register in candidates:
        unit = unit_of(name) if unit_of(name) in UNITS else "rest"
        share = min(load_share[register], 1.0)
        counts = per_unit[unit]
        counts["candidates"] += 1
        counts["candidate mW"] += rows[name][1]
        counts["leaf mW"] += leaf_power.get(name, 0.0)
        counts["share"] += share
        counts["flop saving"] += (1 - share) * difference
        counts["leaf saving"] += (1 - share) * leaf_power.get(name, 0.0)
        counts["saving"] += (1 - share) * (difference + leaf_power.get(name, 0.0))
    unit_flop_rows = []
    for unit in UNITS + ["rest"]:
        counts = per_unit[unit]
        share = counts["share"] / counts["candidates"] if counts["candidates"] else 0.0
        unit_flop_rows.append([unit, counts["flops"], counts["gated"], counts["ungated"], counts["candidates"],
                               mw(counts["candidate mW"]), mw(counts["leaf mW"]), f"{100 * share:.1f}"])
    print(table(["unit", "flops", "gated", "ungated", "ungated with enable", "their mW", "leaf buffers mW",
                 "load share % (est.)"], unit_flop_rows))
    print(f"\nOn {main_clock} a flop takes {1e3 * ungated_mean:.3f} uW on average on an ungated clock and "
          f"{1e3 * gated_mean:.3f} uW on a gated one, {1e3 * difference:.3f} uW less. The ungated tree's leaf "
          f"buffers, shared out over the clock pins that they drive, take {sum(leaf_power.values()):.3f} mW "
          f"for {len(leaf_power)} flops.")

    print(title("Expected savings from new gates"))
    ranking = sorted(((per_unit[unit]["saving"], unit) for unit in UNITS + ["rest"] if per_unit[unit]["candidates"]),
                     reverse=True)
    saving_rows = []
    for saving, unit in ranking:
        counts = per_unit[unit]
        saving_rows.append([unit, counts["candidates"], f"{100 * counts['share'] / counts['candidates']:.1f}",
                            mw(counts["flop saving"]), mw(counts["leaf saving"]), mw(saving)])
    saving_rows.append(["total", sum(per_unit[unit]["candidates"] for _, unit in ranking), "",
                        mw(sum(per_unit[unit]["flop saving"] for _, unit in ranking)),
                        mw(sum(per_unit[unit]["leaf saving"] for _, unit in ranking)),
                        mw(sum(saving for saving, _ in ranking))])
    print(table(["unit", "flops", "load share % (est.)", "flops mW", "leaf buffers mW", "saving mW"], saving_rows))
    overhead = (part_power[f"{main_clock} clock gates"] + part_power[f"{main_clock} gated branches"]) / \
        flop_count[(main_clock, "gated")]
    print(f"\nThe gates on {main_clock} and their branches take {1e3 * overhead:.3f} uW per gated flop in this "
          f"run, which is not taken off above. At that rate the new gates would take "
          f"{overhead * sum(counts['candidates'] for counts in per_unit.values()):.3f} mW back.")

    print(title("Largest registers among them"))
    registers = collections.defaultdict(collections.Counter)
    for name, register in candidates:
        share = load_share[register]
        group = re.sub(r"\[\d+\]", "[*]", register)
        registers[group]["flops"] += 1
        registers[group]["share"] = max(registers[group]["share"], share)
        registers[group]["saving"] += (1 - share) * (difference + leaf_power.get(name, 0.0))
    largest = sorted(registers.items(), key=lambda item: -item[1]["saving"])[:REGISTER_ROWS]
    print(table(["register", "flops", "highest load share % (est.)", "saving mW"],
                [[group, counts["flops"], f"{100 * counts['share']:.2f}", mw(counts["saving"])]
                 for group, counts in largest]))

    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        return 1
    print(f"\nPASS  {total:.3f} mW in {len(rows)} instances, every group within {TOLERANCE_MW} mW "
          f"of the report")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL  {failure}")
        sys.exit(1)
