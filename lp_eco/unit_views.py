#!/usr/bin/env python3
"""Shells of the metal-only stepping's changed units, so that the RTL unit and its netlist module have the same ports."""

import argparse
import os
import re
import sys

MODULE = re.compile(r"^module\s+(\S+?)\s*\(")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|\w+)\s*;")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")
PIN = re.compile(r"^\s*\.(\\\S+\s|\w+)\s*\((.*)\)\s*,?\s*$")


def modules(path):
    found = {}
    order = []
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match and current is None:
                current = match.group(1)
                found[current] = [line]
                order.append(current)
                continue
            if current is not None:
                found[current].append(line)
                if line.startswith("endmodule"):
                    current = None
    return order, found


def ports(lines):
    """Port declarations in order: direction, name, msb, lsb (None for a bit)."""
    result = []
    for line in lines:
        match = PORT.match(line)
        if match:
            direction, msb, lsb, name = match.groups()
            name = name.strip().lstrip("\\")
            result.append((direction, name, None if msb is None else int(msb), None if lsb is None else int(lsb)))
    return result


def bits(port):
    direction, name, msb, lsb = port
    if msb is None:
        return [(name, None)]
    step = 1 if msb >= lsb else -1
    return [(name, index) for index in range(lsb, msb + step, step)]


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def width(port):
    _, _, msb, lsb = port
    return "" if msb is None else f"[{msb}:{lsb}] "


def netlist_bits(netlist_ports):
    """Each netlist port bit as (RTL port, index), and the ports that are whole."""
    mapped = {}
    for direction, name, msb, lsb in netlist_ports:
        match = BIT.match(name)
        if msb is None and match:
            mapped[(match.group(1), int(match.group(2)))] = (direction, name, None)
        else:
            for bit in bits((direction, name, msb, lsb)):
                mapped[bit] = (direction, name, bit[1])
    return mapped


def reference(rtl_ports, netlist_ports, ties, unit):
    """Checks the netlist's ports against the RTL's and returns the cut bits."""
    # Synthesis drops port bits that the unit never reads or the top never
    # reads, and brings a tied reset level in as an extra input (_port0_).
    mapped = netlist_bits(netlist_ports)
    rtl_bits = {bit for port in rtl_ports for bit in bits(port)}
    directions = {port[1]: port[0] for port in rtl_ports}
    extra = {port for port, _ in mapped if port not in directions}
    if extra != set(ties):
        raise SystemExit(f"unit_views: {unit}: netlist inputs that the RTL lacks {sorted(extra)}, "
                         f"tied {sorted(ties)}")
    for (port, index), (direction, _, _) in mapped.items():
        if port in directions and ((port, index) not in rtl_bits or directions[port] != direction):
            raise SystemExit(f"unit_views: {unit}: netlist port bit {port}[{index}] is not the RTL's")
    cut = sorted(bit for bit in rtl_bits if bit not in mapped)
    return mapped, cut


def bit_text(name, index):
    return escape(name) if index is None else f"{escape(name)}[{index}]"


def port_header(name, port_list):
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  {port[0]} {width(port)}{escape(port[1])}" for port in port_list))
    lines.append(");")
    return lines


