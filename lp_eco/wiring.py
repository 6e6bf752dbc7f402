"""Shapes of DEF wiring and cell pins, for pin access and trimmed nets."""

import re

ELEMENT = re.compile(r"^(?:(?:\+ ROUTED|NEW) )?(\S+) (?:TAPER )?\( (-?\d+) (-?\d+)(?: (-?\d+))? \) ?(.*?)\s*;?$")
NEXT_POINT = re.compile(r"^\( (\*|-?\d+) (\*|-?\d+)(?: (-?\d+))? \)$")
RECT = re.compile(r"^RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$")
LOWER = ("Metal1", "Metal2", "Metal3", "Via1", "Via2")

# Metal2 spacing and half a Via1 pad, as the held session bloats Metal2
# over a pin's centre line.
ACCESS_BLOAT = 310


def read_lef(paths):
    """Layer widths, via pads and Metal1 pin shapes of every macro, in microns."""
    widths = {}
    vias = {}
    macros = {}
    for path in paths:
        with open(path) as source:
            lines = [line.split() for line in source]
        index = 0
        while index < len(lines):
            words = lines[index]
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
                while lines[index][:1] != ["END"]:
                    if lines[index][:1] == ["WIDTH"] and len(lines[index]) == 3:
                        widths[layer] = float(lines[index][1])
                    index += 1
            elif words[:1] in (["VIA"], ["Via"]) and len(words) >= 2:
                name = words[1]
                pads = {}
                layer = None
                while lines[index][:1] != ["END"]:
                    if lines[index][:1] == ["LAYER"]:
                        layer = lines[index][1]
                    elif lines[index][:1] == ["RECT"]:
                        pads.setdefault(layer, []).append(tuple(float(value) for value in lines[index][1:5]))
                    index += 1
                vias[name] = pads
            elif words[:1] == ["MACRO"] and len(words) == 2:
                name = words[1]
                size = (0.0, 0.0)
                pins = {}
                pin = None
                layer = None
                while lines[index] != ["END", name]:
                    line = lines[index]
                    if line[:1] == ["SIZE"]:
                        size = (float(line[1]), float(line[3]))
                    elif line[:1] == ["PIN"]:
                        pin = line[1]
                    elif line[:1] == ["LAYER"]:
                        layer = line[1]
                    elif line[:1] == ["RECT"] and pin and layer == "Metal1":
                        pins.setdefault(pin, []).append(tuple(float(value) for value in line[1:5]))
                    elif line[:1] == ["END"] and line[1:] == [pin]:
                        pin = None
                    index += 1
                macros[name] = (size, pins)
            index += 1
    return widths, vias, macros


def pin_rects(macros, master, x, y, orient, pin, scale):
    """Metal1 shapes of one pin of a placed cell, in database units."""
    (width, height), pins = macros[master]
    rects = []
    for x0, y0, x1, y1 in pins.get(pin, []):
        if orient == "N":
            corners = (x0, y0, x1, y1)
        elif orient == "FS":
            corners = (x0, height - y1, x1, height - y0)
        elif orient == "FN":
            corners = (width - x1, y0, width - x0, y1)
        elif orient == "S":
            corners = (width - x1, height - y1, width - x0, height - y0)
        else:
            raise ValueError(f"orientation {orient} of a {master} is not handled")
        u0, v0, u1, v1 = (round(value * scale) for value in corners)
        rects.append(("Metal1", x + u0, y + v0, x + u1, y + v1))
    return rects


