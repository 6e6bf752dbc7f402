#!/usr/bin/env python3
"""Write the edit list of a functional ECO from the resynthesized netlist.

The cone is every cell of the new netlist that drives an anchor net or a new
register, back to the nets that the routed database already has: another
anchor, a register's output, a port, or a net that an unchanged register
also reads. The list goes out as Tcl for the layout script, which finds each
boundary net in the database by query.
"""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
END = re.compile(r"^\s*\);\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    cells = {}
    ports = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                match = PORT.match(line)
                if match:
                    direction, high, low, name = match.groups()
                    if high is None:
                        ports[name] = direction
                    else:
                        for bit in range(int(low), int(high) + 1):
                            ports[f"{name}[{bit}]"] = direction
                    continue
                match = CELL.match(line)
                if match and match.group(1) != "module":
                    current = (net_name(match.group(2)), match.group(1), {})
                continue
            match = PIN.match(line)
            if match:
                if match.group(2).strip():
                    current[2][match.group(1)] = net_name(match.group(2))
                continue
            if END.match(line):
                cells[current[0]] = (current[1], current[2])
                current = None
                continue
            raise SystemExit(f"cone: unparsed line in {path}: {line.rstrip()}")
    if current is not None:
        raise SystemExit(f"cone: {path} ends inside cell {current[0]}")
    return cells, ports


def read_directions(paths):
    """Output pins of every cell in the Liberty files."""
    outputs = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def is_register(master):
    return re.match(r"sg13g2_s?df", master) is not None


def tcl_word(text):
    return "{" + text + "}"


def database_name(name):
    """Flattened names keep their hierarchy's brackets escaped in the layout database."""
    if "." not in name:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new_netlist")
    parser.add_argument("base_netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--anchor", action="append", required=True,
                        help="net prefix whose bits are kept in both netlists")
    parser.add_argument("--target", action="append", required=True,
                        help="anchor prefix whose bits the ECO drives anew")
    parser.add_argument("--unit", required=True, help="instance prefix of the changed unit")
    parser.add_argument("--prefix", required=True, help="prefix for the names of new cells and nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.liberty)
    cells, ports = read_netlist(args.new_netlist)
    base_cells, _ = read_netlist(args.base_netlist)
    base_registers = {name for name, (master, _) in base_cells.items() if is_register(master)}

    def output_pins(master):
        if master not in outputs:
            raise SystemExit(f"cone: no Liberty view of {master}")
        return outputs[master]

    driver = {}
    sinks = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in output_pins(master):
                if net in driver:
                    raise SystemExit(f"cone: net {net} has two drivers")
                driver[net] = (name, pin)
            else:
                sinks.setdefault(net, []).append((name, pin))

    def is_anchor(net):
        return any(net.startswith(prefix + "[") for prefix in args.anchor)

    anchors = sorted(net for net in driver
                     if any(net.startswith(prefix + "[") for prefix in args.target))
    if not anchors:
        raise SystemExit("cone: no target net in the new netlist")
    new_registers = sorted(name for name, (master, _) in cells.items()
                           if is_register(master) and name not in base_registers)
    missing = sorted(name for name in base_registers
                     if name not in cells and name.startswith(args.unit + "."))
    if missing:
        raise SystemExit(f"cone: registers of {args.unit} left the new netlist: {missing[:5]}")

    # Cone
    # A net stops the walk where the database already has it: an anchor, an
    # unchanged register's output, a port, or a net that an unchanged register
    # reads as well.
    cone = set(new_registers)
    boundary = {}
    work = []
    for net in anchors:
        work.append(driver[net][0])
    for name in new_registers:
        work.append(name)
    for name in work:
        cone.add(name)

    def unchanged_register_pin(net):
        for name, pin in sinks.get(net, []):
            if name in cone:
                continue
            if is_register(cells[name][0]) and name in base_registers:
                return name, pin
        return None

    while work:
        name = work.pop()
        master, pins = cells[name]
        for pin, net in pins.items():
            if pin in output_pins(master):
                continue
            if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
                boundary[net] = ("const", net[-1])
                continue
            if is_anchor(net):
                boundary[net] = ("net", net)
                continue
            if net in ports:
                boundary[net] = ("port", net)
                continue
            if net not in driver:
                raise SystemExit(f"cone: net {net} at {name}/{pin} has no driver")
            source, source_pin = driver[net]
            if source in cone:
                continue
            source_master = cells[source][0]
            if is_register(source_master) and source in base_registers:
                boundary[net] = ("pin", f"{source}/{source_pin}")
                continue
            shared = unchanged_register_pin(net)
            if shared is not None:
                boundary[net] = ("pin", f"{shared[0]}/{shared[1]}")
                continue
            if source_master.startswith("RM_") or source_master.startswith("sg13g2_slgcp"):
                raise SystemExit(f"cone: net {net} comes from {source} ({source_master}), which stays as it is")
            cone.add(source)
            work.append(source)

    # Clock, reset and scan pins of the new registers take the nets of
    # unchanged registers of the unit nearby, which the layout script picks.
    siblings = {}
    for name in new_registers:
        for pin, net in cells[name][1].items():
            if pin in ("CLK", "RESET_B", "SET_B"):
                choices = sorted(other for other, other_pin in sinks.get(net, [])
                                 if other_pin == pin and other not in cone and other in base_registers
                                 and other.startswith(args.unit + "."))
                if not choices:
                    raise SystemExit(f"cone: no unchanged register of {args.unit} shares {name}/{pin}")
                siblings[(name, pin)] = choices
                boundary.pop(net, None)

    # Names
    # New registers keep their names, so that equivalence pairs them. Other
    # new cells and nets get the prefix.
    def new_cell_name(name):
        if name in new_registers:
            return database_name(name)
        return database_name(f"{args.unit}.{args.prefix}{name.split('.')[-1]}")

    internal = {}
    for name in cone:
        master, pins = cells[name]
        for pin, net in pins.items():
            if pin in output_pins(master) and not is_anchor(net):
                if net.startswith(args.unit + ".") and not re.search(r"\._\d+_$", net):
                    internal[net] = database_name(net)
                else:
                    internal[net] = database_name(f"{args.unit}.{args.prefix}{net.split('.')[-1]}")

    with open(args.out, "w") as out:
        out.write(f"# Written by eco/cone.py from {args.new_netlist}\n")
        out.write(f"set eco_anchors {{{' '.join(tcl_word(net) for net in anchors)}}}\n")
        out.write("set eco_cells {\n")
        for name in sorted(cone):
            master, _ = cells[name]
            out.write(f"  {{{tcl_word(new_cell_name(name))} {master} {int(name in new_registers)}}}\n")
        out.write("}\n")
        out.write("set eco_nets {\n")
        for net in sorted(set(internal.values())):
            out.write(f"  {tcl_word(net)}\n")
        out.write("}\n")
        out.write("set eco_pins {\n")
        for name in sorted(cone):
            master, pins = cells[name]
            for pin, net in sorted(pins.items()):
                if (name, pin) in siblings:
                    kind, ref = "sibling", " ".join(tcl_word(other) for other in siblings[(name, pin)])
                    ref = "{" + ref + "}"
                elif is_anchor(net):
                    kind, ref = "net", tcl_word(net)
                elif net in internal:
                    kind, ref = "new", tcl_word(internal[net])
                elif net in boundary:
                    kind, ref = boundary[net]
                    ref = tcl_word(ref)
                else:
                    raise SystemExit(f"cone: {name}/{pin} on {net} has no source")
                out.write(f"  {{{tcl_word(new_cell_name(name))} {pin} {kind} {ref}}}\n")
        out.write("}\n")

    print(f"cone: {len(cone)} cells, {len(new_registers)} new registers, {len(anchors)} anchor nets driven, "
          f"{len(boundary)} boundary nets, {len(internal)} internal nets")
    for net, (kind, ref) in sorted(boundary.items()):
        print(f"  boundary {kind:5s} {net} -> {ref}")


if __name__ == "__main__":
    sys.exit(main())
