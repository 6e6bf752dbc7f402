#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write a testbench that shifts through them."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdf")
TIE = re.compile(r"sg13g2_tie")
SPARE = re.compile(r"spare_")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
PLAIN_STORAGE = re.compile(r"sg13g2_(df|dl[hl])")

TOKEN = re.compile(r"""
    //[^\n]*
  | /\*.*?\*/
  | \\\S+
  | [A-Za-z_][\w$]*
  | \d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+
  | \d+
  | \S
""", re.S | re.X)


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


def output_pins(paths):
    """Output pins by cell, from the kit's Verilog models."""
    outputs = {}
    for path in paths:
        with open(path) as model:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", model.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = set()
            for declaration in re.finditer(r"\boutput\b(?:\s*\[[^\]]*\])?([^;]*);", match.group(2)):
                pins.update(name.strip() for name in declaration.group(1).split(",") if name.strip())
            outputs[match.group(1)] = pins
    return outputs


class Netlist:
    def __init__(self, path, top):
        self.top = top
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.drivers = {}
        with open(path) as source:
            self._parse(list(tokens(source.read())))

    # Expressions
    # A connection is a net, a bit of one, a constant or a concatenation,
    # and a concatenation stands for its parts in order.
    def _expression(self, stream, position):
        token = stream[position]
        if token == "{":
            parts = []
            position += 1
            while stream[position] != "}":
                part, position = self._expression(stream, position)
                parts.extend(part)
                if stream[position] == ",":
                    position += 1
            return parts, position + 1
        if position + 1 < len(stream) and stream[position + 1] == "[":
            end = stream.index("]", position)
            return [token + "".join(stream[position + 1:end + 1])], end + 1
        return [token], position + 1

    def _ports(self, stream, position, direction):
        width = None
        if stream[position] == "[":
            end = stream.index("]", position)
            msb, lsb = int(stream[position + 1]), int(stream[position + 3])
            width = range(min(msb, lsb), max(msb, lsb) + 1)
            position = end + 1
        names = []
        while stream[position] != ";":
            if stream[position] != ",":
                names.append(stream[position])
            position += 1
        target = self.inputs if direction == "input" else self.outputs
        for name in names:
            if width is None:
                target.add(name)
            else:
                target.update(f"{name}[{bit}]" for bit in width)
        return position + 1

    def _parse(self, stream):
        position = 0
        in_top = False
        while position < len(stream):
            token = stream[position]
            if token == "module":
                in_top = stream[position + 1] == self.top
                position = stream.index(";", position) + 1
                continue
            if token == "endmodule":
                in_top = False
                position += 1
                continue
            if not in_top or token in ("wire", "inout", "supply0", "supply1"):
                position = stream.index(";", position) + 1
                continue
            if token in ("input", "output"):
                position = self._ports(stream, position + 1, token)
                continue
            if token == "assign":
                target, position = self._expression(stream, position + 1)
                source, position = self._expression(stream, position + 1)
                for bit, net in zip(target, source):
                    self.drivers[bit] = ("assign", net)
                position += 1
                continue

            cell = token
            position += 1
            if stream[position] == "#":
                depth = 0
                while True:
                    position += 1
                    depth += {"(": 1, ")": -1}.get(stream[position], 0)
                    if depth == 0:
                        break
                position += 1
            name = stream[position]
            position += 2
            pins = {}
            while stream[position] != ")":
                if stream[position] == ",":
                    position += 1
                    continue
                pin = stream[position + 1]
                position += 3
                if stream[position] == ")":
                    pins[pin] = []
                else:
                    pins[pin], position = self._expression(stream, position)
                position += 1
            self.instances[name] = (cell, pins)
            position += 2

    def connect(self, outputs):
        for name in self.inputs:
            self.drivers[name] = ("port", name)
        for name, (cell, pins) in self.instances.items():
            if cell not in outputs:
                raise SystemExit(f"FAIL  no model of cell {cell} (instance {name})")
            for pin, nets in pins.items():
                if pin in outputs[cell]:
                    for net in nets:
                        self.drivers[net] = ("pin", name, pin)


class TraceError(Exception):
    pass


def driver_of(netlist, net):
    if re.fullmatch(r"\d*'.*", net):
        raise TraceError(f"tied to the constant {net}")
    if net not in netlist.drivers:
        raise TraceError(f"net {net} has no driver")
    return netlist.drivers[net]


