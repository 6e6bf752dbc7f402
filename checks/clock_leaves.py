#!/usr/bin/env python3
"""Clock nets of a metal-only change against the layout it started from.

usage: clock_leaves.py START_NETLIST NETLIST --models FILE... --taken NAME... [--limit N]
The clock tree keeps its cells and nets, and its only new sinks are the
taken registers (instance or output net names, * as the wildcard), each on a
net of the start's tree that stays within the fanout limit.
"""

import argparse
import re
import sys

from scan_shift import Netlist, output_pins

REGISTER = re.compile(r"sg13g2_(sdf|df)")
MACRO = re.compile(r"RM_IHPSG13_")
TIE = re.compile(r"sg13g2_tie")


def read(path, outputs):
    try:
        netlist = Netlist(path, "pot_trigger")
    except (ValueError, IndexError, KeyError):
        raise SystemExit(f"FAIL  {path} is not a netlist that this script can read") from None
    if not netlist.instances:
        raise SystemExit(f"FAIL  no module pot_trigger in {path}")
    netlist.connect(outputs)
    return netlist


def loads(netlist, outputs):
    found = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if pin not in outputs[cell]:
                for net in nets:
                    found.setdefault(net, set()).add((name, pin))
    return found


def is_clock_pin(cell, pin):
    return (REGISTER.match(cell) and pin == "CLK") or (MACRO.match(cell) and pin.endswith("_CLK"))


def clock_nets(netlist, net_loads):
    """Nets that reach a register or SRAM clock pin, other than tie nets."""
    nets = set()
    for net, pins in net_loads.items():
        if not any(is_clock_pin(netlist.instances[name][0], pin) for name, pin in pins):
            continue
        source = netlist.drivers.get(net)
        if source and source[0] == "pin" and TIE.match(netlist.instances[source[1]][0]):
            continue
        nets.add(net)
    return nets


def matches(pattern, name):
    plain = name[1:] if name.startswith("\\") else name
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), plain) is not None


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("start")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--taken", nargs="+", required=True)
    parser.add_argument("--limit", type=int, default=8)
    arguments = parser.parse_args()

    outputs = output_pins(arguments.models)
    start = read(arguments.start, outputs)
    layout = read(arguments.netlist, outputs)
    start_loads = loads(start, outputs)
    layout_loads = loads(layout, outputs)
    start_clocks = clock_nets(start, start_loads)
    layout_clocks = clock_nets(layout, layout_loads)
    failures = []

    def fail(text):
        print("FAIL  " + text)
        failures.append(text)

    # Taken registers
    taken = {}
    for pattern in arguments.taken:
        found = sorted(name for name, (cell, pins) in layout.instances.items()
                       if REGISTER.match(cell) and (matches(pattern, name) or any(
                           matches(pattern, net) for net in pins.get("Q", []))))
        if len(found) != 1:
            fail(f"{pattern} names {len(found)} registers of {arguments.netlist}, not one")
            continue
        taken[found[0]] = pattern
        cell, pins = layout.instances[found[0]]
        net = (pins.get("CLK") or ["no net"])[0]
        if net not in layout_clocks:
            fail(f"{found[0]} ({pattern}) has its clock pin on {net}, which is no clock net")

    # Nets of the tree
    added = sorted(net for net in layout_clocks if net not in start_loads)
    for net in added[:5]:
        fail(f"{net} is a clock net that {arguments.start} does not have")
    gained_sinks = 0
    gained_nets = 0
    for net in sorted(layout_clocks - set(added)):
        if layout.drivers.get(net) != start.drivers.get(net):
            fail(f"{net} is driven by {layout.drivers.get(net)}, in the start by {start.drivers.get(net)}")
        lost = start_loads[net] - layout_loads[net]
        gained = layout_loads[net] - start_loads[net]
        if lost:
            fail(f"{net} lost {len(lost)} loads, first {sorted(lost)[0][0]}/{sorted(lost)[0][1]}")
        if not gained:
            continue
        gained_nets += 1
        gained_sinks += len(gained)
        fanout = len(layout_loads[net])
        names = ", ".join(f"{name}/{pin}" for name, pin in sorted(gained))
        verdict = "ok  " if fanout <= arguments.limit else "FAIL"
        print(f"{verdict}  {net}: {len(start_loads[net])} loads, now {fanout} with {names}")
        if fanout > arguments.limit:
            failures.append(net)
        strays = sorted(name for name, pin in gained if name not in taken)
        if strays:
            fail(f"{net} gained {len(strays)} loads that are no taken register, first {strays[0]}")
    lost_nets = sorted(start_clocks - layout_clocks)
    for net in lost_nets[:5]:
        fail(f"{net} of the start's tree reaches no clock pin in {arguments.netlist}")

    print(f"      {len(layout_clocks)} clock nets, {gained_nets} of them gained {gained_sinks} loads, "
          f"{len(taken)} of {len(arguments.taken)} taken registers found")
    if failures:
        print(f"clock leaves: FAIL, {len(failures)} failed")
        return 1
    print(f"clock leaves: PASS, the taken registers alone joined the tree, on leaves of at most "
          f"{arguments.limit} loads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
