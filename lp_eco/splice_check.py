"""Every net that the change leaves alone keeps the derivative's wiring, text for text."""

import argparse
import re
import sys

import wiring as geometry
from splice import net_statements, pins, split_statement

HIGHER = re.compile(r"\b(Metal[4-5]|TopMetal\d|Via[3-4]\w*|TopVia\d\w*)\b")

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


def wiring_of(text):
    return text.rstrip().rstrip(";").rstrip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the derivative's final DEF")
    parser.add_argument("final", help="spliced DEF of the change")
    parser.add_argument("touched", help="touched nets, one a line")
    parser.add_argument("--kept", required=True, help="kept nets and their new pins")
    parser.add_argument("--access", required=True, help="nets routed anew for a way into a pin")
    parser.add_argument("--trimmed", required=True, help="kept nets that lose pins, with the shapes taken off")
    arguments = parser.parse_args()

    with open(arguments.touched) as listing:
        touched = {line.strip() for line in listing if line.strip()}
    with open(arguments.kept) as listing:
        kept = {line.split()[0] for line in listing if line.strip()}
    with open(arguments.access) as listing:
        access = {line.split()[0]: line.split()[1] for line in listing if line.strip()}
    trimmed = {}
    with open(arguments.trimmed) as listing:
        for line in listing:
            if line.startswith("  "):
                trimmed[name].append(line.strip())
            elif line.strip():
                name = line.split()[0]
                trimmed[name] = []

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
    kept_count = 0
    trimmed_count = 0
    emptied = []
    touched_pins = {pin for name in touched if name in final for pin in pins(final[name][0])}
    for name, (header, wiring) in base.items():
        # A kept net's wiring is the derivative's, text for text, and what follows it
        # lies on Metal1 to Metal3.
        # A trimmed net is the derivative's wiring, element for element and in order,
        # less the listed shapes, which lie on Metal1 to Metal3, and what
        # follows lies on Metal1 to Metal3 too.
        if name in kept and name in trimmed:
            base_lines = geometry.elements(wiring_of(wiring))
            final_lines = geometry.elements(wiring_of(final.get(name, ("", ""))[1]))
            removed = trimmed[name]
            kept_lines = [line for line in base_lines if line not in removed]
            if len(kept_lines) + len(removed) != len(base_lines):
                faults.append(f"{name}: trimmed shapes are not the derivative's")
            elif final_lines[:len(kept_lines)] != kept_lines:
                faults.append(f"{name}: trimmed net does not begin with the rest of the derivative's wiring")
            elif any(HIGHER.search(line) for line in removed):
                faults.append(f"{name}: trimmed net loses wiring above Metal3")
            elif any(HIGHER.search(line) for line in final_lines[len(kept_lines):]):
                faults.append(f"{name}: trimmed net gains wiring above Metal3")
            kept_count += 1
            trimmed_count += 1
            continue
        if name in kept:
            final_wiring = final.get(name, ("", ""))[1]
            start = wiring.rstrip().rstrip(";").rstrip()
            if not final_wiring.startswith(start):
                faults.append(f"{name}: kept net does not begin with the derivative's wiring")
            elif HIGHER.search(final_wiring[len(start):]):
                faults.append(f"{name}: kept net gains wiring above Metal3")
            kept_count += 1
            continue
        if name in touched or name in access:
            continue
        if name not in final:
            # The edit removes a net that it leaves without pins.
            if all(rename(pin) in touched_pins for pin in pins(header)):
                emptied.append(name)
            else:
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
    for name in emptied:
        print(f"removed: {name}, whose pins are all on touched nets now")
    for name, pin in sorted(access.items()):
        print(f"routed anew: {name}, which shut in {pin}")
    for fault in faults[:20]:
        print(f"FAIL  {fault}")
    if faults:
        print(f"FAIL  held wiring: {len(faults)} faults in {held} untouched nets")
        sys.exit(1)
    print(f"ok    held wiring: {held} untouched nets keep the derivative's wiring and pins; {len(touched)} touched, "
          f"{kept_count} of them on the derivative's wiring with new wire on Metal1 to Metal3 only "
          f"({trimmed_count} less the shapes at lost pins); "
          f"{len(access)} untouched nets routed anew for a way into a pin")


if __name__ == "__main__":
    main()
