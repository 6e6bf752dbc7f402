#!/usr/bin/env python3
"""Worst setup and hold slack of a layout stage, against the open items.

usage: slack_check.py STAGE LOG PENDING [--spares NETLIST]
A negative slack passes only where PENDING lists the row STAGE_setup_slack
or STAGE_hold_slack. With --spares, the spare registers of NETLIST
(spare_*) must be exactly the registers that the timer's setup check in LOG
lists as unclocked.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(usage=__doc__)
parser.add_argument("stage")
parser.add_argument("log")
parser.add_argument("pending")
parser.add_argument("--spares", metavar="NETLIST")
arguments = parser.parse_args()
stage, log, pending = arguments.stage, arguments.log, arguments.pending

slack = {}
unclocked = set()
listing = False
listed_unclocked = False
for line in open(log):
    match = re.match(r"worst slack (max|min) (\S+)\s*$", line)
    if match:
        slack[match[1]] = float(match[2])
    if listing and line.startswith("  "):
        unclocked.add(line.split()[0].rsplit("/", 1)[0])
        continue
    listing = bool(re.match(r"Warning: There (is|are) \d+ unclocked register/latch pins?\.", line))
    listed_unclocked |= listing

listed = set()
for line in open(pending):
    words = line.split()
    if words and not words[0].startswith("#"):
        listed.add(words[0])

failures = 0
for side, check in (("max", "setup"), ("min", "hold")):
    key = f"{stage}_{check}_slack"
    if side not in slack:
        print(f"FAIL  {key}: no 'worst slack {side}' line in {log}")
        failures += 1
    elif slack[side] >= 0:
        print(f"ok    {key} {slack[side]:+.2f} ns")
    elif key in listed:
        print(f"open  {key} {slack[side]:+.2f} ns, listed in {pending}")
    else:
        print(f"FAIL  {key} {slack[side]:+.2f} ns")
        failures += 1

# Spare registers
# Their clock pins are tied low, so they have no paths and the worst slack
# leaves them out. A design register without a clock would be left out the
# same way, and a clocked register named as a spare is a design register.
if arguments.spares:
    spares = set()
    for line in open(arguments.spares):
        match = re.match(r"\s*sg13g2_sdf\w+\s+(spare_\S+)\s*\(", line)
        if match:
            spares.add(match[1])
    stray = sorted(unclocked - spares)
    clocked = sorted(spares - unclocked)
    if spares and not listed_unclocked:
        print(f"FAIL  {log} lists no unclocked register, but {arguments.spares} has {len(spares)} spare registers")
        failures += 1
    elif stray or clocked:
        if stray:
            print(f"FAIL  unclocked registers that are not spares: {len(stray)}, first {stray[0]}")
        if clocked:
            print(f"FAIL  registers named as spares that have a clock: {len(clocked)}, first {clocked[0]}")
        failures += 1
    else:
        print(f"ok    {len(spares)} spare registers (spare_*) left out of {stage}'s slack: "
              f"their clock pins are tied low, and no other register is unclocked")
sys.exit(1 if failures else 0)