def trace_back(netlist, net, through_gates=False):
    """Follow buffers and inverters back from a net to the pin or port that drives it."""
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            raise TraceError(f"loop through net {net}")
        seen.add(net)
        source = driver_of(netlist, net)
        if source[0] == "assign":
            net = source[1]
            continue
        if source[0] == "port":
            return source, inversions
        instance = source[1]
        cell, pins = netlist.instances[instance]
        if BUFFER.match(cell):
            net = pins["A"][0]
        elif INVERTER.match(cell):
            net = pins["A"][0]
            inversions += 1
        elif through_gates and CLOCK_GATE.match(cell):
            net = pins["CLK"][0]
        else:
            return source, inversions


def trace_chain(netlist, chain):
    """Registers of one chain from scan_in to scan_out, and its inversion."""
    registers = []
    seen = set()
    inversions = 0
    net = f"scan_out[{chain}]"
    place = net
    while True:
        try:
            source, count = trace_back(netlist, net)
        except TraceError as error:
            raise TraceError(f"{error}, at {place}") from None
        inversions += count
        if source[0] == "port":
            if source[1] != f"scan_in[{chain}]":
                raise TraceError(f"reaches port {source[1]} from {place}")
            break
        _, instance, pin = source
        cell, pins = netlist.instances[instance]
        if not SCAN_FLOP.match(cell) or pin != "Q":
            raise TraceError(f"{cell} {instance} pin {pin} drives {place}")
        if SPARE.match(instance):
            raise TraceError(f"spare register {instance} is on the chain")
        if instance in seen:
            raise TraceError(f"register {instance} comes twice")
        seen.add(instance)
        registers.append(instance)
        net = pins["SCD"][0] if pins.get("SCD") else "unconnected"
        place = f"pin SCD of {instance}, register {len(registers)} counted from scan_out"
    registers.reverse()
    return registers, inversions % 2 == 1


def spare_fault(netlist, instance):
    """Why a register named as a spare is not one, or None."""
    pins = netlist.instances[instance][1]
    try:
        source, _ = trace_back(netlist, pins["CLK"][0] if pins.get("CLK") else "unconnected", through_gates=True)
    except TraceError as error:
        return f"its clock is {error}"
    if source[0] == "port" or not TIE.match(netlist.instances[source[1]][0]):
        return f"its clock comes from {clock_of(netlist, instance)}, not from a tie cell"
    loads = [name for name in pins if name in ("Q", "Q_N") and pins[name]]
    if loads:
        return f"its output {loads[0]} is connected"
    return None


def clock_of(netlist, instance):
    net = netlist.instances[instance][1]["CLK"][0]
    source, _ = trace_back(netlist, net, through_gates=True)
    if source[0] == "port":
        return source[1]
    return f"{source[1]}/{source[2]}"


TESTBENCH = """\
`timescale 1ns / 1ps

// Scan shift through the {chains} chains traced from {netlist}
module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int PATTERN = {pattern};
  localparam int CYCLES = {cycles};
  localparam real PERIOD_NS = 40.0;

  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};
  localparam bit TRACED [CHAINS] = '{{{traced}}};
  localparam string CLOCK [CHAINS] = '{{{clocks}}};

  logic clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES + 1];
  int wrong [CHAINS];

  pot_trigger dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .axi_clk       (clk),
    .axi_rst_n     (1'b1),
{idle}
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks run in phase at the shift rate
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  // Shift and compare
  // The bit sent before rising edge e leaves a chain of length L after edge
  // e + L - 1. Outputs are sampled and inputs changed at the falling edge.
  initial begin
    int failed;

    failed = 0;
    foreach (sent[cycle])
      sent[cycle] = CHAINS'($urandom);
    foreach (wrong[chain])
      wrong[chain] = 0;
    scan_in = sent[0];

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;

        index = cycle - LENGTH[chain] + 1;
        if (!TRACED[chain] || index < 0 || index >= PATTERN)
          continue;
        expected = sent[index][chain] ^ INVERTED[chain];
        if (scan_out[chain] !== expected) begin
          if (wrong[chain] == 0)
            $error("chain %0d: bit %0d came out as %b after %0d shifts, expected %b",
                   chain, index, scan_out[chain], cycle + 1, expected);
          wrong[chain]++;
        end
      end
      scan_in = sent[cycle + 1];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!TRACED[chain]) begin
        $display("FAIL  chain %2d  not traced, not shifted", chain);
        failed++;
      end else if (wrong[chain] != 0) begin
        $display("FAIL  chain %2d  %5d registers on %s, %0d of %0d bits wrong", chain, LENGTH[chain],
                 CLOCK[chain], wrong[chain], PATTERN);
        failed++;
      end else begin
        $display("ok    chain %2d  %5d registers on %s, %0d bits", chain, LENGTH[chain], CLOCK[chain],
                 PATTERN);
      end
    end
    if (failed == 0)
      $display("PASS  %0d chains shift %0d bits each", CHAINS, PATTERN);
    else
      $error("%0d of %0d chains failed", failed, CHAINS);
    $finish;
  end

endmodule
"""


