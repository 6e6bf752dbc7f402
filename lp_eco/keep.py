"""Touched nets that keep D9's wiring, and the edit's DEF with that wiring put back."""

import argparse
import re
import sys

from splice import net_statements, pins, split_statement
from splice_check import components

LAYER = re.compile(r"\b(Metal\d|TopMetal\d)\b")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="D9's final DEF")
    parser.add_argument("edit", help="DEF of the edit, touched nets unrouted")
    parser.add_argument("touched", help="touched nets, one a line")
    parser.add_argument("--out", required=True, help="edit's DEF with the kept nets' D9 wiring")
    parser.add_argument("--kept", required=True, help="kept nets, each with its new pins")
    parser.add_argument("--classes", required=True, help="class of every touched net")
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
    # A net that keeps every pin that it had in D9 keeps D9's wiring, and
    # only its new pins get wire. A net that loses a pin is routed whole,
    # since its old wiring runs to a pin that is now another net's.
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
        if lost:
            classes[name] = ("lose" if not gained else "swap", lost, gained, layers)
        else:
            classes[name] = ("keep", lost, gained, layers)
            new_pins[name] = gained

    with open(arguments.classes, "w") as out:
        for name in touched:
            kind, lost, gained, layers = classes[name]
            out.write(f"{name} {kind} lost {len(lost)} new {len(gained)} D9 {','.join(layers) or '-'}\n")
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
            out.write(f"{header}\n      {base[name][1]}\n")
            kept += 1
    if kept != len(new_pins):
        sys.exit(f"FAIL  kept nets written: {kept} of {len(new_pins)}")
    counts = {}
    for kind, *_ in classes.values():
        counts[kind] = counts.get(kind, 0) + 1
    print("touched nets: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    print(f"kept nets with D9's wiring: {kept}, new pins {sum(len(pins) for pins in new_pins.values())}")


if __name__ == "__main__":
    main()
