#!/usr/bin/env python3
"""Floorplan and scan targets of pot_trigger.

usage: floorplan_check.py SCAN_DEF LAYOUT_DEF
SCAN_DEF holds the scan-inserted cells that the outline is sized for, and
LAYOUT_DEF any later stage of the layout.
"""

import os
import re
import sys

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
SRAM_VIEWS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
MACRO_CELLS = {
    "RM_IHPSG13_2P_256x32_c2_bm_bist": "turned",
    "RM_IHPSG13_1P_64x64_c2_bm_bist": "coefficient",
    "RM_IHPSG13_1P_256x64_c2_bm_bist": "history",
}
MAX_UTILIZATION = 0.62
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
BUFFERS = re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$")

failures = []


def check(condition, text):
    print(("ok    " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)


def lef_sizes():
    sizes = {}
    files = [os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")]
    files += [os.path.join(SRAM_VIEWS, "lef", cell + ".lef") for cell in MACRO_CELLS]
    for name in files:
        macro = None
        for line in open(name):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def settings():
    values = {}
    for line in open("flow/settings.tcl"):
        match = re.match(r"set (\w+) (\S+)$", line.strip())
        if match:
            values[match.group(1)] = match.group(2)
    return values


def sections(path):
    """Statements of each DEF section, as lists of words."""
    found = {}
    name = None
    words = []
    for line in open(path):
        parts = line.split()
        if not parts:
            continue
        if name is None:
            if parts[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS", "REGIONS", "GROUPS"):
                name = parts[0]
                found[name] = []
            elif parts[0] in ("DIEAREA", "ROW", "UNITS"):
                found.setdefault(parts[0], []).append(parts)
            continue
        if parts[:2] == ["END", name]:
            name = None
            continue
        words += parts
        if words[-1] == ";":
            found[name].append(words)
            words = []
    return found


def points(words):
    numbers = []
    for index, word in enumerate(words):
        if word == "(":
            numbers.append((words[index + 1], words[index + 2]))
    return numbers


class Layout:
    def __init__(self, path, sizes):
        found = sections(path)
        self.dbu = float(found["UNITS"][0][3])
        die = points(found["DIEAREA"][0])
        self.die = [float(value) / self.dbu for value in die[0] + die[1]]
        self.rows = []
        for row in found.get("ROW", []):
            x, y = float(row[3]) / self.dbu, float(row[4]) / self.dbu
            count = int(row[7])
            self.rows.append((x, y, x + count * sizes["CoreSite"][0], y + sizes["CoreSite"][1]))
        self.cells = {}
        for words in found["COMPONENTS"]:
            name, master = words[1], words[2]
            box = None
            for keyword in ("PLACED", "FIXED", "FIRM"):
                if keyword in words:
                    at = words.index(keyword)
                    x, y = float(words[at + 2]) / self.dbu, float(words[at + 3]) / self.dbu
                    orient = words[at + 5]
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    box = (x, y, x + width, y + height, orient)
            self.cells[name] = (master, box)
        self.pins = {}
        for words in found["PINS"]:
            if "SPECIAL" in words:
                continue
            net = words[words.index("NET") + 1]
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            location = None
            for keyword in ("PLACED", "FIXED"):
                if keyword in words:
                    at = words.index(keyword)
                    location = (float(words[at + 2]) / self.dbu, float(words[at + 3]) / self.dbu)
            self.pins[words[1]] = (net, layer, location)
        self.loads = {}
        self.drivers = {}
        self.net_of = {}
        for words in found["NETS"]:
            net = words[1]
            # The connections end where the net's options and wiring begin.
            ends = words.index("+") if "+" in words else len(words)
            for cell, pin in points(words[:ends]):
                self.net_of[(cell, pin)] = net
                self.loads.setdefault(net, []).append((cell, pin))
        self.blockages = [
            [float(value) / self.dbu for value in sum(points(words), ())]
            for words in found.get("BLOCKAGES", [])
            if words[1] == "PLACEMENT" and "PARTIAL" in words
        ]
        self.layers_used = {}
        for section in ("NETS", "SPECIALNETS"):
            self.layers_used[section] = set()
            for words in found.get(section, []):
                self.layers_used[section].update(word for word in words if word in LAYERS)

    def cell_area(self, sizes):
        standard = macro = 0.0
        for master, box in self.cells.values():
            width, height = sizes[master]
            if master in MACRO_CELLS:
                macro += width * height
            else:
                standard += width * height
        return standard, macro

    def core_area(self):
        return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in self.rows)


def core_box(layout):
    return (
        min(row[0] for row in layout.rows),
        min(row[1] for row in layout.rows),
        max(row[2] for row in layout.rows),
        max(row[3] for row in layout.rows),
    )


def check_utilization(floorplan, sizes):
    # The rows, cut around the macros, still span the whole core.
    x0, y0, x1, y1 = core_box(floorplan)
    core = (x1 - x0) * (y1 - y0)
    standard, macro = floorplan.cell_area(sizes)
    utilization = (standard + macro) / core
    check(utilization <= MAX_UTILIZATION,
          f"utilization at the floorplan {utilization:.1%} (cells {standard / 1e6:.3f} mm2, "
          f"macros {macro / 1e6:.3f} mm2, core {core / 1e6:.3f} mm2), at most {MAX_UTILIZATION:.0%}")
    x0, y0, x1, y1 = floorplan.die
    die_area = (x1 - x0) * (y1 - y0)
    check(die_area < 7e6, f"die {x1 - x0:.0f} x {y1 - y0:.0f} um = {die_area / 1e6:.2f} mm2, under 7 mm2")


def check_macros(layout, values):
    halo = float(values["macro_halo"])
    near = halo + float(values["capture_depth"])
    far = near + float(values["pin_edge_blockage"])
    macros = {name: cell for name, cell in layout.cells.items() if cell[0] in MACRO_CELLS}
    check(len(macros) == 17 and all(box for master, box in macros.values()), f"{len(macros)} SRAMs placed, 17 expected")
    core = core_box(layout)
    misplaced = []
    crowded = []
    unblocked = []
    planes = {}
    for name, (master, box) in sorted(macros.items()):
        if box is None:
            continue
        x0, y0, x1, y1, orient = box
        role = MACRO_CELLS[master]
        if role == "turned":
            store = "store" in name
            if orient != ("E" if store else "W") or y0 > core[1] + 1:
                misplaced.append(f"{name} {orient}")
            edge = (x0 - far, x0 - near) if store else (x1 + near, x1 + far)
            if not any(abs(b[0] - edge[0]) < 1 and abs(b[2] - edge[1]) < 1 for b in layout.blockages):
                unblocked.append(name)
            match = re.match(r"g_plane\\\[(\d)\\\]|u_plane(\d)", name)
            if match:
                planes.setdefault(int(match.group(1) or match.group(2)), {})["store" if store else "buffer"] = x0
        elif role == "coefficient":
            if orient != "N" or y1 < core[3] - 1:
                misplaced.append(f"{name} {orient}")
        elif orient not in ("N", "FS") or x1 < core[2] - 1:
            misplaced.append(f"{name} {orient}")
        if any(row[0] < x1 + halo - 0.01 and row[2] > x0 - halo + 0.01
               and row[1] < y1 + halo - 0.01 and row[3] > y0 - halo + 0.01 for row in layout.rows):
            crowded.append(name)
    check(not misplaced, "2P SRAMs on their side in the south band, pins facing their channel; "
          "coefficient SRAMs along the north edge, pins south; history SRAMs upright on the east edge"
          + (": " + ", ".join(misplaced) if misplaced else ""))
    check(not crowded, f"no rows within {halo:.0f} um of an SRAM" + (": " + ", ".join(crowded) if crowded else ""))
    check(not unblocked, "partial blockages along the 2P SRAMs' pin edges" + (": " + ", ".join(unblocked) if unblocked else ""))
    order = [planes[p].get("buffer", 0) for p in sorted(planes)]
    check(len(planes) == 6 and order == sorted(order) and all(
        planes[p].get("buffer", 0) < planes[p].get("store", 0) for p in planes),
        "plane slices west to east in plane order, hit buffer west of cluster store")


def side(layout, location):
    x0, y0, x1, y1 = layout.die
    x, y = location
    distances = {"bottom": y - y0, "top": y1 - y, "left": x - x0, "right": x1 - x}
    return min(distances, key=distances.get)


def check_pins(layout, values):
    expected = [
        (r"hit\d_", "bottom"), (r"(clk|rst_n)$", "bottom"), (r"trig_", "top"),
        (r"s_axi_|axi_clk$|axi_rst_n$", "right"), (r"scan_|test_mode$", "left"),
    ]
    wrong = []
    for name, (net, layer, location) in layout.pins.items():
        for pattern, edge in expected:
            if re.match(pattern, name):
                if location is None or side(layout, location) != edge:
                    wrong.append(f"{name} ({side(layout, location) if location else 'unplaced'})")
                break
        if layer not in (values["pin_layer_horizontal"], values["pin_layer_vertical"]):
            wrong.append(f"{name} on {layer}")
    check(not wrong, "pins on their edges and layers" + (": " + ", ".join(sorted(wrong)[:8]) if wrong else ""))
    spans = []
    for plane in range(6):
        xs = [location[0] for name, (net, layer, location) in layout.pins.items()
              if name.startswith(f"hit{plane}_") and location]
        spans.append((min(xs), max(xs)) if xs else (0, 0))
    check(all(spans[p][1] < spans[p + 1][0] for p in range(5)), "hit ports in plane order, west to east")
    middle = (layout.die[0] + layout.die[2]) / 2
    near = all(abs(layout.pins[name][2][0] - middle) < 0.05 * (layout.die[2] - layout.die[0])
               for name in ("clk", "rst_n") if layout.pins[name][2])
    check(near, "clk and rst_n at the south centre")


def trace_forward(layout, net, seen):
    """Scan cells reached from a net through buffers, and the scan outputs."""
    found = []
    for cell, pin in layout.loads.get(net, []):
        if cell == "PIN":
            found.append(("port", pin))
            continue
        master = layout.cells[cell][0]
        if pin == "SCD":
            found.append(("cell", cell))
        elif BUFFERS.match(master) and pin == "A" and cell not in seen:
            seen.add(cell)
            out = layout.net_of.get((cell, "X")) or layout.net_of.get((cell, "Y"))
            found += trace_forward(layout, out, seen)
    return found


def clock_of(layout, cell):
    """The clock port behind a flop, through clock gates and buffers."""
    net = layout.net_of.get((cell, "CLK"))
    for _ in range(64):
        drivers = [(other, pin) for other, pin in layout.loads.get(net, [])
                   if other == "PIN" or pin in ("X", "Y", "GCLK")]
        if not drivers:
            return None
        other, pin = drivers[0]
        if other == "PIN":
            return pin
        net = layout.net_of.get((other, "CLK" if pin == "GCLK" else "A"))
    return None


def driven_by_port(layout, net, ports):
    for _ in range(16):
        drivers = [(cell, pin) for cell, pin in layout.loads.get(net, []) if cell == "PIN" or pin in ("X", "Y")]
        if not drivers:
            return False
        cell, pin = drivers[0]
        if cell == "PIN":
            return pin in ports
        net = layout.net_of.get((cell, "A"))
    return False


def spare_fault(layout, cell):
    """Why a flop named as a spare is not one, or None."""
    net = layout.net_of.get((cell, "CLK"))
    drivers = [(other, pin) for other, pin in layout.loads.get(net, [])
               if other == "PIN" or pin in ("X", "Y", "GCLK", "L_LO", "L_HI")]
    if not drivers or drivers[0][0] == "PIN" or not layout.cells[drivers[0][0]][0].startswith("sg13g2_tie"):
        return f"its clock comes from {clock_of(layout, cell) or net or 'no net'}, not from a tie cell"
    for pin in ("Q", "Q_N"):
        if (cell, pin) in layout.net_of:
            return f"its output {pin} drives {layout.net_of[(cell, pin)]}"
    return None


def check_chains(layout, values):
    count = int(values["scan_chains"])
    axi_chain = int(values["axi_scan_chain"])
    scan_cells = {name for name, (master, box) in layout.cells.items() if master.startswith("sg13g2_sdf")}

    # Spare flops have their clock tied low and their outputs open, and stay
    # off the chains. One that is clocked or drives a net is a design flop.
    spares = {name for name in scan_cells if name.startswith("spare_")}
    wrong = sorted((name, reason) for name in spares for reason in [spare_fault(layout, name)] if reason)
    check(not wrong, f"{len(spares)} spare flops (spare_*) left out of the chains, each with its clock "
          "tied low and its outputs open" + (": " + "; ".join(f"{name}: {reason}" for name, reason in wrong[:3])
                                             if wrong else ""))
    scan_cells -= spares
    plain = [name for name, (master, box) in layout.cells.items() if re.match(r"sg13g2_df", master)]
    check(not plain, f"every flop is a scan flop ({len(plain)} plain)")
    on_chain = set()
    lengths = []
    for chain in range(count):
        port = f"scan_in[{chain}]"
        net = layout.pins.get(port, (None,))[0]
        order = []
        ending = None
        seen = set()
        while net and ending is None:
            reached = trace_forward(layout, net, seen)
            cells = [name for kind, name in reached if kind == "cell"]
            outputs = [name for kind, name in reached if kind == "port" and name.startswith("scan_out")]
            if len(cells) > 1:
                break
            if cells:
                order.append(cells[0])
                net = layout.net_of.get((cells[0], "Q"))
            elif outputs:
                ending = outputs[0]
            else:
                break
        clocks = {clock_of(layout, cell) for cell in order}
        wanted = "axi_clk" if chain == axi_chain else "clk"
        first_stage = bool(order) and driven_by_port(layout, layout.net_of.get((order[-1], "D")), {"rst_n", "axi_rst_n"})
        check(ending == f"scan_out[{chain}]" and clocks == {wanted} and not first_stage,
              f"chain {chain}: {len(order)} flops on {sorted(c or '?' for c in clocks)} to {ending}")
        on_chain.update(order)
        if chain != axi_chain:
            lengths.append(len(order))
    check(on_chain == scan_cells, f"{len(on_chain)} of {len(scan_cells)} scan flops on the chains")
    if lengths:
        check(max(lengths) - min(lengths) <= max(2, 0.02 * max(lengths)),
              f"clk chains balanced: {min(lengths)} to {max(lengths)} flops")


def check_layers(layout, values):
    highest = max(LAYERS.index(layer) for name in ("signal_layers", "clock_layers")
                  for layer in values[name].split("-"))
    check(highest <= LAYERS.index("Metal5"),
          f"signal layers {values['signal_layers']} and clock layers {values['clock_layers']}, none above Metal5")
    above = sorted(layer for layer in layout.layers_used["NETS"] if LAYERS.index(layer) > LAYERS.index("Metal5"))
    check(not above, "no signal wire above Metal5" + (": " + ", ".join(above) if above else ""))
    check("TopMetal2" not in layout.layers_used["NETS"] | layout.layers_used["SPECIALNETS"], "nothing drawn on TopMetal2")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sizes = lef_sizes()
    sizes["CoreSite"] = (0.48, 3.78)
    values = settings()
    floorplan = Layout(sys.argv[1], sizes)
    placed = Layout(sys.argv[2], sizes)
    check_utilization(floorplan, sizes)
    check_macros(placed, values)
    check_pins(placed, values)
    check_chains(placed, values)
    check_layers(placed, values)
    if failures:
        print(f"{len(failures)} failed")
        sys.exit(1)
    print("floorplan and scan targets met")


if __name__ == "__main__":
    main()
