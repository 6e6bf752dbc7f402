"""Splice the routed nets' new wiring and the kept nets' branches into the edit's DEF."""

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


def words(path):
    with open(path) as listing:
        return [line.split() for line in listing if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edit", help="DEF of the edit with the kept nets' D9 wiring")
    parser.add_argument("routed", help="DEF of the held routing session")
    parser.add_argument("touched", help="touched nets, one a line")
    parser.add_argument("--kept", required=True, help="kept nets and their new pins")
    parser.add_argument("--branches", required=True, help="branch nets, each with its kept net and pins")
    parser.add_argument("--access", required=True, help="nets routed anew for a way into a pin")
    parser.add_argument("--out", required=True, help="spliced DEF")
    arguments = parser.parse_args()

    touched = [line[0] for line in words(arguments.touched)]
    if not touched:
        sys.exit(f"FAIL  no touched nets in {arguments.touched}")
    kept = {line[0] for line in words(arguments.kept)}
    access = [line[0] for line in words(arguments.access)]
    branches = {}
    for line in words(arguments.branches):
        branches.setdefault(line[1], []).append(line[0])
    strays = sorted(set(branches) - kept)
    if strays:
        sys.exit(f"FAIL  branches of nets that are not kept: {strays[0]}")
    rerouted = [name for name in touched if name not in kept] + [name for name in access if name not in touched]
    wanted = set(rerouted) | {branch for names in branches.values() for branch in names}

    routed = {}
    for name, text in net_statements(arguments.routed):
        if name in wanted:
            routed[name] = split_statement(text)
    missing = sorted(wanted - set(routed))
    if missing:
        sys.exit(f"FAIL  routed nets not in the routed DEF: {len(missing)}, first {missing[0]}")
    # A tie net whose loads were all taken keeps its driver alone and no wire.
    unrouted = [name for name, (header, wiring) in routed.items() if not wiring and len(pins(header)) > 1]
    if unrouted:
        sys.exit(f"FAIL  routed nets without wiring in the routed DEF: {len(unrouted)}, first {unrouted[0]}")

    # A kept net is D9's wiring with each branch's new wiring after it.
    spliced = set()
    with open(arguments.out, "w") as out:
        for name, text in net_statements(arguments.edit):
            if name in kept:
                header, wiring = split_statement(text)
                if not wiring:
                    sys.exit(f"FAIL  kept net {name} has no D9 wiring in the edit")
                parts = [wiring.rstrip().rstrip(";").rstrip()]
                for branch in branches.get(name, []):
                    branch_header, branch_wiring = routed[branch]
                    strays = [pin for pin in pins(branch_header) if not pin.startswith("PIN ") and pin not in pins(header)]
                    if strays:
                        sys.exit(f"FAIL  branch {branch} has a pin that {name} lacks: {strays[0]}")
                    parts.append("NEW" + branch_wiring.rstrip().rstrip(";").rstrip()[len("+ ROUTED"):])
                out.write(f"{header}\n      " + "\n      ".join(parts) + " ;\n")
                spliced.add(name)
                continue
            if name not in routed:
                out.write(text)
                continue
            header, wiring = split_statement(text)
            if wiring and name not in access:
                sys.exit(f"FAIL  touched net {name} still has wiring in the edit")
            routed_header, routed_wiring = routed[name]
            if pins(header) != pins(routed_header):
                sys.exit(f"FAIL  routed net {name} has other pins in the routed DEF")
            out.write(f"{header}\n      {routed_wiring}\n" if routed_wiring else f"{header} ;\n")
            spliced.add(name)
    missing = [name for name in set(rerouted) | kept if name not in spliced]
    if missing:
        sys.exit(f"FAIL  routed or kept nets not in the edit: {len(missing)}, first {missing[0]}")
    branch_count = sum(len(names) for names in branches.values())
    print(f"spliced {len(spliced)} nets into {arguments.out}: {len(kept)} kept with {branch_count} branches, "
          f"{len(rerouted)} routed whole, {len([name for name in access if name not in touched])} of them for a way into a pin")


if __name__ == "__main__":
    main()
