"""Touched nets that keep the derivative's wiring, and the edit's DEF with that wiring put back."""

import argparse
import re
import sys

import wiring as geometry
from splice import net_statements, pins, split_statement
from splice_check import components

LAYER = re.compile(r"\b(Metal\d|TopMetal\d)\b")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the derivative's final DEF")
    parser.add_argument("edit", help="DEF of the edit, touched nets unrouted")
    parser.add_argument("touched", help="touched nets, one a line")
    parser.add_argument("--out", required=True, help="edit's DEF with the kept nets' wiring from the derivative")
    parser.add_argument("--kept", required=True, help="kept nets, each with its new pins")
    parser.add_argument("--classes", required=True, help="class of every touched net")
    parser.add_argument("--trimmed", required=True, help="nets that lose pins and keep the rest of the derivative's wiring")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, then the cells' LEF")
    arguments = parser.parse_args()

    with open(arguments.touched) as listing:
        touched = [line.strip() for line in listing if line.strip()]
    if not touched:
        sys.exit(f"FAIL  no touched nets in {arguments.touched}")
    wanted = set(touched)

    # Spare flops that the edit renamed keep their master and place.
    base_cells = components(arguments.base)
    edit_cells = components(arguments.edit)
    if not base_cells or not edit_cells:
        sys.exit("FAIL  no placed cells read from the DEF files")
    renamed = {}
    for place, name in base_cells.items():
        if place in edit_cells and edit_cells[place] != name:
            renamed[name] = edit_cells[place]

    def rename(pin):
        cell, terminal = pin.rsplit(" ", 1)
        return f"{renamed.get(cell, cell)} {terminal}"

    base = {name: split_statement(text) for name, text in net_statements(arguments.base) if name in wanted}

    # Classes
    # A net that keeps every pin that it had in the derivative keeps the derivative's wiring, and
    # only its new pins get wire. A net that loses a pin and whose wiring
    # stays on Metal1 to Metal3 is routed whole. One that reaches higher is
    # trimmed: the access at each lost pin goes, with the Metal1 to Metal3
    # that then leads only there, and everything above Metal3 stays, dead or
    # not, so that those masks hold. Its new pins then get branches as a
    # kept net's do.
    widths, vias, macros = geometry.read_lef(arguments.lef)
    scale = geometry.def_units(arguments.base)
    cell_places = {name: place for place, name in base_cells.items()}

    def pin_shapes(pin):
        cell, terminal = pin.rsplit(" ", 1)
        master, x, y, orient = cell_places[cell]
        rects = geometry.pin_rects(macros, master, int(x), int(y), orient, terminal, scale)
        if not rects:
            raise ValueError(f"pin {pin} has no Metal1 shape")
        return rects

    trimmed = {}
    classes = {}
    new_pins = {}
    edit = {}
    for name, text in net_statements(arguments.edit):
        if name in wanted:
            edit[name] = split_statement(text)
    missing = [name for name in touched if name not in edit]
    if missing:
        sys.exit(f"FAIL  touched nets not in the edit: {len(missing)}, first {missing[0]}")
    for name in touched:
        header, wiring = edit[name]
        if wiring:
            sys.exit(f"FAIL  touched net {name} still has wiring in the edit")
        if name not in base or not base[name][1]:
            classes[name] = ("new", [], [], [])
            continue
        before = {rename(pin) for pin in pins(base[name][0])}
        after = set(pins(header))
        layers = sorted(set(LAYER.findall(base[name][1])))
        lost = sorted(before - after)
        gained = sorted(after - before)
        if lost and set(layers) - {"Metal1", "Metal2", "Metal3"}:
            base_pins = pins(base[name][0])
            live = [pin for pin in base_pins if rename(pin) in after]
            gone = [pin for pin in base_pins if rename(pin) not in after]
            lines = geometry.elements(base[name][1])
            try:
                removed = geometry.trim(lines, [pin_shapes(pin) for pin in live], [pin_shapes(pin) for pin in gone],
                                      widths, vias, scale)
            except ValueError as fault:
                print(f"trim: {name} is routed whole, {fault}")
                classes[name] = ("lose" if not gained else "swap", lost, gained, layers)
                continue
            kept_lines = [line for index, line in enumerate(lines) if index not in removed]
            trimmed[name] = (geometry.wiring_text(kept_lines), [lines[index] for index in removed], lost)
            classes[name] = ("trim", lost, gained, layers)
            new_pins[name] = gained
        elif lost:
            classes[name] = ("lose" if not gained else "swap", lost, gained, layers)
        else:
            classes[name] = ("keep", lost, gained, layers)
            new_pins[name] = gained

    with open(arguments.classes, "w") as out:
        for name in touched:
            kind, lost, gained, layers = classes[name]
            out.write(f"{name} {kind} lost {len(lost)} new {len(gained)} derivative {','.join(layers) or '-'}\n")
    with open(arguments.kept, "w") as out:
        for name, gained in new_pins.items():
            out.write(" ".join([name] + [pin for entry in gained for pin in entry.split(" ")]) + "\n")

    kept = 0
    with open(arguments.out, "w") as out:
        for name, text in net_statements(arguments.edit):
            if name not in new_pins:
                out.write(text)
                continue
            header, _ = edit[name]
            kept_wiring = trimmed[name][0] if name in trimmed else base[name][1]
            out.write(f"{header}\n      {kept_wiring}\n")
            kept += 1
    if kept != len(new_pins):
        sys.exit(f"FAIL  kept nets written: {kept} of {len(new_pins)}")
    with open(arguments.trimmed, "w") as out:
        for name, (_, removed, lost) in trimmed.items():
            out.write(f"{name} removed {len(removed)} lost {' '.join(pin.replace(' ', '/') for pin in lost)}\n")
            for line in removed:
                out.write(f"  {line}\n")
    for name, (_, removed, lost) in trimmed.items():
        print(f"trimmed: {name} loses {len(lost)} pins and {len(removed)} shapes on Metal1 to Metal3, keeps the rest of the derivative's wiring")
    counts = {}
    for kind, *_ in classes.values():
        counts[kind] = counts.get(kind, 0) + 1
    print("touched nets: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    print(f"kept nets with the derivative's wiring: {kept}, new pins {sum(len(pins) for pins in new_pins.values())}")


if __name__ == "__main__":
    main()
