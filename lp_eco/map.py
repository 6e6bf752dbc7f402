#!/usr/bin/env python3
"""Map the round-robin tie rule onto the derivative's spare cells and write the edit list."""

import argparse
import math
import random
import re
import sys

import layout
import netlist
import simulate
import wiring

LANES = 6
FENCE_ISLANDS = [f"spare_arbiter{index}" for index in range(6)]
RESERVE_ISLANDS = 4
WIDE_LANE = 5
SPARE_PARTS = {
    "sg13g2_nand2_1": ("nand0", "nand1"),
    "sg13g2_nor2_1": ("nor0", "nor1"),
    "sg13g2_inv_1": ("inverter",),
    "sg13g2_mux2_1": ("mux",),
    "sg13g2_a21oi_1": ("aoi",),
    "sg13g2_o21ai_1": ("oai",),
    "sg13g2_sdfrbpq_1": ("flop0", "flop1"),
}
KIND = {
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "inv": "sg13g2_inv_1",
    "mux2": "sg13g2_mux2_1",
    "a21oi": "sg13g2_a21oi_1",
    "o21ai": "sg13g2_o21ai_1",
    "flop": "sg13g2_sdfrbpq_1",
}
OUTPUT = {"nand2": "Y", "nor2": "Y", "inv": "Y", "mux2": "X", "a21oi": "Y", "o21ai": "Y"}
MAX_FANOUT = 8


def database_name(name):
    """Flattened names keep their hierarchy's brackets escaped in the layout database."""
    if "." not in name:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def register_name(cells, key):
    found = [name for name in cells if simulate.register_key(name) == key]
    if len(found) != 1:
        raise SystemExit(f"map: register {key} found {len(found)} times")
    return found[0]


def tcl(text):
    return "{" + text + "}"


# Mapping
# Signals of the table: t0..t5 (top_vec), a0..a5 (the pointer registers),
# ng and ntok (not granting, not token_now) and low (a tie-low net of the
# gate's island).
#
# The candidates c_i = t_i & (a_i | ~s), with s = |(t & a), are the lanes
# after the pointer when one of them is a top lane, and all top lanes
# otherwise. The lowest candidate is then the patch's pick, so the old
# lowest-lane cone is kept and reads c in place of top_vec. The pointer's
# next value after_next[i] = |grant_vec[i-1:0] is, while granting (and so
# with fit_credit), the OR x_i of the candidates below lane i. The register
# loads when granting or at the token, and a token only comes with
# elig == 0, so top_vec, the candidates and x are 0 then and the load
# clears the pointer. The x terms are formed from the candidates rather
# than from the old cone's NOR4, whose three extra loads cost the loop
# 0.4 ns in the first estimate.
# Lane 5 forms its candidate from two NOR2 and a NAND2 instead of an OAI21,
# since its candidate goes straight into grant_vec[5], and a NOR2 with one
# input on its tie net serves as an inverter there and for a0. The fence then
# needs fewer OAI21 and inverters: on an earlier layout the wiring over the
# fence shut in one of each and a MUX2, and an OAI21 of the nearest grid
# island cost the loop 1.06 ns of wire.
def mapping_table():
    gates = []

    def gate(name, kind, **pins):
        gates.append((name, kind, pins))

    for lane in (0, 1, 3, 4):
        gate(f"nta{lane}", "nand2", A=f"t{lane}", B=f"a{lane}")
    gate("o01", "nand2", A="nta0", B="nta1")
    gate("o34", "nand2", A="nta3", B="nta4")
    gate("np012", "a21oi", A1="t2", A2="a2", B1="o01")
    gate("np345", "a21oi", A1="t5", A2="a5", B1="o34")
    gate("ns", "mux2", A0="low", A1="np012", S="np345")
    for lane in range(LANES):
        if lane == WIDE_LANE:
            gate(f"m{lane}", "nor2", A=f"a{lane}", B="ns")
            gate(f"y{lane}", "nor2", A=f"m{lane}", B="low")
            gate(f"nc{lane}", "nand2", A=f"t{lane}", B=f"y{lane}")
        else:
            gate(f"nc{lane}", "o21ai", A1=f"a{lane}", A2="ns", B1=f"t{lane}")
        gate(f"c{lane}", "inv", A=f"nc{lane}")
    gate("x2", "nand2", A="nc0", B="nc1")
    gate("p012", "nor2", A="x2", B="c2")
    gate("x3", "inv", A="p012")
    gate("x4", "nand2", A="p012", B="nc3")
    gate("n34", "nor2", A="c3", B="c4")
    gate("x5", "nand2", A="p012", B="n34")
    gate("update", "nand2", A="ng", B="ntok")
    gate("na0", "nor2", A="a0", B="low")
    gate("d0", "nor2", A="update", B="na0")
    gate("d1", "mux2", A0="a1", A1="c0", S="update")
    for lane in range(2, LANES):
        gate(f"d{lane}", "mux2", A0=f"a{lane}", A1=f"x{lane}", S="update")
    return gates


