#!/usr/bin/env python3
"""Find where the ID register's revision byte changes in the routed netlist.

The select of address 0x000 reaches bit 0 of the read data on one gate
input, which is to take a tie-low net, and bit 1 gains the select on one
gate input through an OR gate. Both pins are searched for in the read
registers' D cones, nearest the select first, and a pin is taken only if the
register's next state then equals the reference netlist's on random values
of every register and port, with the address bits biased towards 0x000.
Pins behind the coefficient answer's multiplexer or the registers' hold
path fail that test, since there the edit would also reach a coefficient
answer or a held value. A gate that also feeds the settings' write merge
may be taken: the edit shows only at address 0x000, where no setting is
written, and sign-off's equivalence check proves the result. The result goes out as Tcl for the ECO script.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "lp_eco"))

import netlist  # noqa: E402
import simulate  # noqa: E402

from cone import tcl_word, database_name  # noqa: E402

HELD = {"scan_en": 0, "test_mode": 0}
BIAS = ("u_axi.req_addr",)


def register_name(cells, key):
    found = [name for name in cells if simulate.register_key(name) == key]
    if len(found) != 1:
        sys.exit(f"id_select: register {key} found {len(found)} times")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the base revision's routed netlist")
    parser.add_argument("reference", help="the second stepping's reference netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = netlist.liberty_pins(args.liberty)
    outputs = netlist.outputs_of(pins)
    functions = simulate.functions_of(pins)
    base = netlist.Netlist(args.netlist).index(outputs)
    reference = netlist.Netlist(args.reference).index(outputs)
    cells = base.cells

    values = simulate.Simulation(base, functions, fixed=HELD, rare=BIAS)
    reference_values = simulate.Simulation(reference, functions, fixed=HELD, rare=BIAS)
    select = values.mask
    for bit in range(2, 12):
        select &= values.mask ^ values.value(cells[register_name(cells, f"u_axi.req_addr[{bit}]")][1]["Q"])

    def read_d(cells_of, bit):
        return cells_of[register_name(cells_of, f"u_config.ack_rdata[{bit}]")][1]["D"]

    def cone_pins(bit):
        """Gate input pins of bit's D cone, by their level from the register."""
        level = {read_d(cells, bit): 0}
        queue = [read_d(cells, bit)]
        found = []
        for net in queue:
            if net not in base.driver:
                continue
            name, out_pin = base.driver[net]
            master, cell_pins = cells[name]
            if simulate.SEQUENTIAL.match(master):
                continue
            for pin, input_net in cell_pins.items():
                if pin == out_pin:
                    continue
                found.append((level[net], name, pin, input_net))
                if input_net not in level:
                    level[input_net] = level[net] + 1
                    queue.append(input_net)
        return found

    def with_pin(bit, name, pin, value):
        """Bit's D values with one pin of its cone driven by the given values."""
        saved = cells[name]
        cell_pins = dict(saved[1])
        cell_pins[pin] = "eco_id_probe"
        cells[name] = (saved[0], cell_pins)
        try:
            probe = simulate.Simulation(base, functions, fixed=dict(HELD, eco_id_probe=value), rare=BIAS)
            return probe.value(read_d(cells, bit))
        finally:
            cells[name] = saved

    wanted = [reference_values.value(read_d(reference.cells, bit)) for bit in (0, 1)]
    for bit in (0, 1):
        if values.value(read_d(cells, bit)) == wanted[bit]:
            sys.exit(f"id_select: read bit {bit} already equals the reference")

    zero = [(level, name, pin, net) for level, name, pin, net in cone_pins(0)
            if values.value(net) == select and with_pin(0, name, pin, 0) == wanted[0]]
    if not zero:
        sys.exit("id_select: no pin of read bit 0 carries the ID select alone")
    _, zero_cell, zero_pin, select_net = min(zero)

    one = []
    for level, name, pin, net in cone_pins(1):
        if with_pin(1, name, pin, values.value(net) | select) == wanted[1]:
            one.append((level, name, pin, net))
    if not one:
        sys.exit("id_select: no pin of read bit 1 takes the ID select through an OR gate")
    _, one_cell, one_pin, one_net = min(one)

    with open(args.out, "w") as out:
        out.write("# written by eco/id_select.py from the routed and the reference netlists\n")
        out.write(f"set id_select_net {tcl_word(database_name(select_net))}\n")
        out.write(f"set id_zero_pin {{{tcl_word(database_name(zero_cell))} {zero_pin}}}\n")
        out.write(f"set id_one_pin {{{tcl_word(database_name(one_cell))} {one_pin}}}\n")
    print(f"id_select: bit 0 loses the select {select_net} at {zero_cell}/{zero_pin}; "
          f"bit 1 takes it through an OR gate at {one_cell}/{one_pin} (net {one_net})")


if __name__ == "__main__":
    main()
