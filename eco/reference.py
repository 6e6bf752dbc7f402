#!/usr/bin/env python3
"""Build the second stepping's reference netlist from two unit-level netlists.

usage: reference.py BASE_UNITS NEW_UNITS BASE_FLAT --module M.. --out OUT

The units that the patch changes come from the synthesis of the patched copy
(NEW_UNITS), and every other unit from the base revision's synthesis
(BASE_UNITS), as a revised netlist for an ECO is usually made. The result is
flattened with the same names as the base revision's flat netlist. The same
flattening of BASE_UNITS alone must give BASE_FLAT's cells and connections,
or the script stops.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

MODULE = re.compile(r"^module\s+(\S+?)\s*\(")
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
END = re.compile(r"^\s*\);\s*$")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|\w+)\s*;")


def split_modules(path):
    """Header lines, then each module's name and text, in file order."""
    head = []
    modules = []
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = [match.group(1), [line]]
                modules.append(current)
                continue
            if current is None:
                head.append(line)
                continue
            current[1].append(line)
            if line.startswith("endmodule"):
                current = None
    if current is not None:
        raise SystemExit(f"reference: {path} ends inside module {current[0]}")
    return head, modules


def interface(lines):
    """The module's header and port declarations."""
    text = []
    for line in lines:
        if line.startswith("  wire") or CELL.match(line):
            break
        text.append(line)
    return "".join(text)


def unit_figures(lines):
    cells = 0
    registers = 0
    for line in lines:
        match = CELL.match(line)
        if match and match.group(1).startswith(("sg13g2_", "RM_")):
            cells += 1
            if re.match(r"sg13g2_s?df", match.group(1)):
                registers += 1
    return cells, registers


