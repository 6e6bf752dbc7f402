"""Random simulation of combinational cones, many patterns at once.

Every register output, port, macro or clock gate output and undriven net
takes a value drawn from its name, so that two netlists with the same
register names see the same values there.
"""

import hashlib
import re

SEQUENTIAL = re.compile(r"sg13g2_(s?df|s?lgcp|dlh|dll)|RM_")


def compile_function(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "mask", re.sub(r"\b0\b", "zero", text))
    return compile(text, text, "eval")


def functions_of(pins):
    functions = {}
    for cell, cell_pins in pins.items():
        if SEQUENTIAL.match(cell):
            continue
        for pin, data in cell_pins.items():
            if data.get("direction") == "output" and "function" in data:
                functions[(cell, pin)] = compile_function(data["function"])
    return functions


class Simulation:
    def __init__(self, netlist, functions, width=256, seed="lp_eco", fixed=None, rare=()):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.values = {}
        self.fixed = dict(fixed or {})
        # Registers whose names start with one of these prefixes are 1 in
        # one pattern of eight, so that wide decodes are seen both ways.
        self.rare = tuple(rare)

    def drawn(self, key):
        digest = b""
        part = 0
        while len(digest) * 8 < self.width:
            digest += hashlib.sha256(f"{self.seed}/{key}/{part}".encode()).digest()
            part += 1
        return int.from_bytes(digest[:self.width // 8], "big")

    def source(self, net):
        if net in self.fixed:
            return self.fixed[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.mask
        if self.netlist.ports.get(net) == "input" or net not in self.netlist.driver:
            return self.drawn(f"net {net}")
        name, pin = self.netlist.driver[net]
        master = self.netlist.cells[name][0]
        if SEQUENTIAL.match(master):
            key = f"register {register_key(name)}/{pin}"
            if register_key(name).startswith(self.rare) and self.rare:
                return self.drawn(key) & self.drawn(key + "/1") & self.drawn(key + "/2")
            return self.drawn(key)
        if master.startswith("sg13g2_tielo"):
            return 0
        if master.startswith("sg13g2_tiehi"):
            return self.mask
        if (master, pin) not in self.functions:
            raise SystemExit(f"simulate: no function for {master}/{pin} ({name})")
        return None

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            value = self.source(top)
            if value is not None:
                self.values[top] = value
                stack.pop()
                continue
            name, pin = self.netlist.driver[top]
            master, pins = self.netlist.cells[name]
            inputs = {other: wire for other, wire in pins.items() if other != pin}
            missing = [wire for wire in inputs.values() if wire not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {other: self.values[wire] for other, wire in inputs.items()}
            scope["mask"] = self.mask
            scope["zero"] = 0
            self.values[top] = eval(self.functions[(master, pin)], {}, scope) & self.mask
            stack.pop()
        return self.values[net]


def register_key(name):
    """A register's name without the synthesis suffix, as both netlists share it."""
    return re.sub(r"\$_\w+$", "", name)
