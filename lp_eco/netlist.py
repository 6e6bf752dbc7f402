"""Flat gate-level netlists and Liberty pin data for the metal-only stepping."""

import re

STATEMENT_CELL = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)$", re.S)


def bare(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def statements(path):
    """The netlist's statements, comments and attributes left out."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    # Escaped names end at whitespace and may hold ';', so split by hand.
    parts = []
    start = 0
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\":
            while index < length and not text[index].isspace():
                index += 1
            continue
        if char == ";":
            parts.append(text[start:index].strip())
            start = index + 1
        index += 1
    tail = text[start:].strip()
    if tail:
        parts.append(tail)
    return parts


class Netlist:
    def __init__(self, path=None, cells=None, ports=None):
        self.path = path
        self.cells = dict(cells or {})
        self.ports = dict(ports or {})
        self.assigns = []
        if path is None:
            return
        for statement in statements(path):
            if not statement:
                continue
            if statement.startswith("module"):
                continue
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
            if statement.startswith("wire"):
                continue
            match = PORT.match(statement)
            if match:
                direction, high, low, name = match.groups()
                name = bare(name)
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                self.assigns.append((bare(left), bare(right)))
                continue
            match = STATEMENT_CELL.match(statement)
            if not match:
                raise SystemExit(f"netlist: unparsed statement in {path}: {statement[:120]}")
            master, name, body = match.groups()
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net.strip():
                    pins[pin] = bare(net)
            self.cells[bare(name)] = (master, pins)

    def index(self, outputs):
        """Driver and loads of every net, from the Liberty output pins."""
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            if master not in outputs:
                raise SystemExit(f"netlist: no Liberty view of {master} ({name})")
            for pin, net in pins.items():
                if pin in outputs[master]:
                    if net in self.driver:
                        raise SystemExit(f"netlist: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        return self


def liberty_pins(paths):
    """Each cell's pins with direction and function, from Liberty files."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    cells[cell].setdefault(pin, {})
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    cells[cell][pin]["direction"] = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    cells[cell][pin]["function"] = match.group(1)
    return cells


def outputs_of(pins):
    return {cell: {pin for pin, data in cell_pins.items() if data.get("direction") == "output"}
            for cell, cell_pins in pins.items()}
