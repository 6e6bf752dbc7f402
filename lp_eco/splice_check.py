"""Every net that the change leaves alone keeps D9's wiring, text for text."""

import argparse
import re
import sys

from splice import net_statements, pins, split_statement

COMPONENT = re.compile(r"^    - (\S+) (\S+) \+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def components(path):
    """Cell name by master, place and orientation."""
    places = {}
    with open(path) as source:
        inside = False
        for line in source:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    places[match.groups()[1:]] = match.group(1)
    return places


def nets(path):
    return {name: split_statement(text) for name, text in net_statements(path) if name is not None}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="D9's final DEF")
    parser.add_argument("final", help="spliced DEF of the change")
    parser.add_argument("touched", help="touched nets, one a line")
    arguments = parser.parse_args()

    with open(arguments.touched) as listing:
        touched = {line.strip() for line in listing if line.strip()}

    # Renamed cells keep their master and place, and their pins are
    # compared under the new name.
    base_cells = components(arguments.base)
    final_cells = components(arguments.final)
    if not base_cells or not final_cells:
        sys.exit("FAIL  no placed cells read from the DEF files")
    renamed = {}
    for place, name in base_cells.items():
        if place in final_cells and final_cells[place] != name:
            renamed[name] = final_cells[place]

    def rename(pin):
        cell, terminal = pin.rsplit(" ", 1)
        return f"{renamed.get(cell, cell)} {terminal}"

    base = nets(arguments.base)
    final = nets(arguments.final)
    faults = []
    held = 0
    for name, (header, wiring) in base.items():
        if name in touched:
            continue
        if name not in final:
            faults.append(f"{name}: not in the new DEF and not touched")
            continue
        final_header, final_wiring = final[name]
        if final_wiring != wiring:
            faults.append(f"{name}: wiring differs")
        if sorted(rename(pin) for pin in pins(header)) != pins(final_header):
            faults.append(f"{name}: pins differ")
        held += 1
    for name in final:
        if name not in base and name not in touched:
            faults.append(f"{name}: new net that is not touched")
    missing = sorted(name for name in touched if name not in final)
    for name in missing:
        faults.append(f"{name}: touched but not in the new DEF")

    print(f"renamed cells: {len(renamed)}" + (f" ({', '.join(sorted(renamed.values()))})" if renamed else ""))
    for fault in faults[:20]:
        print(f"FAIL  {fault}")
    if faults:
        print(f"FAIL  held wiring: {len(faults)} faults in {held} untouched nets")
        sys.exit(1)
    print(f"ok    held wiring: {held} untouched nets keep D9's wiring and pins; {len(touched)} touched")


if __name__ == "__main__":
    main()
