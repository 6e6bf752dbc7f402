"""Splice the routed nets' new wiring and the kept nets' branches into the edit's DEF."""

import argparse
import re
import sys

import wiring as geometry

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


def hard_points(elements, widths, vias, scale):
    """Path points of wire segments and vias, on each metal that they reach."""
    found = set()
    for element in elements:
        kind, rects = geometry.element_rects(element, widths, vias, scale)
        match = geometry.ELEMENT.match(element.strip())
        layer, x, y = match.group(1), int(match.group(2)), int(match.group(3))
        if kind == "segment":
            point = geometry.NEXT_POINT.match(match.group(5))
            found.add((layer, x, y))
            found.add((layer, x if point.group(1) == "*" else int(point.group(1)),
                       y if point.group(2) == "*" else int(point.group(2))))
        elif kind == "via":
            for metal in {rect[0] for rect in rects if rect[0].startswith(("Metal", "TopMetal"))}:
                found.add((metal, x, y))
    return found


def shapes(elements, widths, vias, scale, kinds):
    found = []
    for element in elements:
        kind, rects = geometry.element_rects(element, widths, vias, scale)
        if kind in kinds:
            found += rects
    return found


def covered(rect, rects):
    """Whether the union of rects covers rect (layer, x0, y0, x1, y1) whole."""
    layer, x0, y0, x1, y1 = rect
    near = [other for other in rects if other[0] == layer and other[1] < x1 and x0 < other[3]
            and other[2] < y1 and y0 < other[4]]
    xs = sorted({x0, x1} | {value for other in near for value in (other[1], other[3]) if x0 < value < x1})
    ys = sorted({y0, y1} | {value for other in near for value in (other[2], other[4]) if y0 < value < y1})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle_x, middle_y = (left + right) / 2, (bottom + top) / 2
            if not any(other[1] <= middle_x <= other[3] and other[2] <= middle_y <= other[4] for other in near):
                return False
    return True


def joined(old, branch, widths, vias, scale):
    """Whether a path point of one lies on a wire or via of the other: a
    patch joins nothing for the extractor."""
    hard_kinds = ("segment", "via")
    for points, rects in ((hard_points(branch, widths, vias, scale), shapes(old, widths, vias, scale, hard_kinds)),
                          (hard_points(old, widths, vias, scale), shapes(branch, widths, vias, scale, hard_kinds))):
        for layer, x, y in points:
            if any(rect[0] == layer and rect[1] <= x <= rect[3] and rect[2] <= y <= rect[4] for rect in rects):
                return True
    return False


def bridge(old, branch, widths, vias, scale):
    """The shortest straight wire from a path point of the old wiring to one
    of the branch that lies wholly on metal of the two already, so that the
    layout keeps its shapes; None where there is none."""
    every = shapes(old + branch, widths, vias, scale, ("segment", "via", "patch"))
    best = None
    for layer, x, y in hard_points(old, widths, vias, scale):
        for other_layer, u, v in hard_points(branch, widths, vias, scale):
            if other_layer != layer or (x, y) == (u, v) or (x != u and y != v):
                continue
            half = round(widths[layer] * scale / 2)
            if x == u:
                rect = (layer, x - half, min(y, v) - half, x + half, max(y, v) + half)
                text = f"{layer} ( {x} {y} ) ( * {v} )"
            else:
                rect = (layer, min(x, u) - half, y - half, max(x, u) + half, y + half)
                text = f"{layer} ( {x} {y} ) ( {u} * )"
            length = abs(x - u) + abs(y - v)
            if covered(rect, every) and (best is None or length < best[0]):
                best = (length, text)
    return best[1] if best else None


def words(path):
    with open(path) as listing:
        return [line.split() for line in listing if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edit", help="DEF of the edit with the kept nets' wiring from the derivative")
    parser.add_argument("routed", help="DEF of the held routing session")
    parser.add_argument("touched", help="touched nets, one a line")
    parser.add_argument("--kept", required=True, help="kept nets and their new pins")
    parser.add_argument("--branches", required=True, help="branch nets, each with its kept net and pins")
    parser.add_argument("--access", required=True, help="nets routed anew for a way into a pin")
    parser.add_argument("--out", required=True, help="spliced DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, then the cells' LEF")
    arguments = parser.parse_args()
    widths, vias, _ = geometry.read_lef(arguments.lef)
    scale = geometry.def_units(arguments.edit)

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

    # A kept net is the derivative's wiring with each branch's new wiring after it.
    spliced = set()
    with open(arguments.out, "w") as out:
        for name, text in net_statements(arguments.edit):
            if name in kept:
                header, wiring = split_statement(text)
                if not wiring:
                    sys.exit(f"FAIL  kept net {name} has no wiring from the derivative in the edit")
                parts = [wiring.rstrip().rstrip(";").rstrip()]
                for branch in branches.get(name, []):
                    branch_header, branch_wiring = routed[branch]
                    strays = [pin for pin in pins(branch_header) if not pin.startswith("PIN ") and pin not in pins(header)]
                    if strays:
                        sys.exit(f"FAIL  branch {branch} has a pin that {name} lacks: {strays[0]}")
                    branch_text = "NEW" + branch_wiring.rstrip().rstrip(";").rstrip()[len("+ ROUTED"):]
                    # A branch that the router ended on a patch of the old
                    # wiring touches it in the layout, but the extractor
                    # joins paths only where a point lies on a wire or via.
                    # A wire within the metal already there then joins them.
                    old_elements = geometry.elements(wiring)
                    branch_elements = geometry.elements(branch_text)
                    if not joined(old_elements, branch_elements, widths, vias, scale):
                        link = bridge(old_elements, branch_elements, widths, vias, scale)
                        if link is None:
                            sys.exit(f"FAIL  branch {branch} of {name} meets the old wiring on no wire or via, "
                                     "and no straight wire within the metal joins them")
                        branch_text += f"\n      NEW {link}"
                        print(f"joined: branch {branch} of {name} by the wire {link} over metal already there")
                    parts.append(branch_text)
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
