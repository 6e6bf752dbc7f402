#!/usr/bin/env python3
"""Copy a netlist with the reset of the register behind one output port tied off."""

import argparse
import re
import sys

from scan_shift import Netlist, TraceError, output_pins, trace_back

RESET_PIN = "RESET_B"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--port", required=True, help="output port whose register loses its reset")
    parser.add_argument("--models", nargs="+", required=True, help="the cells' Verilog models")
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="pot_trigger")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, arguments.top)
    except (ValueError, IndexError, KeyError):
        raise SystemExit(f"FAIL  {arguments.netlist} is not a netlist that this script can read") from None
    if arguments.port not in netlist.outputs:
        raise SystemExit(f"FAIL  no output port {arguments.port} in {arguments.netlist}")
    netlist.connect(output_pins(arguments.models))

    # Register behind the port
    try:
        source, _ = trace_back(netlist, arguments.port)
    except TraceError as error:
        raise SystemExit(f"FAIL  {arguments.port}: {error}") from None
    if source[0] != "pin":
        raise SystemExit(f"FAIL  {arguments.port} is driven by port {source[1]}, not by a register")
    _, instance, pin = source
    cell, pins = netlist.instances[instance]
    if RESET_PIN not in pins:
        raise SystemExit(f"FAIL  {cell} {instance} drives {arguments.port} from pin {pin} and has no {RESET_PIN}")
    reset_net = pins[RESET_PIN][0] if pins[RESET_PIN] else "nothing"

    # Tie its reset pin high
    with open(arguments.netlist) as source_file:
        text = source_file.read()
    header = re.compile(rf"^\s*{re.escape(cell)}\s+{re.escape(instance)}\s*\(", re.M)
    starts = [match.end() for match in header.finditer(text)]
    if len(starts) != 1:
        raise SystemExit(f"FAIL  instance {instance} found {len(starts)} times in the text")
    end = text.index(";", starts[0])
    body, count = re.subn(rf"\.{RESET_PIN}\s*\([^()]*\)", f".{RESET_PIN}(1'b1)", text[starts[0]:end])
    if count != 1:
        raise SystemExit(f"FAIL  {instance} has {count} {RESET_PIN} connections in the text")
    with open(arguments.output, "w") as copy:
        copy.write(text[:starts[0]] + body + text[end:])

    print(f"      {arguments.port} comes from pin {pin} of {cell} {instance}")
    print(f"      its {RESET_PIN} is tied to 1'b1 (was {reset_net}) in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
