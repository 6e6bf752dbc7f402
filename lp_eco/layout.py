"""Cell places from a DEF file."""

import re

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)


def read_places(path):
    """Each placed cell's master, lower left corner in microns and orientation."""
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise SystemExit(f"layout: no units in {path}")
    scale = float(units.group(1))
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"layout: no components in {path}")
    places = {}
    for statement in text[start:end].split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise SystemExit(f"layout: unplaced or unparsed component in {path}: {statement[:100]}")
        name, master, x, y, orient = match.groups()
        places[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
    return places
