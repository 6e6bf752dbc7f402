#!/usr/bin/env python3
"""Write the edit list of a functional ECO from the resynthesized netlist.

The cone is every cell of the new netlist that drives an anchor net or a new
register, back to the nets that the routed database already has: another
anchor, a register's output, a port, an output of a unit that the change
leaves alone, a net that an unchanged register also reads, or a net whose
values a gate of the base layout already gives. The list goes out as Tcl
for the layout script, which finds each boundary net in the database by
query.
"""

import argparse
import hashlib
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
                if line.lstrip().startswith("assign"):
                    raise SystemExit(f"cone: assignment in {path}: {line.strip()}")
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


def read_functions(paths):
    """Each combinational output pin's Liberty function, as a Python expression."""
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.search(r"I?QN?\b|int_|CLK", text):
                        continue
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b1\b", "mask", re.sub(r"\b0\b", "zero", text))
                    functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    return functions


class Signatures:
    """Random simulation of the changed units' gates, 4,096 patterns at once.

    A net that comes from outside the changed units (a register, a port, a
    macro, or a gate of an unchanged unit) takes a value drawn from its
    driver's name, so that both netlists see the same values there.
    """

    # 256 patterns let a base net of the old grant logic pass for the new
    # inverse of grant_vec[2] on R7, and the pointer's next state then
    # differed from the reference's in states that no random run reached.
    width = 4096

    def __init__(self, cells, driver, ports, functions, changed):
        self.cells = cells
        self.driver = driver
        self.ports = ports
        self.functions = functions
        self.changed = changed
        self.mask = (1 << self.width) - 1
        self.values = {}

    def drawn(self, key):
        digest = b"".join(hashlib.sha256(f"{key}/{part}".encode()).digest() for part in range(self.width // 256))
        return int.from_bytes(digest[:self.width // 8], "big")

    def source(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.mask
        if net in self.ports or net not in self.driver:
            return self.drawn(f"port {net}")
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if is_register(master) or not self.changed(name) or (master, pin) not in self.functions:
            return self.drawn(f"{name}/{pin}")
        return None

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            value = self.source(top)
            if value is not None:
                self.values[top] = value
                stack.pop()
                continue
            name, pin = self.driver[top]
            master, pins = self.cells[name]
            inputs = {other: wire for other, wire in pins.items() if other != pin}
            missing = [wire for wire in inputs.values() if wire not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {other: self.values[wire] for other, wire in inputs.items()}
            scope["mask"] = self.mask
            scope["zero"] = 0
            self.values[top] = eval(self.functions[(master, pin)], {}, scope) & self.mask
            stack.pop()
        return self.values[net]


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
    parser.add_argument("--unit", action="append", required=True,
                        help="instance prefix of a changed unit and the prefix of its new names, as UNIT:PREFIX")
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

    units = dict(item.split(":", 1) for item in args.unit)

    def unit_of(name):
        for unit in units:
            if name.startswith(unit + "."):
                return unit
        raise SystemExit(f"cone: {name} lies in no changed unit")

    def in_changed_unit(name):
        return any(name.startswith(unit + ".") for unit in units)

    anchors = sorted(net for net in driver
                     if any(net.startswith(prefix + "[") for prefix in args.target))
    if not anchors:
        raise SystemExit("cone: no target net in the new netlist")
    new_registers = sorted(name for name, (master, _) in cells.items()
                           if is_register(master) and name not in base_registers)
    for name in new_registers:
        unit_of(name)
    missing = sorted(name for name in base_registers
                     if name not in cells and any(name.startswith(unit + ".") for unit in units))
    if missing:
        raise SystemExit(f"cone: registers of the changed units left the new netlist: {missing[:5]}")

    # Old cone in the base netlist
    # The layout script removes the drivers of the anchors with every gate of the changed units behind them that
    # feeds nothing else. A gate behind them whose net the new cone reads
    # stays, with what feeds it.
    base_driver = {}
    base_sinks = {}
    for name, (master, pins) in base_cells.items():
        for pin, net in pins.items():
            if pin in output_pins(master):
                base_driver[net] = (name, pin)
            else:
                base_sinks.setdefault(net, []).append((name, pin))
    old_cone = set()
    for net in anchors:
        old_cone.add(base_driver[net][0])
    roots = set(old_cone)
    growing = True
    while growing:
        growing = False
        for name in list(old_cone):
            master, pins = base_cells[name]
            for pin, net in pins.items():
                if pin in output_pins(master) or is_anchor(net) or net not in base_driver:
                    continue
                source = base_driver[net][0]
                if source in old_cone or is_register(base_cells[source][0]) or not in_changed_unit(source):
                    continue
                if all(other in old_cone for other, _ in base_sinks.get(net, [])) and net not in ports:
                    old_cone.add(source)
                    growing = True

    # Nets that the base layout already has
    # A net of the new cone whose values equal those of a gate of the same
    # unit in the base netlist, under random simulation from the same
    # registers, ports and unchanged units, is taken from the layout. The
    # equivalence checks prove the result.
    functions = read_functions(args.liberty)
    new_values = Signatures(cells, driver, ports, functions, in_changed_unit)
    base_values = Signatures(base_cells, base_driver, ports, functions, in_changed_unit)
    known = {}
    for net, (name, pin) in sorted(base_driver.items()):
        master = base_cells[name][0]
        if not in_changed_unit(name) or name in roots or is_register(master):
            continue
        if (master, pin) not in functions or master.startswith(("sg13g2_tie", "RM_")):
            continue
        value = base_values.value(net)
        if value in (0, base_values.mask):
            continue
        known.setdefault((unit_of(name), value), (name, pin, net))
    matched = {}

    # Cone
    # A net stops the walk where the database already has it: an anchor, an
    # unchanged register's output, a port, a net that an unchanged register
    # reads as well, or a net of the same values in the base layout.
    cone = set(new_registers)
    boundary = {}
    work = []
    for net in anchors:
        if net not in driver or is_register(cells[driver[net][0]][0]):
            raise SystemExit(f"cone: target net {net} has no gate as driver")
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
            if not in_changed_unit(source):
                # Repair in layout may have removed the driver, so the
                # unchanged readers of the net follow as other ways to it.
                if base_cells.get(source, (None,))[0] != source_master:
                    raise SystemExit(f"cone: {source} of an unchanged unit is not in the base netlist")
                readers = sorted(f"{other}/{other_pin}" for other, other_pin in sinks.get(net, [])
                                 if not in_changed_unit(other) and other in base_cells)
                boundary[net] = ("pin", " ".join(tcl_word(ref) for ref in [f"{source}/{source_pin}"] + readers))
                continue
            shared = unchanged_register_pin(net)
            if shared is not None:
                boundary[net] = ("pin", f"{shared[0]}/{shared[1]}")
                continue
            twin = known.get((unit_of(source), new_values.value(net)))
            if twin is not None:
                base_name, base_pin, base_net = twin
                readers = sorted(f"{other}/{other_pin}" for other, other_pin in base_sinks.get(base_net, [])
                                 if other not in old_cone)
                boundary[net] = ("pin", " ".join(tcl_word(ref) for ref in [f"{base_name}/{base_pin}"] + readers))
                matched[net] = base_net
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
                                 and other.startswith(unit_of(name) + "."))
                if not choices:
                    raise SystemExit(f"cone: no unchanged register of {unit_of(name)} shares {name}/{pin}")
                siblings[(name, pin)] = choices
                boundary.pop(net, None)

    # Names
    # New registers keep their names, so that equivalence pairs them. Other
    # new cells and nets get the prefix.
    def new_cell_name(name):
        if name in new_registers:
            return database_name(name)
        unit = unit_of(name)
        return database_name(f"{unit}.{units[unit]}{name.split('.')[-1]}")

    internal = {}
    for name in cone:
        master, pins = cells[name]
        for pin, net in pins.items():
            if pin in output_pins(master) and not is_anchor(net):
                unit = unit_of(name)
                if net.startswith(unit + ".") and not re.search(r"\._\d+_$", net):
                    internal[net] = database_name(net)
                else:
                    internal[net] = database_name(f"{unit}.{units[unit]}{net.split('.')[-1]}")

    with open(args.out, "w") as out:
        out.write(f"# Written by eco/cone.py from {args.new_netlist}\n")
        out.write(f"set eco_anchors {{{' '.join(tcl_word(net) for net in anchors)}}}\n")
        out.write(f"set eco_units {{{' '.join(sorted(units))}}}\n")
        kept = sorted({database_name(ref.split("/")[0]) for kind, ref in boundary.values() if kind == "pin"
                       for ref in re.findall(r"\{([^{}]*)\}", ref) or [ref]})
        out.write("set eco_keep {\n")
        for name in kept:
            out.write(f"  {tcl_word(name)}\n")
        out.write("}\n")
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
                    ref = tcl_word(ref) if kind != "pin" or not ref.startswith("{") else "{" + ref + "}"
                else:
                    raise SystemExit(f"cone: {name}/{pin} on {net} has no source")
                out.write(f"  {{{tcl_word(new_cell_name(name))} {pin} {kind} {ref}}}\n")
        out.write("}\n")

    print(f"cone: {len(cone)} cells, {len(new_registers)} new registers, {len(anchors)} anchor nets driven, "
          f"{len(matched)} nets taken from the base layout, "
          f"{len(boundary)} boundary nets, {len(internal)} internal nets")
    for net, (kind, ref) in sorted(boundary.items()):
        print(f"  boundary {kind:5s} {net} -> {ref}")


if __name__ == "__main__":
    sys.exit(main())
