#!/usr/bin/env python3
"""Write the clock insertion delays into the abstract's header.

usage: abstract_clock.py CLOCK_LOG LEF
CLOCK_LOG is the output of checks/clock_insertion.tcl on the same layout.
The chip top balances the block by these figures, so they travel with the
abstract as comment lines after its first line.
"""

import re
import sys

log_path, lef_path = sys.argv[1:]
pattern = re.compile(r"^(clk|axi_clk)\s+(\w+)\s+(\d+) sinks\s+insertion mean (\S+) max (\S+) min (\S+) ns\s+skew (\S+) ns")
rows = []
passed = False
for line in open(log_path):
    match = pattern.match(line)
    if match:
        rows.append(match.groups())
    if line.startswith("clock insertion: PASS"):
        passed = True
corners = {(clock, corner) for clock, corner, *_ in rows}
wanted = {(clock, corner) for clock in ("clk", "axi_clk") for corner in ("slow", "typ", "fast")}
if not passed or corners != wanted:
    sys.exit(f"abstract_clock.py: {log_path} has no passing result for every clock and corner")

header = ["# Clock insertion delay at the block's pins, rising edge, extracted wires (ns)"]
for clock, corner, sinks, mean, maximum, minimum, skew in rows:
    header.append(f"# {clock:7s} {corner:4s}  min {minimum}  max {maximum}  mean {mean}  skew {skew}  ({sinks} sinks)")

lines = open(lef_path).read().splitlines()
lines = [line for line in lines if not line.startswith("# Clock insertion") and not re.match(r"# (clk|axi_clk) ", line)]
lines[1:1] = header
open(lef_path, "w").write("\n".join(lines) + "\n")
