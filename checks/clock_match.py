#!/usr/bin/env python3
"""Hold a layout's clock insertion to the base revision's.

usage: clock_match.py BASE_LOG LAYOUT_LOG [--tolerance NS] [--aim NS]

Both logs come from checks/clock_insertion.tcl. The chip top balances the
block against the base revision's figures, so the mean and the maximum
insertion of clk and axi_clk must each stay within the tolerance at every
corner, and both logs must have passed their own limits. The aim, tighter
than the tolerance, is reported and does not fail the check.
"""

import argparse
import re
import sys

LINE = re.compile(r"^(clk|axi_clk)\s+(slow|typ|fast)\s+(\d+) sinks\s+insertion mean ([-0-9.]+) max ([-0-9.]+) "
                  r"min ([-0-9.]+) ns\s+skew ([-0-9.]+) ns$")
SRAM = re.compile(r"^(clk|axi_clk)\s+(slow|typ|fast)\s+\d+ SRAM clock pins from [-0-9.]+ to [-0-9.]+ ns$")
EXPECTED = {(clock, corner) for clock in ("clk", "axi_clk") for corner in ("slow", "typ", "fast")}


def read(path):
    figures = {}
    verdict = None
    for line in open(path):
        line = line.rstrip("\n")
        match = LINE.match(line)
        if match:
            clock, corner = match.group(1), match.group(2)
            figures[(clock, corner)] = {"mean": float(match.group(4)), "max": float(match.group(5))}
            continue
        if SRAM.match(line):
            continue
        if line.startswith("clock insertion: "):
            verdict = line.split(": ", 1)[1]
            continue
        if re.match(r"^(clk|axi_clk)\s", line):
            sys.exit(f"clock_match.py: unparsed line in {path}: {line}")
    missing = EXPECTED - set(figures)
    if missing:
        sys.exit(f"clock_match.py: {path} lacks {sorted(missing)}")
    if verdict != "PASS":
        sys.exit(f"clock_match.py: {path} did not pass its own limits (verdict {verdict})")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("layout")
    parser.add_argument("--tolerance", type=float, default=0.1)
    parser.add_argument("--aim", type=float)
    args = parser.parse_args()
    base = read(args.base)
    layout = read(args.layout)
    failed = False
    missed_aim = 0
    for clock in ("clk", "axi_clk"):
        for corner in ("slow", "typ", "fast"):
            for figure in ("mean", "max"):
                want = base[(clock, corner)][figure]
                have = layout[(clock, corner)][figure]
                ok = abs(have - want) <= args.tolerance + 1e-9
                failed |= not ok
                if args.aim is not None and abs(have - want) > args.aim + 1e-9:
                    missed_aim += 1
                print(f"{'ok  ' if ok else 'FAIL'}  {clock:7s} {corner:4s} {figure:4s} {have:.3f} ns against "
                      f"{want:.3f} ns ({have - want:+.3f}, within {args.tolerance:.3f})")
    if args.aim is not None:
        print(f"aim of {args.aim:.3f} ns: {'met' if not missed_aim else f'missed on {missed_aim} of 12 figures'}")
    print(f"clock match: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