def idle_connections(netlist):
    """Tie every functional input low and leave every functional output open."""
    ports = {}
    for name in sorted(netlist.inputs | netlist.outputs):
        base = name.split("[")[0]
        ports.setdefault(base, []).append(name)
    lines = []
    for base, bits in ports.items():
        if base in ("clk", "rst_n", "axi_clk", "axi_rst_n", "scan_en", "test_mode", "scan_in", "scan_out"):
            continue
        if bits[0] in netlist.inputs:
            lines.append(f"    .{base:<14}({len(bits)}'d0),")
        else:
            lines.append(f"    .{base:<14}(),")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="the cells' Verilog models")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--top", default="pot_trigger")
    parser.add_argument("--chains", type=int, default=16)
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, arguments.top)
    except (ValueError, IndexError, KeyError):
        raise SystemExit(f"FAIL  {arguments.netlist} is not a netlist that this script can read") from None
    if not netlist.instances:
        raise SystemExit(f"FAIL  no module {arguments.top} in {arguments.netlist}")
    netlist.connect(output_pins(arguments.models))

    lengths = []
    inverted = []
    traced = []
    clock_names = []
    chained = set()
    failed = 0
    for chain in range(arguments.chains):
        try:
            registers, inverts = trace_chain(netlist, chain)
            if not registers:
                raise TraceError("holds no register")
            clocks = sorted({clock_of(netlist, register) for register in registers})
            if len(clocks) != 1:
                raise TraceError(f"mixes the clocks {', '.join(clocks)}")
        except TraceError as error:
            print(f"FAIL  chain {chain:2d}  {error}")
            lengths.append(1)
            inverted.append(0)
            traced.append(0)
            clock_names.append("none")
            failed += 1
            continue
        chained.update(registers)
        lengths.append(len(registers))
        inverted.append(int(inverts))
        traced.append(1)
        clock_names.append(clocks[0])
        print(f"ok    chain {chain:2d}  {len(registers):5d} registers on {clocks[0]}"
              f"{', inverted' if inverts else ''}")

    # Spare registers
    # A spare has its clock tied low and its outputs open, so it stays off
    # the chains. A register named as a spare that is clocked or read is a
    # design register, and fails.
    registers = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    spares = [name for name in registers if SPARE.match(name)]
    wrong = [(name, spare_fault(netlist, name)) for name in spares]
    wrong = [(name, reason) for name, reason in wrong if reason]
    for name, reason in wrong[:5]:
        print(f"FAIL  {name} is named as a spare, but {reason}")
    if wrong:
        print(f"FAIL  {len(wrong)} of {len(spares)} registers named spare_* are not spares")
        failed += 1
    elif spares:
        print(f"      {len(spares)} spare registers (spare_*) left out: clock tied low, outputs open, on no chain")
    registers = [name for name in registers if not SPARE.match(name)]
    unchained = [name for name in registers if name not in chained]
    if unchained and failed == 0:
        print(f"FAIL  {len(unchained)} of {len(registers)} scan registers on no chain, first {unchained[0]}")
        failed += 1
    else:
        print(f"      {len(chained)} of {len(registers)} scan registers on the traced chains")
    plain = [name for name, (cell, _) in netlist.instances.items() if PLAIN_STORAGE.match(cell)]
    if plain:
        print(f"FAIL  {len(plain)} flops or latches without scan, first {plain[0]}")
        failed += 1

    # Pattern
    # Twice the longest chain, so that the last half of the bits were
    # shifted in through registers that held earlier bits of the pattern.
    pattern = 2 * max(lengths)
    with open(arguments.testbench, "w") as testbench:
        testbench.write(TESTBENCH.format(
            chains=arguments.chains,
            netlist=arguments.netlist,
            pattern=pattern,
            cycles=pattern + max(lengths),
            lengths=", ".join(str(length) for length in lengths),
            inverted=", ".join(str(bit) for bit in inverted),
            traced=", ".join(str(bit) for bit in traced),
            clocks=", ".join(f'"{name}"' for name in clock_names),
            idle=idle_connections(netlist)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
