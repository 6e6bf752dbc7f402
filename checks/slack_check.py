#!/usr/bin/env python3
"""Worst setup and hold slack of a layout stage, against the open items.

usage: slack_check.py STAGE LOG PENDING
A negative slack passes only where PENDING lists the row STAGE_setup_slack
or STAGE_hold_slack.
"""

import re
import sys

stage, log, pending = sys.argv[1:4]

slack = {}
for line in open(log):
    match = re.match(r"worst slack (max|min) (\S+)\s*$", line)
    if match:
        slack[match[1]] = float(match[2])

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
sys.exit(1 if failures else 0)