def view(unit, rtl_ports, cut):
    """The RTL unit in a shell whose cut output bits are low."""
    cut_set = set(cut)
    lines = [f"// Written by lp_eco/unit_views.py: {unit} with the netlist's cut output bits driven low"]
    lines += port_header(f"{unit}_view", rtl_ports)
    for port in rtl_ports:
        if port[0] == "output":
            lines.append(f"  wire {width(port)}full_{port[1]};")
    connections = []
    for direction, name, msb, lsb in rtl_ports:
        connections.append(f"    .{name}({'full_' + name if direction == 'output' else name})")
    lines.append(f"  {unit} u (\n" + ",\n".join(connections) + "\n  );")
    for port in rtl_ports:
        if port[0] != "output":
            continue
        for bit in bits(port):
            source = "1'b0" if bit in cut_set else bit_text("full_" + port[1], bit[1])
            lines.append(f"  assign {bit_text(port[1], bit[1])} = {source};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def cells(unit, module_lines, netlist_ports, rtl_ports, mapped, cut, ties):
    """The netlist module as UNIT_cells in the same shell."""
    text = "".join(module_lines)
    text = re.sub(rf"^module {re.escape(unit)}\(", f"module {unit}_cells(", text, count=1, flags=re.M)
    lines = [f"// Written by lp_eco/unit_views.py from the netlist's {unit}, tied inputs set"]
    lines += port_header(f"{unit}_view", rtl_ports)
    connections = []
    for direction, name, msb, lsb in netlist_ports:
        match = BIT.match(name)
        if name in ties:
            source = f"1'b{ties[name]}"
        elif msb is None and match:
            source = bit_text(match.group(1), int(match.group(2)))
        else:
            source = escape(name)
        connections.append(f"    .{escape(name)}({source})")
    lines.append(f"  {unit}_cells u (\n" + ",\n".join(connections) + "\n  );")
    for bit in cut:
        port = next(port for port in rtl_ports if port[1] == bit[0])
        if port[0] == "output":
            lines.append(f"  assign {bit_text(*bit)} = 1'b0;")
    lines.append("endmodule")
    return text + "\n" + "\n".join(lines) + "\n"


def box(unit, rtl_ports, ties):
    lines = [f"// Written by lp_eco/unit_views.py: the ports of the top's black box {unit}"]
    lines += port_header(unit, rtl_ports + [("input", name, None, None) for name in ties])
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def instance_span(lines, cell, instance):
    start = next(i for i, line in enumerate(lines) if re.match(rf"^\s*{re.escape(cell)}\s+{re.escape(instance)}\s*\(", line))
    end = next(i for i in range(start, len(lines)) if re.match(r"^\s*\);\s*$", lines[i]))
    return start, end


def top_rtl(path, units):
    """The top RTL with each unit's instance feeding the ties and cut input bits low."""
    lines = open(path).read().split("\n")
    for unit, (instance, rtl_ports, cut, ties) in units.items():
        start, end = instance_span(lines, unit, instance)
        cut_inputs = {}
        for name, index in cut:
            port = next(port for port in rtl_ports if port[1] == name)
            if port[0] == "input":
                cut_inputs.setdefault(name, set()).add(index)
        for i in range(start + 1, end):
            match = re.match(r"^(\s*)\.(\w+)\((\w+)\)(,?)\s*$", lines[i])
            if match and match.group(2) in cut_inputs:
                indent, name, signal, comma = match.groups()
                port = next(port for port in rtl_ports if port[1] == name)
                parts = [("1'b0" if index in cut_inputs[name] else f"{signal}[{index}]") for _, index in
                         reversed(bits(port))]
                lines[i] = f"{indent}.{name}({{{', '.join(parts)}}}){comma}"
                del cut_inputs[name]
        if cut_inputs:
            raise SystemExit(f"unit_views: top: connections of {instance} not found for {sorted(cut_inputs)}")
        last = end - 1
        if not lines[last].rstrip().endswith(","):
            lines[last] = lines[last].rstrip() + ","
        tie_lines = [f"    .{name}(1'b{value})" for name, value in ties.items()]
        lines[end:end] = [",\n".join(tie_lines)]
    return "\n".join(lines)


def top_cells(order, found, units, top):
    """The netlist without the units, the top's instances rewired to the box's ports."""
    out = []
    for name in order:
        if name in units:
            continue
        if name != top:
            out.extend(found[name])
            continue
        lines = list(found[name])
        extra_wires = []
        for unit, (instance, rtl_ports, cut, ties, netlist_ports, mapped) in units.items():
            start, end = instance_span(lines, unit, instance)
            pins = {}
            for line in lines[start + 1:end]:
                match = PIN.match(line)
                if not match:
                    raise SystemExit(f"unit_views: unparsed pin of {instance}: {line.strip()[:100]}")
                pins[match.group(1).strip().lstrip("\\")] = match.group(2).strip()
            connections = []
            for port in rtl_ports + [("input", tie, None, None) for tie in ties]:
                direction, port_name, msb, lsb = port
                if port_name in pins:
                    connections.append(f"    .{port_name}({pins.pop(port_name)})")
                    continue
                parts = []
                for bit in reversed(bits(port)):
                    key = f"{bit[0]}[{bit[1]}]"
                    if key in pins:
                        parts.append(pins.pop(key))
                    elif direction == "input":
                        parts.append("1'b0")
                    else:
                        wire = f"\\{instance.lstrip(chr(92)).strip()}.unread.{key} "
                        extra_wires.append(f"  wire {wire};\n")
                        parts.append(wire)
                connections.append(f"    .{port_name}({{ {', '.join(parts)} }})")
            if pins:
                raise SystemExit(f"unit_views: pins of {instance} left over: {sorted(pins)[:5]}")
            lines[start + 1:end] = [",\n".join(connections) + "\n"]
        header_end = next(i for i, line in enumerate(lines) if line.startswith("  wire"))
        lines[header_end:header_end] = extra_wires
        out.extend(lines)
    return "".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("units_netlist")
    parser.add_argument("top_rtl")
    parser.add_argument("--unit", action="append", required=True, help="NAME:INSTANCE=RTL_REFERENCE")
    parser.add_argument("--tie", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--top", default="pot_trigger")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ties = dict(item.split("=") for item in args.tie)
    order, found = modules(args.units_netlist)
    os.makedirs(args.out, exist_ok=True)
    rtl_units = {}
    netlist_units = {}
    for item in args.unit:
        name_instance, rtl_path = item.split("=")
        unit, instance = name_instance.split(":")
        _, rtl_found = modules(rtl_path)
        rtl_ports = ports(rtl_found[unit])
        netlist_ports = ports(found[unit])
        unit_ties = {name: value for name, value in ties.items() if any(port[1] == name for port in netlist_ports)}
        mapped, cut = reference(rtl_ports, netlist_ports, unit_ties, unit)
        print(f"{unit}: {len(mapped)} netlist port bits, cut {len(cut)}: "
              + ", ".join(f"{name}[{index}]" if index is not None else name for name, index in cut[:8])
              + (" ..." if len(cut) > 8 else "") + f"; tied {unit_ties}")
        with open(os.path.join(args.out, f"{unit}_view.sv"), "w") as handle:
            handle.write(view(unit, rtl_ports, cut))
        with open(os.path.join(args.out, f"{unit}_cells.v"), "w") as handle:
            handle.write(cells(unit, found[unit], netlist_ports, rtl_ports, mapped, cut, unit_ties))
        with open(os.path.join(args.out, f"{unit}_box.v"), "w") as handle:
            handle.write(box(unit, rtl_ports, unit_ties))
        rtl_units[unit] = (instance, rtl_ports, cut, unit_ties)
        netlist_units[unit] = (instance, rtl_ports, cut, unit_ties, netlist_ports, mapped)

    with open(os.path.join(args.out, "pot_trigger.sv"), "w") as handle:
        handle.write(top_rtl(args.top_rtl, rtl_units))
    with open(os.path.join(args.out, "top_cells.v"), "w") as handle:
        handle.write(top_cells(order, found, netlist_units, args.top))


if __name__ == "__main__":
    sys.exit(main())