def net(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_flat(path):
    """Cells with their pins' nets, and the netlist's single-bit assignments."""
    cells = {}
    assigns = []
    ports = set()
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                match = PORT.match(line)
                if match:
                    _, high, low, name = match.groups()
                    name = net(name)
                    if high is None:
                        ports.add(name)
                    else:
                        ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
                    continue
                match = ASSIGN.match(line)
                if match:
                    assigns.append((net(match.group(1)), net(match.group(2))))
                    continue
                if line.lstrip().startswith("assign"):
                    raise SystemExit(f"reference: assignment not of one bit in {path}: {line.strip()[:120]}")
                match = CELL.match(line)
                if match and match.group(1) != "module":
                    current = (net(match.group(2)), match.group(1), {})
                continue
            match = PIN.match(line)
            if match:
                if match.group(2).strip():
                    current[2][match.group(1)] = net(match.group(2))
                continue
            if END.match(line):
                cells[current[0]] = (current[1], current[2])
                current = None
                continue
            raise SystemExit(f"reference: unparsed line in {path}: {line.rstrip()[:120]}")
    return cells, assigns, ports


def connections(cells, assigns, ports):
    """Each net as the set of pins and ports on it, with assignments joined."""
    parent = {}

    def find(name):
        parent.setdefault(name, name)
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for left, right in assigns:
        parent[find(left)] = find(right)
    groups = {}
    for name, (_, pins) in cells.items():
        for pin, wire in pins.items():
            if re.fullmatch(r"1'[bh][01]", wire):
                key = ("constant", wire[-1], name, pin)
            else:
                key = find(wire)
            groups.setdefault(key, set()).add(f"{name}/{pin}")
    for port in ports:
        groups.setdefault(find(port), set()).add(f"port {port}")
    return {frozenset(pins) for pins in groups.values()}


def flatten(units_path, flat_path, liberty):
    script = "".join(f"read_liberty -lib {path}\n" for path in liberty)
    script += (f"read_verilog {units_path}\n"
               "hierarchy -top pot_trigger\n"
               "flatten\n"
               "opt_clean -purge\n"
               f"write_verilog -noattr -noexpr {flat_path}\n")
    with tempfile.NamedTemporaryFile("w", suffix=".ys", delete=False) as handle:
        handle.write(script)
    result = subprocess.run(["yosys", "-q", "-s", handle.name], capture_output=True, text=True)
    os.unlink(handle.name)
    if result.returncode != 0:
        raise SystemExit(f"reference: flattening {units_path} failed:\n{result.stdout}{result.stderr}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_units")
    parser.add_argument("new_units")
    parser.add_argument("base_flat")
    parser.add_argument("--module", action="append", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    head, base = split_modules(args.base_units)
    _, new = split_modules(args.new_units)
    new_by_name = dict((name, lines) for name, lines in new)
    if [name for name, _ in base] != [name for name, _ in new]:
        raise SystemExit("reference: the two netlists hold different modules")

    # Units
    print(f"{'module':28s} {'base cells':>10s} {'new cells':>10s} {'base regs':>9s} {'new regs':>9s}  taken from")
    spliced = list(head)
    for name, lines in base:
        taken = name in args.module
        if taken:
            if interface(lines) != interface(new_by_name[name]):
                raise SystemExit(f"reference: module {name} has other ports in the new netlist")
        base_cells, base_registers = unit_figures(lines)
        new_cells, new_registers = unit_figures(new_by_name[name])
        same = "".join(lines) == "".join(new_by_name[name])
        source = "new" if taken else "base"
        print(f"{name:28s} {base_cells:10d} {new_cells:10d} {base_registers:9d} {new_registers:9d}  "
              f"{source}{'' if not same else ' (same text)'}")
        spliced.extend(new_by_name[name] if taken else lines)
    missing = set(args.module) - {name for name, _ in base}
    if missing:
        raise SystemExit(f"reference: no module {sorted(missing)}")

    folder = os.path.dirname(os.path.abspath(args.out))
    units_path = os.path.join(folder, "reference_units.v")
    with open(units_path, "w") as out:
        out.writelines(spliced)

    # Flattening, checked on the base revision
    check_path = os.path.join(folder, "reference_check.v")
    flatten(args.base_units, check_path, args.liberty)
    check = connections(*read_flat(check_path))
    frozen = connections(*read_flat(args.base_flat))
    if check != frozen:
        only_check = len(check - frozen)
        only_frozen = len(frozen - check)
        raise SystemExit(f"reference: the flattened base units differ from {args.base_flat} "
                         f"({only_check} and {only_frozen} nets of their own)")
    print(f"flattening: the base units give the {len(frozen)} nets of {args.base_flat}")

    # An output port that yosys leaves as an assignment takes over the net
    # behind it, as in the base revision's flat netlist.
    raw_path = os.path.join(folder, "reference_flat.v")
    flatten(units_path, raw_path, args.liberty)
    cells, assigns, ports = read_flat(raw_path)
    renamed = {}
    for left, right in assigns:
        if left not in ports or right in ports or right in renamed:
            raise SystemExit(f"reference: assignment {left} = {right} is not a port's")
        renamed[right] = left
    words = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    with open(raw_path) as source, open(args.out, "w") as out:
        out.write(f"// Written by eco/reference.py from {args.base_units} and {args.new_units}\n")
        for line in source:
            if ASSIGN.match(line):
                continue
            match = re.match(r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;", line)
            if match and net(match.group(1)) in words:
                continue
            match = PIN.match(line)
            if match and net(match.group(2)) in renamed:
                end = "," if line.rstrip().endswith(",") else ""
                line = f"    .{match.group(1)}({renamed[net(match.group(2))]}){end}\n"
            out.write(line)
    result = read_flat(args.out)
    if result[1] or connections(*result) != connections(cells, assigns, ports):
        raise SystemExit("reference: renaming the assigned nets changed the connections")
    print(f"reference: {len(result[0])} cells, {len(assigns)} assigned nets renamed, written to {args.out}")


if __name__ == "__main__":
    sys.exit(main())