def element_rects(text, widths, vias, scale):
    """Layer rectangles of one wiring element (segment, via or patch) of a DEF
    net, with its layers: (kind, [(layer, x0, y0, x1, y1), ...])."""
    match = ELEMENT.match(text.strip())
    if not match:
        raise ValueError(f"unparsed wiring element: {text.strip()}")
    layer, x, y, extension, rest = match.groups()
    x, y = int(x), int(y)
    if not rest:
        return "point", [(layer, x, y, x, y)]
    point = NEXT_POINT.match(rest)
    if point:
        half = round(widths[layer] * scale / 2)
        u = x if point.group(1) == "*" else int(point.group(1))
        v = y if point.group(2) == "*" else int(point.group(2))
        start = half if extension is None else int(extension)
        end = half if point.group(3) is None else int(point.group(3))
        if u == x:
            low, high = (y, v) if y <= v else (v, y)
            low_ext, high_ext = (start, end) if y <= v else (end, start)
            return "segment", [(layer, x - half, low - low_ext, x + half, high + high_ext)]
        if v == y:
            low, high = (x, u) if x <= u else (u, x)
            low_ext, high_ext = (start, end) if x <= u else (end, start)
            return "segment", [(layer, low - low_ext, y - half, high + high_ext, y + half)]
        raise ValueError(f"diagonal wiring element: {text.strip()}")
    rect = RECT.match(rest)
    if rect:
        a, b, c, d = (int(value) for value in rect.groups())
        return "patch", [(layer, x + a, y + b, x + c, y + d)]
    name = rest.split()[0]
    if name not in vias or len(rest.split()) != 1:
        raise ValueError(f"unknown via in wiring element: {text.strip()}")
    rects = []
    for via_layer, pads in vias[name].items():
        for x0, y0, x1, y1 in pads:
            rects.append((via_layer, x + round(x0 * scale), y + round(y0 * scale),
                          x + round(x1 * scale), y + round(y1 * scale)))
    return "via", rects


def touch(first, second):
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3]
            and first[2] <= second[4] and second[2] <= first[4])


def elements(wiring):
    """Wiring elements of a net's ROUTED text, one a line as OpenROAD writes them."""
    found = []
    for line in wiring.splitlines():
        line = line.strip().rstrip(";").strip()
        if line.startswith("+ ROUTED "):
            line = line[len("+ ROUTED "):]
        elif line.startswith("NEW "):
            line = line[len("NEW "):]
        elif not line:
            continue
        else:
            raise ValueError(f"unparsed wiring line: {line}")
        found.append(line)
    return found


def is_lower(kind, rects):
    """True for a shape that lies on Metal1 to Metal3 and Via1 to Via2 only."""
    return all(rect[0] in LOWER for rect in rects)


def shut_in(pins, metal2, bloat=ACCESS_BLOAT):
    """Pins whose every Metal1 shape has its centre line covered by the given
    Metal2 rectangles, bloated, from end to end."""
    shut = []
    for name, rects in pins.items():
        covered_all = bool(rects)
        for _, x0, y0, x1, y1 in rects:
            if y1 - y0 >= x1 - x0:
                at, low, high, vertical = (x0 + x1) // 2, y0, y1, True
            else:
                at, low, high, vertical = (y0 + y1) // 2, x0, x1, False
            covers = []
            for _, u0, v0, u1, v1 in metal2:
                if vertical and u0 - bloat < at < u1 + bloat and v0 - bloat < high and low < v1 + bloat:
                    covers.append((max(low, v0 - bloat), min(high, v1 + bloat)))
                elif not vertical and v0 - bloat < at < v1 + bloat and u0 - bloat < high and low < u1 + bloat:
                    covers.append((max(low, u0 - bloat), min(high, u1 + bloat)))
            reach = low
            for start, end in sorted(covers):
                if start > reach:
                    break
                reach = max(reach, end)
            if reach < high:
                covered_all = False
                break
        if covered_all:
            shut.append(name)
    return shut


