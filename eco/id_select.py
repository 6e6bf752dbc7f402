#!/usr/bin/env python3
"""Find the ID register's select in the base revision's routed netlist.

The select is the net that is high exactly when the access address is 0x000.
It is searched for in the read path of ``u_config.ack_rdata[0]``, and every
candidate's function of the ten address bits is evaluated over all 1,024
addresses. The net's name goes out as Tcl for the ECO script.
"""

import argparse
import re
import sys

from cone import net_name, read_directions, read_functions, is_register, tcl_word, database_name

ADDRESS_BITS = range(2, 12)
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_cells(path):
    """Cells of a flat netlist, as synthesis or the router writes it."""
    cells = {}
    with open(path) as netlist:
        text = netlist.read()
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: net_name(net) for pin, net in PIN.findall(body) if net.strip()}
        cells[net_name(name)] = (master, pins)
    if not cells:
        sys.exit(f"id_select: no cell read from {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_cells(args.netlist)
    outputs = read_directions(args.liberty)
    functions = read_functions(args.liberty)
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                driver[net] = (name, pin)

    # address flops and the patterns they take: bit k of a pattern word is address k
    patterns = 1 << len(ADDRESS_BITS)
    mask = (1 << patterns) - 1
    address_value = {}
    for index, bit in enumerate(ADDRESS_BITS):
        flop = [name for name in cells if name.startswith(f"u_axi.req_addr[{bit}]")]
        if len(flop) != 1:
            sys.exit(f"id_select: {len(flop)} registers for u_axi.req_addr[{bit}]")
        master, pins = cells[flop[0]]
        word = 0
        for address in range(patterns):
            if address >> index & 1:
                word |= 1 << address
        address_value[pins["Q"]] = word
    wanted = 1  # only address 0

    def read_path(flop_prefix):
        flop = [name for name in cells if name.startswith(flop_prefix)]
        if len(flop) != 1:
            sys.exit(f"id_select: {len(flop)} registers named {flop_prefix}")
        seen = set()
        stack = [cells[flop[0]][1]["D"]]
        while stack:
            net = stack.pop()
            if net in seen or net not in driver:
                continue
            seen.add(net)
            name, pin = driver[net]
            master, pins = cells[name]
            if is_register(master):
                continue
            stack.extend(wire for other, wire in pins.items() if other != pin)
        return seen

    values = {}

    def value(net):
        if net in values:
            return values[net]
        if net in address_value:
            return address_value[net]
        if net not in driver:
            return None
        name, pin = driver[net]
        master, pins = cells[name]
        if is_register(master) or (master, pin) not in functions:
            return None
        scope = {"mask": mask, "zero": 0}
        for other, wire in pins.items():
            if other == pin:
                continue
            result = value(wire)
            if result is None:
                values[net] = None
                return None
            scope[other] = result
        values[net] = eval(functions[(master, pin)], {}, scope) & mask
        return values[net]

    found = sorted(net for net in read_path("u_config.ack_rdata[0]") if value(net) == wanted)
    if len(found) != 1:
        sys.exit(f"id_select: {len(found)} nets select address 0x000 in the read path of bit 0: {found}")
    with open(args.out, "w") as out:
        out.write("# written by eco/id_select.py from the base netlist\n")
        out.write(f"set id_select_net {tcl_word(database_name(found[0]))}\n")
    print(f"id_select: {found[0]} selects address 0x000")


if __name__ == "__main__":
    main()
