"""Splice the touched nets' new wiring into the edit's DEF."""

import argparse
import re
import sys

STATEMENT = re.compile(r"^    - (\S+)")


def net_statements(path):
    """Yield (name, text) for each statement of the NETS section, and
    (None, line) for every other line of the file."""
    with open(path) as source:
        inside = False
        name = None
        lines = []
        for line in source:
            if not inside:
                yield None, line
                if line.startswith("NETS "):
                    inside = True
                continue
            if name is None:
                if line.startswith("END NETS"):
                    inside = False
                    yield None, line
                    continue
                match = STATEMENT.match(line)
                if not match:
                    raise ValueError(f"{path}: unexpected line in NETS: {line.strip()}")
                name = match.group(1)
            lines.append(line)
            if line.rstrip().endswith(";"):
                yield name, "".join(lines)
                name = None
                lines = []
        if inside or name is not None:
            raise ValueError(f"{path}: NETS section does not end")


def split_statement(text):
    """Header (name, pins and properties) and wiring of one net statement."""
    position = text.find("+ ROUTED")
    if position < 0:
        return text.rstrip().rstrip(";").rstrip(), ""
    return text[:position].rstrip(), text[position:].rstrip()


def pins(header):
    return sorted(re.findall(r"\( (\S+ \S+) \)", header))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edit", help="DEF of the edit, touched nets unrouted")
    parser.add_argument("routed", help="DEF of the held routing session")
    parser.add_argument("touched", help="touched nets, one a line")
    parser.add_argument("--out", required=True, help="spliced DEF")
    arguments = parser.parse_args()

    with open(arguments.touched) as listing:
        touched = [line.strip() for line in listing if line.strip()]
    if not touched:
        sys.exit(f"FAIL  no touched nets in {arguments.touched}")

    routed = {}
    for name, text in net_statements(arguments.routed):
        if name in touched:
            routed[name] = split_statement(text)
    missing = [name for name in touched if name not in routed]
    if missing:
        sys.exit(f"FAIL  touched nets not in the routed DEF: {len(missing)}, first {missing[0]}")
    unrouted = [name for name, (_, wiring) in routed.items() if not wiring]
    if unrouted:
        sys.exit(f"FAIL  touched nets without wiring in the routed DEF: {len(unrouted)}, first {unrouted[0]}")

    spliced = set()
    with open(arguments.out, "w") as out:
        for name, text in net_statements(arguments.edit):
            if name not in routed:
                out.write(text)
                continue
            header, wiring = split_statement(text)
            if wiring:
                sys.exit(f"FAIL  touched net {name} still has wiring in the edit")
            routed_header, routed_wiring = routed[name]
            if pins(header) != pins(routed_header):
                sys.exit(f"FAIL  touched net {name} has other pins in the routed DEF")
            out.write(f"{header}\n      {routed_wiring}\n")
            spliced.add(name)
    missing = [name for name in touched if name not in spliced]
    if missing:
        sys.exit(f"FAIL  touched nets not in the edit: {len(missing)}, first {missing[0]}")
    print(f"spliced {len(spliced)} touched nets into {arguments.out}")


if __name__ == "__main__":
    main()