def shut_in_by_def(path, pins, widths, vias, scale, bloat=ACCESS_BLOAT, tile=5000):
    """Pins that the Metal2 of a DEF's nets, vias' pads included, shuts in.
    The pins are {name: Metal1 rectangles} of cells whose pins have no net
    in that DEF, so that every Metal2 shape counts."""
    tiles = {}
    for name, rects in pins.items():
        for _, x0, y0, x1, y1 in rects:
            for i in range((x0 - bloat) // tile, (x1 + bloat) // tile + 1):
                for j in range((y0 - bloat) // tile, (y1 + bloat) // tile + 1):
                    tiles.setdefault((i, j), set()).add(name)
    near = {name: [] for name in pins}
    inside = False
    with open(path) as source:
        for line in source:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            if "Metal2" not in line and " Via1" not in line:
                continue
            text = line.strip()
            if not text.startswith(("+ ROUTED", "NEW")):
                continue
            _, rects = element_rects(text, widths, vias, scale)
            for rect in rects:
                if rect[0] != "Metal2":
                    continue
                _, x0, y0, x1, y1 = rect
                hit = set()
                for i in range(x0 // tile, x1 // tile + 1):
                    for j in range(y0 // tile, y1 // tile + 1):
                        hit |= tiles.get((i, j), set())
                for name in hit:
                    near[name].append(rect)
        else:
            raise ValueError(f"{path}: no end of the NETS section")
    shut = []
    for name, rects in pins.items():
        shut += shut_in({name: rects}, near[name], bloat)
    return shut


def groups(count, links, skip=()):
    """Connected groups of nodes 0..count-1 over the links, leaving out skip."""
    parent = list(range(count))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in links:
        if first in skip or second in skip:
            continue
        a, b = root(first), root(second)
        if a != b:
            parent[a] = b
    return [root(node) for node in range(count)]


def essential(count, links, terminals, node, skip=()):
    """True if leaving out the node splits the terminals into more groups."""
    others = [terminal for terminal in terminals if terminal != node and terminal not in skip]
    with_node = groups(count, links, skip)
    without = groups(count, links, set(skip) | {node})
    return len({with_node[terminal] for terminal in others}) < len({without[terminal] for terminal in others})


def trim(lines, live_pins, lost_pins, widths, vias, scale):
    """Wiring elements of a net that stay when it loses pins.

    The Metal1 and Via1 access at each lost pin goes, and so does every
    shape on Metal1 to Metal3 that then leads nowhere but a lost pin. Shapes
    above Metal3 stay whether or not they still lead anywhere. Returns the
    indices of the elements taken off, or raises ValueError."""
    shapes = [element_rects(line, widths, vias, scale) for line in lines]
    pins = list(live_pins) + list(lost_pins)
    count = len(lines) + len(pins)
    live = set(range(len(lines), len(lines) + len(live_pins)))
    lost = set(range(len(lines) + len(live_pins), count))
    anchors = {index for index, (kind, rects) in enumerate(shapes) if not is_lower(kind, rects)}
    rects_of = [rects for _, rects in shapes] + pins
    links = []
    for first in range(count):
        for second in range(first + 1, count):
            if any(touch(a, b) for a in rects_of[first] for b in rects_of[second]):
                links.append((first, second))
    neighbours = {node: set() for node in range(count)}
    for first, second in links:
        neighbours[first].add(second)
        neighbours[second].add(first)

    forced = {node for pin in lost for node in neighbours[pin] if node < len(lines)}
    for pin in lost:
        if not neighbours[pin] & set(range(len(lines))):
            raise ValueError(f"no wiring reaches lost pin {pin - len(lines) - len(live_pins)}")
    if forced & anchors:
        raise ValueError("a lost pin's access lies above Metal3")

    # A Via3 pad alone is below Metal3's minimum area, so the Metal3 that a
    # kept via stands on stays with it.
    landings = {node for node in range(len(lines)) if node not in anchors and neighbours[node] & anchors}
    if forced & landings:
        raise ValueError("a lost pin's access holds a via to Metal4")
    fixed = anchors | landings

    before = live | lost | anchors
    after = live | anchors
    removed = set(forced)
    for node in range(len(lines)):
        if node in forced or node in fixed or neighbours[node] & live:
            continue
        if essential(count, links, before, node) and not essential(count, links, after, node, skip=lost | forced):
            removed.add(node)

    # Patches and pads that touch only what goes, go with it.
    grown = True
    while grown:
        grown = False
        for node in range(len(lines)):
            if node in removed or node in fixed or neighbours[node] & live:
                continue
            if all(other in removed or other in lost for other in neighbours[node]):
                removed.add(node)
                grown = True

    # Metal1 to Metal3 left joined to no live pin and no shape above Metal3
    # floats, and goes too.
    joined = groups(count, links, removed | lost)
    held = {joined[node] for node in live | anchors}
    removed |= {node for node in range(len(lines)) if node not in fixed and joined[node] not in held}

    for node in range(len(lines)):
        if node not in removed and neighbours[node] & lost:
            raise ValueError(f"element {lines[node]} still touches a lost pin")
    return sorted(removed)


def def_units(path):
    with open(path) as source:
        for line in source:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
            if line.startswith("COMPONENTS "):
                break
    raise ValueError(f"{path}: no units")


def wiring_text(lines):
    """A net's ROUTED text from its elements, as OpenROAD writes it."""
    return "+ ROUTED " + "\n      NEW ".join(lines) + " ;"