LOOP_SIGNALS = {f"t{lane}" for lane in range(LANES)} | {f"nta{lane}" for lane in range(LANES)} | \
    {"o01", "o34", "np012", "np345", "ns"} | {f"nc{lane}" for lane in range(LANES)} | \
    {f"c{lane}" for lane in range(LANES)} | {f"m{WIDE_LANE}", f"y{WIDE_LANE}"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the derivative's routed netlist")
    parser.add_argument("def_file", help="the derivative's routed DEF")
    parser.add_argument("reference", help="the reference netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, then the cells' LEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    pins = netlist.liberty_pins(args.liberty)
    outputs = netlist.outputs_of(pins)
    functions = simulate.functions_of(pins)
    base = netlist.Netlist(args.netlist).index(outputs)
    reference = netlist.Netlist(args.reference).index(outputs)
    places = layout.read_places(args.def_file)
    cells = base.cells
    print(f"derivative: {len(cells)} cells, reference: {len(reference.cells)} cells")

    def place(name):
        if name not in places:
            raise SystemExit(f"map: {name} has no place in {args.def_file}")
        return places[name][1], places[name][2]

    def sinks(net):
        return len(base.loads.get(net, []))

    top = [f"u_arbiter.top_vec[{lane}]" for lane in range(LANES)]
    grant = [f"u_arbiter.grant_vec[{lane}]" for lane in range(LANES)]
    for net in top + grant:
        if net not in base.driver:
            raise SystemExit(f"map: {net} has no driver in the derivative")
    if f"u_arbiter.top_vec[{LANES}]" in base.driver:
        raise SystemExit(f"map: the table is drawn for {LANES} lanes")

    # Old cone
    # The drivers of grant_vec and every arbiter gate behind them that feeds
    # nothing else, back to top_vec and the registers.
    cone = {base.driver[net][0] for net in grant}
    growing = True
    while growing:
        growing = False
        for name in list(cone):
            master, cell_pins = cells[name]
            for pin, net in cell_pins.items():
                if pin in outputs[master] or net in top or net not in base.driver:
                    continue
                source = base.driver[net][0]
                if source in cone or simulate.SEQUENTIAL.match(cells[source][0]):
                    continue
                if not source.startswith("u_arbiter."):
                    continue
                if all(load in cone for load, _ in base.loads.get(net, [])):
                    cone.add(source)
                    growing = True
    cone_inputs = set()
    for name in cone:
        master, cell_pins = cells[name]
        for pin, net in cell_pins.items():
            if pin not in outputs[master] and (net not in base.driver or base.driver[net][0] not in cone):
                cone_inputs.add(net)
    print(f"old cone: {len(cone)} cells, inputs {sorted(cone_inputs)}")

    # Boundary nets by their values
    # Registers and ports take values drawn from their names, the same in
    # both netlists. Each boundary function is formed from the registers
    # that the RTL names (info[0] is the pass's last flag).
    held = {"scan_en": 0, "test_mode": 0}
    values = simulate.Simulation(base, functions, fixed=held)
    mask = values.mask

    def register_q(key):
        return values.value(cells[register_name(cells, key)][1]["Q"])

    fit_credit = register_q("u_fitter.fit_credit")
    elig = [register_q(f"u_arbiter.elig[{lane}]") for lane in range(LANES)]
    elig_any = 0
    for bit in elig:
        elig_any |= bit
    granting = elig_any & fit_credit
    token = register_q("u_arbiter.held") & register_q("u_arbiter.info[0]") & fit_credit & (mask ^ elig_any)

    signatures = {}
    for net, (name, pin) in base.driver.items():
        if simulate.SEQUENTIAL.match(cells[name][0]) or cells[name][0].startswith(("sg13g2_tie", "RM_")):
            continue
        if not (name.startswith(("u_arbiter.", "u_fitter.")) or not name.startswith(("u_", "g_", "spare_"))):
            continue
        signatures.setdefault(values.value(net), []).append(net)

    fence_points = [place(f"{island}_{SPARE_PARTS['sg13g2_mux2_1'][0]}") for island in FENCE_ISLANDS]
    fence_centre = (sum(x for x, _ in fence_points) / len(fence_points), sum(y for _, y in fence_points) / len(fence_points))

    def nearest_with_room(value, label, room):
        found = [net for net in signatures.get(value, []) if sinks(net) + room <= MAX_FANOUT]
        if not found:
            raise SystemExit(f"map: no net of {label} with room for {room} more loads")
        found.sort(key=lambda net: abs(place(base.driver[net][0])[0] - fence_centre[0]) +
                   abs(place(base.driver[net][0])[1] - fence_centre[1]))
        return found[0]

    fc_nets = [net for net in cone_inputs if values.value(net) == fit_credit]
    nfc_nets = [net for net in cone_inputs if values.value(net) == mask ^ fit_credit]
    # The old cone reads fit_credit, and in some layouts its complement too.
    if len(fc_nets) != 1 or len(nfc_nets) > 1:
        raise SystemExit(f"map: fit_credit at the old cone: {fc_nets}, its complement: {nfc_nets}")
    boundary = {
        "fc": fc_nets[0],
        "ng": nearest_with_room(mask ^ granting, "not granting", 1),
        "ntok": nearest_with_room(mask ^ token, "not token_now", 1),
    }
    for lane in range(LANES):
        boundary[f"t{lane}"] = top[lane]
        boundary[f"a{lane}"] = f"u_arbiter.after_last[{lane}]"
    if nfc_nets:
        boundary["nfc"] = nfc_nets[0]
    other = sorted(cone_inputs - set(top) - {boundary["fc"], boundary.get("nfc")})
    if other:
        raise SystemExit(f"map: the old cone reads other nets: {other}")

    # Old cone rewired
    # Its inputs on top_vec take the candidates. Its inverters of top_vec go
    # free, and their loads take the candidates' complements, which the
    # OAI21 gates give.
    rewired = {}
    freed = []
    for name in sorted(cone):
        master, cell_pins = cells[name]
        if master == "sg13g2_inv_1" and cell_pins["A"] in top:
            lane = top.index(cell_pins["A"])
            freed.append(name)
            for load, pin in base.loads.get(cell_pins["Y"], []):
                if load not in cone:
                    raise SystemExit(f"map: {name} of the old cone drives {load}")
                rewired[(load, pin)] = f"nc{lane}"
    for name in sorted(cone):
        if name in freed:
            continue
        master, cell_pins = cells[name]
        for pin, net in cell_pins.items():
            if net in top:
                rewired[(name, pin)] = f"c{top.index(net)}"
    kept_cone = sorted(set(cone) - set(freed))

    print("boundary: " + ", ".join(f"{key} {value}" for key, value in sorted(boundary.items())))

    gates = mapping_table()

    # Edited subnetwork: the new gates and the old cone as it is rewired,
    # each cell as (master, {pin: signal}, output pin, output signal). The
    # old cone's nets keep their names in the derivative as signals.
    as_signal = {boundary[key]: key for key in ("fc", "nfc") if key in boundary}
    network = []
    for name, kind, gate_pins in gates:
        connected = dict(gate_pins)
        network.append((KIND[kind], connected, OUTPUT[kind], name))
    for name in kept_cone:
        master, cell_pins = cells[name]
        connected = {}
        for pin, net in cell_pins.items():
            if pin in outputs[master]:
                out_pin, out_net = pin, net
            else:
                connected[pin] = rewired.get((name, pin), as_signal.get(net, net))
        network.append((master, connected, out_pin, out_net))

    # Exhaustive check against the patch
    # Over every value of top_vec, the pointer, fit_credit, elig != 0 and
    # held & last, with top_vec != 0 only where elig != 0, as the netlist has
    # it. Each variable is a word of one bit per case.
    variables = [f"t{lane}" for lane in range(LANES)] + [f"a{lane}" for lane in range(LANES)] + ["fc", "e", "hl"]
    width = 1 << len(variables)
    full = (1 << width) - 1
    pattern = {}
    for index, variable in enumerate(variables):
        half = 1 << index
        block = ((1 << half) - 1) << half
        pattern[variable] = block * (full // ((1 << (2 * half)) - 1))
    t = [pattern[f"t{lane}"] for lane in range(LANES)]
    a = [pattern[f"a{lane}"] for lane in range(LANES)]
    fc, e, hl = pattern["fc"], pattern["e"], pattern["hl"]
    t_any = 0
    for bit in t:
        t_any |= bit
    valid = full ^ (t_any & (full ^ e))
    grant_on = e & fc
    token_on = hl & fc & (full ^ e)
    env = {"fc": fc, "nfc": full ^ fc, "ng": full ^ grant_on, "ntok": full ^ token_on, "low": 0}
    for lane in range(LANES):
        env[f"t{lane}"] = t[lane]
        env[f"a{lane}"] = a[lane]
    waiting = list(network)
    while waiting:
        ready = [cell for cell in waiting if all(signal in env for signal in cell[1].values())]
        if not ready:
            raise SystemExit(f"map: the edited cone does not settle at {[cell[3] for cell in waiting][:5]}")
        for master, connected, out_pin, out_signal in ready:
            scope = {pin: env[signal] for pin, signal in connected.items()}
            scope["mask"] = full
            scope["zero"] = 0
            env[out_signal] = eval(functions[(master, out_pin)], {}, scope) & full
        waiting = [cell for cell in waiting if cell not in ready]

    def lowest(vector):
        result = []
        seen = 0
        for bit in vector:
            result.append(bit & (full ^ seen))
            seen |= bit
        return result

    top_after = [t[lane] & a[lane] for lane in range(LANES)]
    any_after = 0
    for bit in top_after:
        any_after |= bit
    first_after = lowest(top_after)
    lowest_top = lowest(t)
    expected_grant = [fc & ((any_after & first_after[lane]) | ((full ^ any_after) & lowest_top[lane]))
                      for lane in range(LANES)]
    expected_next = []
    below = 0
    for lane in range(LANES):
        expected_next.append((full ^ token_on) & ((grant_on & below) | ((full ^ grant_on) & a[lane])))
        below |= expected_grant[lane]
    failures = 0
    for lane in range(LANES):
        for label, got, want in (("grant_vec", env[grant[lane]], expected_grant[lane]),
                                 ("after_last D", env[f"d{lane}"], expected_next[lane])):
            miss = (got ^ want) & valid
            if miss:
                failures += 1
                print(f"FAIL  {label}[{lane}] differs from the patch in {bin(miss).count('1')} of "
                      f"{bin(valid).count('1')} cases")
    if failures:
        raise SystemExit("map: the mapping is not the patch's function")
    print(f"exhaustive check: grant_vec and the pointer's next value equal the patch's in all "
          f"{bin(valid).count('1')} cases of {len(variables)} boundary signals")

    # Spare outputs shut in by the derivative's Metal2
    # The derivative left the spares' outputs open, and its wires run over some of
    # them. The router finds no way into such a pin without moving a held
    # wire, so those spares are not taken.
    widths, vias, macros = wiring.read_lef(args.lef)
    scale = wiring.def_units(args.def_file)
    output_pins = {}
    for name, (master, _) in cells.items():
        if not name.startswith("spare_") or master not in SPARE_PARTS or name not in places:
            continue
        _, x, y, orient = places[name]
        for pin in outputs.get(master, ()):
            output_pins[f"{name}/{pin}"] = wiring.pin_rects(macros, master, round(x * scale), round(y * scale),
                                                           orient, pin, scale)
    shut = set(wiring.shut_in_by_def(args.def_file, output_pins, widths, vias, scale))
    shut_cells = {pin.rsplit("/", 1)[0] for pin in shut}
    print(f"spare outputs shut in by the derivative's Metal2: {len(shut)} of {len(output_pins)}")
    for pin in sorted(shut):
        if pin.startswith(tuple(FENCE_ISLANDS)):
            print(f"  shut in: {pin}")

    # Spare instances
    # The fence's spares first. Where they fall short of a master, the grid
    # islands nearest the fence lend theirs.
    needs = {}
    for name, kind, _ in gates:
        needs.setdefault(KIND[kind], []).append(name)
    needs[KIND["flop"]] = [f"flop{lane}" for lane in range(LANES)]
    pool = {}
    for island in FENCE_ISLANDS:
        for master, parts in SPARE_PARTS.items():
            for part in parts:
                name = f"{island}_{part}"
                if name not in cells or cells[name][0] != master:
                    raise SystemExit(f"map: {name} is not a {master} in the derivative")
                if name not in shut_cells:
                    pool.setdefault(master, []).append(name)
    for name in freed:
        pool.setdefault(cells[name][0], []).append(name)
    grid_islands = sorted({name[:-len("_mux")] for name in cells if name.startswith("spare_row") and name.endswith("_mux")})
    reserve = sorted(grid_islands, key=lambda name: abs(place(f"{name}_mux")[0] - fence_centre[0]) +
                     abs(place(f"{name}_mux")[1] - fence_centre[1]))[:RESERVE_ISLANDS]
    lent = []
    for master, names in needs.items():
        if len(names) <= len(pool.get(master, [])):
            continue
        for island in reserve:
            for part in SPARE_PARTS[master]:
                name = f"{island}_{part}"
                if name in cells and cells[name][0] == master and name not in shut_cells:
                    pool.setdefault(master, []).append(name)
                    lent.append(name)
        if len(names) > len(pool.get(master, [])):
            raise SystemExit(f"map: {len(names)} {master} needed, {len(pool.get(master, []))} in the fence and reserve")
    print(f"reserve islands: {', '.join(reserve)}; spares lent to the pool: {', '.join(lent) or 'none'}")

    # Nets of the edit for the wire length: every pin that a signal reaches
    # in the edited layout, the cells that stay in their places included.
    gate_names = {name for name, _, _ in gates}
    members = {}
    fixed_pins = {}
    for name, kind, gate_pins in gates:
        members.setdefault(name, []).append(name)
        for pin, signal in gate_pins.items():
            if signal != "low":
                members.setdefault(signal, []).append(name)
    for lane in range(LANES):
        members.setdefault(f"a{lane}", []).append(f"flop{lane}")
        members.setdefault(f"d{lane}", []).append(f"flop{lane}")
    for (name, pin), signal in rewired.items():
        fixed_pins.setdefault(signal, []).append(place(name))
    for signal in ("ng", "ntok") + tuple(f"t{lane}" for lane in range(LANES)):
        net = boundary[signal]
        fixed_pins.setdefault(signal, []).append(place(base.driver[net][0]))
        for load, _ in base.loads.get(net, []):
            if load not in cone:
                fixed_pins[signal].append(place(load))
            elif load in kept_cone and (load, _) not in rewired:
                fixed_pins[signal].append(place(load))
    nets = {signal: (members.get(signal, []), fixed_pins.get(signal, []))
            for signal in set(members) | set(fixed_pins)}
    weight = {signal: (3.0 if signal in LOOP_SIGNALS else 1.0) for signal in nets}
    movable = sorted(gate_names) + [f"flop{lane}" for lane in range(LANES)]
    master_of = {name: KIND[kind] for name, kind, _ in gates}
    master_of.update({f"flop{lane}": KIND["flop"] for lane in range(LANES)})
    nets_of = {name: set() for name in movable}
    for signal, (names, _) in nets.items():
        for name in names:
            nets_of[name].add(signal)

    # Assignment
    # Simulated annealing on the weighted wire length, swapping gates among
    # the spares of their own master, from a fixed seed.
    generator = random.Random(args.seed)
    assignment = {}
    for master, names in needs.items():
        spots = sorted(pool[master], key=lambda spot: (abs(place(spot)[0] - fence_centre[0]) +
                                                       abs(place(spot)[1] - fence_centre[1]), spot))
        for name, spot in zip(names, spots):
            assignment[name] = spot
    occupant = {spot: name for name, spot in assignment.items()}

    def length(signal):
        names, fixed = nets[signal]
        points = [place(assignment[name]) for name in names] + fixed
        if len(points) < 2:
            return 0.0
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return weight[signal] * (max(xs) - min(xs) + max(ys) - min(ys))

    def total():
        return sum(length(signal) for signal in nets)

    start = total()
    cost = start
    temperature = 50.0
    steps = 60000
    for step in range(steps):
        name = generator.choice(movable)
        master = master_of[name]
        spot = generator.choice(pool[master])
        if spot == assignment[name]:
            continue
        other = occupant.get(spot)
        touched = nets_of[name] | (nets_of[other] if other else set())
        before = sum(length(signal) for signal in touched)
        old_spot = assignment[name]
        assignment[name] = spot
        occupant[spot] = name
        if other:
            assignment[other] = old_spot
            occupant[old_spot] = other
        else:
            del occupant[old_spot]
        after = sum(length(signal) for signal in touched)
        change = after - before
        if change <= 0 or generator.random() < math.exp(-change / temperature):
            cost += change
        else:
            assignment[name] = old_spot
            occupant[old_spot] = name
            if other:
                assignment[other] = spot
                occupant[spot] = other
            else:
                del occupant[spot]
        temperature = max(0.01, 50.0 * (1.0 - step / steps))
    cost = total()
    print(f"assignment: weighted wire length {start:.0f} um from the nearest spares, {cost:.0f} um after annealing")

    # Connections of the edit
    def net_of(signal):
        if signal in boundary:
            return boundary[signal]
        if signal == "low":
            return None
        return f"u_arbiter.rr_{signal}"

    connections = []
    new_nets = set()
    for name, kind, gate_pins in gates:
        instance = assignment[name]
        for pin, signal in gate_pins.items():
            if signal == "low":
                continue
            connections.append((instance, pin, net_of(signal)))
        out = net_of(name)
        new_nets.add(out)
        connections.append((instance, OUTPUT[kind], out))
    for (name, pin), signal in sorted(rewired.items()):
        connections.append((name, pin, net_of(signal)))
    flops = []
    for lane in range(LANES):
        instance = assignment[f"flop{lane}"]
        register = register_name(reference.cells, f"u_arbiter.after_last[{lane}]")
        connections.append((instance, "D", net_of(f"d{lane}")))
        connections.append((instance, "Q", boundary[f"a{lane}"]))
        new_nets.add(boundary[f"a{lane}"])
        flops.append((instance, register, lane))
    for name in freed:
        if name not in assignment.values():
            raise SystemExit(f"map: freed cell {name} is left unused with its input on top_vec")

    # ID register
    # The ID's two low bits change (0x504F5401 to 0x504F5402). In each read
    # data register's D cone, one gate pin that feeds that bit alone takes
    # its net through a MUX2 spare selected by the REG_ID decode, which
    # forces the net low there (A1 on the island's tie-low net) or high (A1
    # on the select itself), as the gates between pin and register invert
    # or not. A pin qualifies when the register's D then equals
    # the reference's on every pattern, coefficient answers included, and
    # when its gate reaches no other register: the read value's nets also
    # feed the write merge of the configuration registers, whose next state
    # must not change. The AXI address bits are 1 in one pattern of eight
    # here, so that the decode is seen both ways, on 1,024 patterns.
    bias = ("u_axi.req_addr",)
    id_width = 1024
    rare = simulate.Simulation(base, functions, width=id_width, fixed=held, rare=bias)
    reference_rare = simulate.Simulation(reference, functions, width=id_width, fixed=held, rare=bias)
    select = rare.mask
    for bit in range(2, 12):
        select &= rare.mask ^ rare.value(cells[register_name(cells, f"u_axi.req_addr[{bit}]")][1]["Q"])

    def read_d(cells_of, bit):
        return cells_of[register_name(cells_of, f"u_config.ack_rdata[{bit}]")][1]["D"]

    def with_pin(name, pin, value, bit):
        """Read bit's D values with one pin of its cone held at value."""
        saved = cells[name]
        cell_pins = dict(saved[1])
        cell_pins[pin] = "lp_eco_probe"
        cells[name] = (saved[0], cell_pins)
        try:
            probe = simulate.Simulation(base, functions, width=id_width, fixed=dict(held, lp_eco_probe=value),
                                        rare=bias)
            return probe.value(read_d(cells, bit))
        finally:
            cells[name] = saved

    def private_to(name, register):
        """Whether every path from the cell's output ends at the register alone."""
        seen = set()
        queue = [name]
        while queue:
            here = queue.pop()
            if here in seen:
                continue
            seen.add(here)
            master, cell_pins = cells[here]
            for pin, net in cell_pins.items():
                if pin not in outputs.get(master, ()):
                    continue
                for load, _ in base.loads.get(net, []):
                    if simulate.SEQUENTIAL.match(cells[load][0]):
                        if load != register:
                            return False
                    else:
                        queue.append(load)
        return True

    config_nets = [net for net, (name, _) in base.driver.items()
                   if name.startswith(("u_config.", "u_axi.", "rebuffer", "fanout", "split", "wire"))
                   and not simulate.SEQUENTIAL.match(cells[name][0]) and not cells[name][0].startswith("sg13g2_tie")]
    select_nets = [net for net in config_nets if rare.value(net) == select]
    if not select_nets:
        raise SystemExit("map: no net carries the REG_ID decode")

    wanted = [reference_rare.value(read_d(reference.cells, bit)) for bit in (0, 1)]
    grid = sorted({name[:-len("_mux")] for name in cells if name.startswith("spare_row") and name.endswith("_mux")})
    id_connections = []
    id_cells = []
    id_gates = []
    id_islands = []
    for bit in (0, 1):
        register = register_name(cells, f"u_config.ack_rdata[{bit}]")
        if rare.value(read_d(cells, bit)) == wanted[bit]:
            raise SystemExit(f"map: read bit {bit} already equals the reference")
        found = []
        level = {read_d(cells, bit): 0}
        queue = [read_d(cells, bit)]
        for net in queue:
            if net not in base.driver or level[net] > 6:
                continue
            name, out_pin = base.driver[net]
            master, cell_pins = cells[name]
            if simulate.SEQUENTIAL.match(master) or not private_to(name, register):
                continue
            for pin, input_net in cell_pins.items():
                if pin == out_pin or input_net not in base.driver:
                    continue
                value = rare.value(input_net)
                for force in ("low", "high"):
                    forced = value & (rare.mask ^ select) if force == "low" else value | select
                    if with_pin(name, pin, forced, bit) == wanted[bit]:
                        found.append((level[net], name, pin, input_net, force))
                if input_net not in level:
                    level[input_net] = level[net] + 1
                    queue.append(input_net)
        if not found:
            raise SystemExit(f"map: no pin of read bit {bit}'s cone takes the ID select alone")
        _, edit_cell, edit_pin, edit_net, force = min(found)
        target = place(edit_cell)
        islands = [name for name in grid if f"{name}_mux" not in shut_cells
                   and f"{name}_mux" not in assignment.values() and name not in id_islands]
        island = min(islands, key=lambda name: (abs(place(f"{name}_mux")[0] - target[0]) +
                                                abs(place(f"{name}_mux")[1] - target[1]), name))
        gate_name = f"{island}_mux"
        tie_driver = base.driver.get(cells[gate_name][1]["A1"], ("", ""))[0]
        if not cells.get(tie_driver, ("",))[0].startswith("sg13g2_tielo"):
            raise SystemExit(f"map: {gate_name}/A1 is not on a tie-low net")
        room = 2 if force == "high" else 1
        usable = [net for net in select_nets
                  if sinks(net) + room + sum(1 for _, _, other in id_connections if other == net) <= MAX_FANOUT]
        if not usable:
            raise SystemExit(f"map: no net of the REG_ID decode has room for {room} more loads")
        select_net = min(usable, key=lambda net: (abs(place(base.driver[net][0])[0] - target[0]) +
                                                  abs(place(base.driver[net][0])[1] - target[1]), net))
        new_net = f"u_config.id_bit{bit}"
        id_connections += [
            (gate_name, "S", select_net),
            (gate_name, "A0", edit_net),
            (gate_name, "A1", cells[gate_name][1]["A1"] if force == "low" else select_net),
            (gate_name, "X", new_net),
            (edit_cell, edit_pin, new_net),
        ]
        new_nets.add(new_net)
        id_cells.append(edit_cell)
        id_gates.append((f"id{bit}", gate_name))
        id_islands.append(island)
        tie_note = f"the tie net {cells[gate_name][1]['A1']}" if force == "low" else "the select"
        print(f"ID register: read bit {bit} forced {force} at {edit_cell}/{edit_pin} (net {edit_net}, "
              f"{len(found)} qualifying pins) by {gate_name}, S on {select_net}, A1 on {tie_note}")
    connections += id_connections

    # The edited netlist against the reference
    # Every register of the reference, by name, from the same drawn register
    # values: its next state must take the same values in the edited layout.
    # Behind a clock gate the next state is D where the gate's enable is 1
    # and the register's own value elsewhere.
    edited = {name: (master, dict(cell_pins)) for name, (master, cell_pins) in cells.items()}
    for instance, pin, net in connections:
        if net is None:
            del edited[instance][1][pin]
        else:
            edited[instance][1][pin] = net
    renamed = {instance: register for instance, register, _ in flops}
    edited = {renamed.get(name, name): value for name, value in edited.items()}
    model = netlist.Netlist(cells=edited, ports=base.ports).index(outputs)
    registers = {simulate.register_key(name): name for name, (master, cell_pins) in edited.items()
                 if simulate.SEQUENTIAL.match(master) and "D" in cell_pins and not name.startswith("spare_")}
    def clock_enable(design, simulation, cell_pins):
        """The enable of the clock gate ahead of a register, or None for a free clock."""
        net = cell_pins["CLK"]
        while net in design.driver:
            name, pin = design.driver[net]
            master, gate_pins = design.cells[name]
            if master.startswith("sg13g2_slgcp"):
                return simulation.value(gate_pins["GATE"]) | simulation.value(gate_pins["SCE"])
            inputs = [other for other_pin, other in gate_pins.items() if other_pin != pin]
            if not master.startswith(("sg13g2_buf", "sg13g2_inv")) or len(inputs) != 1:
                return None
            net = inputs[0]
        return None

    def next_state(design, simulation, cell_pins):
        """D where the register's clock gate opens, its own value elsewhere."""
        data = simulation.value(cell_pins["D"])
        enable = clock_enable(design, simulation, cell_pins)
        if enable is None:
            return data
        return (enable & data) | (simulation.mask ^ enable) & simulation.value(cell_pins["Q"])

    differing = []
    compared = 0
    for rare_bits in ((), bias):
        mine = simulate.Simulation(model, functions, fixed=held, rare=rare_bits)
        theirs = simulate.Simulation(reference, functions, fixed=held, rare=rare_bits)
        compared = 0
        for name, (master, cell_pins) in reference.cells.items():
            if not re.match(r"sg13g2_s?df", master):
                continue
            key = simulate.register_key(name)
            if key not in registers:
                raise SystemExit(f"map: register {name} of the reference is not in the edited layout")
            compared += 1
            if next_state(model, mine, edited[registers[key]][1]) != next_state(reference, theirs, cell_pins):
                differing.append(key)
    if differing:
        raise SystemExit(f"map: {len(differing)} registers differ from the reference, first {differing[:8]}")
    print(f"random simulation: the next states of all {compared} registers equal the reference's on 256 "
          "patterns, and again with the AXI address biased towards REG_ID")

    # Record
    island_of = lambda instance: instance.rsplit("_", 1)[0] if instance.startswith("spare_") else "freed"
    print()
    print("cells used by type and island")
    reserve_used = [name for name in reserve if any(instance.startswith(name + "_") for instance in assignment.values())]
    columns = FENCE_ISLANDS + ["freed"] + reserve_used + id_islands
    usage = {}
    used = list(assignment.items()) + id_gates
    for name, instance in used:
        master = cells[instance][0]
        usage.setdefault(master, {}).setdefault(island_of(instance), 0)
        usage[master][island_of(instance)] += 1
    print(f"{'master':18s} " + " ".join(f"{column.replace('spare_', ''):>10s}" for column in columns) + "   total")
    for master in sorted(usage):
        row = [usage[master].get(column, 0) for column in columns]
        print(f"{master:18s} " + " ".join(f"{count:10d}" for count in row) + f"   {sum(row):5d}")
    print(f"old cone cells kept and rewired: {len(kept_cone)} ({', '.join(kept_cone)})")
    inverting = sum(1 for name, kind, _ in gates if kind in ("nand2", "nor2", "inv", "a21oi", "o21ai"))
    inverters = sum(1 for name, kind, _ in gates if kind == "inv")
    tied_nor = sum(1 for name, kind, gate_pins in gates if kind == "nor2" and "low" in gate_pins.values())
    print(f"new gates: {len(gates)}, of them {inverting} inverting, {inverters} inverters and {tied_nor} NOR2 "
          "as inverters, no inverter pair")

    print()
    print("spares left per island, shut-in spares left out")
    print(f"{'island':20s} " + " ".join(f"{master.replace('sg13g2_', ''):>11s}" for master in SPARE_PARTS))
    taken = set(assignment.values()) | {gate for _, gate in id_gates}
    for name in FENCE_ISLANDS + reserve_used + id_islands:
        left = []
        for master, parts in SPARE_PARTS.items():
            left.append(sum(1 for part in parts if f"{name}_{part}" not in taken | shut_cells))
        print(f"{name:20s} " + " ".join(f"{count:11d}" for count in left))

    # Fanout of nets that gain pins, before clock, reset and scan are joined
    loads_after = {}
    for name, (master, cell_pins) in edited.items():
        for pin, net in cell_pins.items():
            if pin not in outputs.get(master, ()):
                loads_after.setdefault(net, []).append((name, pin))
    print()
    print("nets that gain pins (sinks before, after; limit 8)")
    gaining = []
    for net, pins_after in loads_after.items():
        before = {(renamed.get(name, name), pin) for name, pin in base.loads.get(net, [])}
        after = set(pins_after)
        if after - before:
            gaining.append((net, len(before), len(after)))
    over = [row for row in gaining if row[2] > MAX_FANOUT]
    for net, before, after in sorted(gaining):
        print(f"  {net:36s} {before:3d} {after:3d}")
    if over:
        raise SystemExit(f"map: nets over the fanout limit: {over}")

    # Edit list
    with open(args.out, "w") as out:
        out.write(f"# Written by lp_eco/map.py from {args.netlist} and {args.reference}\n")
        out.write("set lp_eco_new_nets {\n")
        for net in sorted(new_nets):
            out.write(f"  {tcl(database_name(net))}\n")
        out.write("}\n")
        out.write("set lp_eco_cells {\n")
        for name, instance in sorted(used, key=lambda item: item[1]):
            out.write(f"  {{{tcl(database_name(instance))} {cells[instance][0]}}}\n")
        for name in kept_cone:
            out.write(f"  {{{tcl(database_name(name))} {cells[name][0]}}}\n")
        for name in id_cells:
            out.write(f"  {{{tcl(database_name(name))} {cells[name][0]}}}\n")
        out.write("}\n")
        out.write("set lp_eco_connections {\n")
        for instance, pin, net in connections:
            out.write(f"  {{{tcl(database_name(instance))} {pin} {tcl(database_name(net or ''))}}}\n")
        out.write("}\n")
        out.write("set lp_eco_flops {\n")
        for instance, register, lane in flops:
            out.write(f"  {{{tcl(database_name(instance))} {tcl(database_name(register))}}}\n")
        out.write("}\n")
        out.write(f"set lp_eco_loop_registers {tcl(database_name('u_arbiter.elig'))}\n")
    print(f"\nedit list written to {args.out}: {len(connections)} connections, {len(new_nets)} new nets, "
          f"{len(flops)} pointer registers")


if __name__ == "__main__":
    sys.exit(main())
