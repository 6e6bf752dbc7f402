#!/usr/bin/env python3
"""Write a probe that counts the enables of every clock gate in the workload run."""

import argparse
import json
import os
import re
import sys

GATE_MODULE = "clock_gate"
BENCH_MODULE = "pot_trigger_tb"
PROBE_MODULE = "gate_activity"

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d[\d_]*(?:\.\d+)?|'[01xXzZ])
  | (?P<name>[A-Za-z_][\w$]*|\$[A-Za-z_]\w*|\\\S+)
  | (?P<symbol>::|\*\*|<<<|>>>|<<|>>|<=|>=|==|!=|&&|\|\||\+\+|--|\+=|-=|\.\*|[^\s\w])
""", re.VERBOSE)

SKIPPED_BLOCKS = {"function": "endfunction", "task": "endtask", "class": "endclass",
                  "covergroup": "endgroup", "property": "endproperty", "sequence": "endsequence",
                  "clocking": "endclocking", "specify": "endspecify"}
PROCESSES = {"always", "always_ff", "always_comb", "always_latch", "initial", "final"}
DECLARATIONS = {"logic", "wire", "reg", "bit", "byte", "int", "integer", "shortint", "longint", "genvar",
                "typedef", "assign", "input", "output", "inout", "var", "tri", "real", "string",
                "import", "export", "default", "defparam", "signed", "unsigned", "enum", "struct",
                "supply0", "supply1", "wand", "wor", "event", "time"}
ASSERTIONS = {"assert", "assume", "cover", "restrict"}


class Failure(Exception):
    pass


# Text
def tokens_of(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*(?!\))[^\n]*?\*\)", " ", text)
    result = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Failure(f"{path}: cannot read the text at {text[position:position + 30]!r}")
        position = match.end()
        if match.lastgroup == "space":
            continue
        if text.startswith("`", match.start()):
            raise Failure(f"{path}: compiler directives are not read ({text[match.start():match.start() + 30]!r})")
        result.append(match.group(0))
    return result


def close(tokens, start, opening, closing):
    """Index after the bracket that closes the one at start."""
    depth = 0
    for index in range(start, len(tokens)):
        if tokens[index] == opening:
            depth += 1
        elif tokens[index] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
    raise Failure(f"unbalanced {opening}")


def to_semicolon(tokens, start):
    depth = 0
    for index in range(start, len(tokens)):
        token = tokens[index]
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        elif token == ";" and depth == 0:
            return index + 1
    raise Failure("missing ;")


def to_keyword(tokens, start, opening, closing):
    openings = {"case", "casez", "casex"} if opening in ("case", "casez", "casex") else {opening}
    depth = 0
    for index in range(start, len(tokens)):
        if tokens[index] in openings:
            depth += 1
        elif tokens[index] == closing:
            depth -= 1
            if depth == 0:
                index += 1
                if index + 1 < len(tokens) and tokens[index] == ":":
                    index += 2
                return index
    raise Failure(f"{opening} without {closing}")


def skip_statement(tokens, index):
    """Index after one procedural statement."""
    token = tokens[index]
    if token == "begin":
        return to_keyword(tokens, index, "begin", "end")
    if token == "fork":
        return to_keyword(tokens, index, "fork", "join")
    if token in ("unique", "unique0", "priority"):
        return skip_statement(tokens, index + 1)
    if token == "if":
        index = skip_statement(tokens, close(tokens, index + 1, "(", ")"))
        if index < len(tokens) and tokens[index] == "else":
            index = skip_statement(tokens, index + 1)
        return index
    if token in ("case", "casez", "casex"):
        return to_keyword(tokens, index, token, "endcase")
    if token in ("for", "while", "repeat", "foreach"):
        return skip_statement(tokens, close(tokens, index + 1, "(", ")"))
    if token == "forever":
        return skip_statement(tokens, index + 1)
    if token == "@":
        index += 1
        index = index + 1 if tokens[index] == "*" else close(tokens, index, "(", ")")
        return skip_statement(tokens, index)
    if token == "#":
        index += 1
        index = close(tokens, index, "(", ")") if tokens[index] == "(" else index + 1
        return skip_statement(tokens, index)
    return to_semicolon(tokens, index)


# Constant expressions
class Expression:
    """Evaluates an integer constant expression over a scope."""

    BINARY = [["||"], ["&&"], ["|"], ["^"], ["&"], ["==", "!="], ["<", "<=", ">", ">="],
              ["<<", ">>", "<<<", ">>>"], ["+", "-"], ["*", "/", "%"], ["**"]]

    def __init__(self, tokens, lookup):
        self.tokens = tokens
        self.position = 0
        self.lookup = lookup

    def value(self):
        result = self.ternary()
        if self.position != len(self.tokens):
            raise Failure(f"cannot evaluate {' '.join(self.tokens)}")
        return result

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise Failure(f"cannot evaluate {' '.join(self.tokens)}")
        self.position += 1
        return token

    def ternary(self):
        condition = self.binary(0)
        if self.peek() == "?":
            self.take()
            first = self.ternary()
            self.take(":")
            second = self.ternary()
            return first if condition else second
        return condition

    def binary(self, level):
        if level == len(self.BINARY):
            return self.unary()
        left = self.binary(level + 1)
        while self.peek() in self.BINARY[level]:
            operator = self.take()
            right = self.binary(level + 1)
            left = {
                "||": lambda: int(bool(left) or bool(right)), "&&": lambda: int(bool(left) and bool(right)),
                "|": lambda: left | right, "^": lambda: left ^ right, "&": lambda: left & right,
                "==": lambda: int(left == right), "!=": lambda: int(left != right),
                "<": lambda: int(left < right), "<=": lambda: int(left <= right),
                ">": lambda: int(left > right), ">=": lambda: int(left >= right),
                "<<": lambda: left << right, ">>": lambda: left >> right,
                "<<<": lambda: left << right, ">>>": lambda: left >> right,
                "+": lambda: left + right, "-": lambda: left - right, "*": lambda: left * right,
                "/": lambda: int(left / right), "%": lambda: left % right, "**": lambda: left ** right,
            }[operator]()
        return left

    def unary(self):
        token = self.peek()
        if token in ("-", "+", "!", "~"):
            self.take()
            operand = self.unary()
            return {"-": -operand, "+": operand, "!": int(not operand), "~": ~operand}[token]
        return self.primary()

    def primary(self):
        token = self.take()
        if token == "(":
            result = self.ternary()
            self.take(")")
            return result
        if token == "$clog2":
            self.take("(")
            argument = self.ternary()
            self.take(")")
            return max(0, (argument - 1).bit_length())
        if re.fullmatch(r"\d[\d_]*", token):
            number = int(token.replace("_", ""))
            if self.peek() == "'" and self.position + 1 < len(self.tokens) and self.tokens[self.position + 1] == "(":
                self.take()
                return self.primary()
            return number
        if "'" in token:
            match = re.fullmatch(r"\d*'[sS]?([bBoOdDhH])\s*([0-9a-fA-F_]+)", token)
            if not match:
                raise Failure(f"cannot evaluate the literal {token}")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(1).lower()]
            return int(match.group(2).replace("_", ""), base)
        if re.fullmatch(r"[A-Za-z_]\w*", token):
            if self.peek() == "::":
                self.take()
                token = self.take()
            if self.peek() == "'" and self.position + 1 < len(self.tokens) and self.tokens[self.position + 1] == "(":
                self.take()
                return self.primary()
            return self.lookup(token)
        raise Failure(f"cannot evaluate {' '.join(self.tokens)}")


class Scope:
    def __init__(self, parent=None):
        self.parent = parent
        self.names = {}

    def define(self, name, tokens, scope=None):
        self.names[name] = (tokens, scope or self)

    def set(self, name, value):
        self.names[name] = value

    def lookup(self, name):
        scope = self
        while scope is not None:
            if name in scope.names:
                entry = scope.names[name]
                if isinstance(entry, tuple):
                    tokens, home = entry
                    scope.names[name] = None
                    value = evaluate(tokens, home)
                    scope.names[name] = value
                    return value
                if entry is None:
                    raise Failure(f"{name} is defined through itself")
                return entry
            scope = scope.parent
        raise Failure(f"{name} is not a known constant")


def evaluate(tokens, scope):
    return Expression(tokens, scope.lookup).value()


# Design units
def parameter_list(tokens):
    """Names and default expressions of a parameter port list or declaration."""
    items = []
    depth = 0
    current = []
    for token in tokens + [","]:
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        if token == "," and depth == 0:
            if "=" in current:
                equals = current.index("=")
                items.append((current[equals - 1], current[equals + 1:]))
            current = []
        else:
            current.append(token)
    return items


def read_units(paths):
    packages = Scope()
    modules = {}
    for path in paths:
        tokens = tokens_of(path)
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "package":
                end = tokens.index("endpackage", index)
                body = tokens[index + 3:end]
                position = 0
                while position < len(body):
                    if body[position] in ("parameter", "localparam"):
                        stop = to_semicolon(body, position)
                        for name, expression in parameter_list(body[position + 1:stop - 1]):
                            packages.define(name, expression)
                        position = stop
                    elif body[position] in SKIPPED_BLOCKS:
                        position = body.index(SKIPPED_BLOCKS[body[position]], position) + 1
                    else:
                        position = to_semicolon(body, position)
                index = end + 1
            elif token in ("module", "interface", "program"):
                name = tokens[index + 1]
                end = tokens.index("end" + token, index)
                position = index + 2
                parameters = []
                while tokens[position] == "import":
                    position = to_semicolon(tokens, position)
                if tokens[position] == "#":
                    stop = close(tokens, position + 1, "(", ")")
                    parameters = parameter_list(tokens[position + 2:stop - 1])
                    position = stop
                if tokens[position] == "(":
                    position = close(tokens, position, "(", ")")
                if tokens[position] != ";":
                    raise Failure(f"{path}: the header of {name} does not end with ;")
                modules[name] = {"parameters": parameters, "body": tokens[position + 1:end], "path": path}
                index = end + 1
            elif token in ("`", "timeunit", "timeprecision", "import"):
                index = to_semicolon(tokens, index)
            else:
                raise Failure(f"{path}: unexpected {token} outside a module or package")
    return packages, modules


def elaborate(modules, name, scope, path, gates, depth=0):
    if depth > 32:
        raise Failure(f"hierarchy too deep at {path}")
    body = modules[name]["body"]
    walk(modules, body, 0, len(body), scope, path, gates, depth, modules[name]["path"])


def walk(modules, tokens, start, stop, scope, path, gates, depth, source):
    index = start
    while index < stop:
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < stop else None
        if token in ("generate", "endgenerate", ";"):
            index += 1
        elif token in ("parameter", "localparam"):
            end = to_semicolon(tokens, index)
            for parameter, expression in parameter_list(tokens[index + 1:end - 1]):
                scope.define(parameter, expression)
            index = end
        elif token in SKIPPED_BLOCKS:
            index = tokens.index(SKIPPED_BLOCKS[token], index) + 1
        elif token in PROCESSES:
            index = skip_statement(tokens, index + 1)
        elif token in DECLARATIONS or token in ASSERTIONS:
            index = to_semicolon(tokens, index)
        elif following == ":" and token not in ("begin", "end"):
            index = to_semicolon(tokens, index)
        elif token == "for":
            index = generate_loop(modules, tokens, index, scope, path, gates, depth, source)
        elif token == "if":
            index = generate_if(modules, tokens, index, scope, path, gates, depth, source)
        elif token == "case":
            raise Failure(f"{source}: generate case is not read (in {path or 'the top'})")
        elif token == "begin":
            end = to_keyword(tokens, index, "begin", "end")
            label = tokens[index + 2] if index + 2 < end and tokens[index + 1] == ":" else None
            if label is None:
                raise Failure(f"{source}: unnamed generate block in {path or 'the top'}")
            walk(modules, tokens, index + 3, end, Scope(scope), f"{path}{label}.", gates, depth, source)
            index = end
        elif re.fullmatch(r"[A-Za-z_]\w*", token) and following is not None:
            index = instance(modules, tokens, index, scope, path, gates, depth, source)
        else:
            raise Failure(f"{source}: unexpected {token} in {path or 'the top'}")


def block(tokens, index):
    """Body range, label and end of a generate block starting at index."""
    if tokens[index] != "begin":
        raise Failure(f"a generate item without begin ... end near {' '.join(tokens[index:index + 6])}")
    end = to_keyword(tokens, index, "begin", "end")
    label = tokens[index + 2] if tokens[index + 1] == ":" else None
    body_start = index + 3 if label else index + 1
    body_end = end - 1
    if tokens[body_end] != "end":
        body_end -= 2
    return body_start, body_end, label, end


def generate_loop(modules, tokens, index, scope, path, gates, depth, source):
    header_end = close(tokens, index + 1, "(", ")")
    header = tokens[index + 2:header_end - 1]
    if header and header[0] == "genvar":
        header = header[1:]
    parts = [[]]
    for token in header:
        if token == ";":
            parts.append([])
        else:
            parts[-1].append(token)
    if len(parts) != 3 or len(parts[0]) < 3 or parts[0][1] != "=":
        raise Failure(f"{source}: unread generate loop header {' '.join(header)}")
    variable = parts[0][0]
    value = evaluate(parts[0][2:], scope)
    step = parts[2]
    body_start, body_end, label, end = block(tokens, header_end)
    if label is None:
        raise Failure(f"{source}: unnamed generate loop in {path or 'the top'}")
    for _ in range(100000):
        inner = Scope(scope)
        inner.set(variable, value)
        if not evaluate(parts[1], inner):
            return end
        walk(modules, tokens, body_start, body_end, inner, f"{path}{label}[{value}].", gates, depth, source)
        if step == [variable, "++"] or step == ["++", variable]:
            value += 1
        elif step == [variable, "--"] or step == ["--", variable]:
            value -= 1
        elif len(step) > 2 and step[0] == variable and step[1] in ("+=", "-="):
            amount = evaluate(step[2:], inner)
            value += amount if step[1] == "+=" else -amount
        elif len(step) > 2 and step[0] == variable and step[1] == "=":
            value = evaluate(step[2:], inner)
        else:
            raise Failure(f"{source}: unread loop step {' '.join(step)}")
    raise Failure(f"{source}: generate loop {label} does not end")


def generate_if(modules, tokens, index, scope, path, gates, depth, source):
    taken = False
    while True:
        condition_end = close(tokens, index + 1, "(", ")")
        condition = evaluate(tokens[index + 2:condition_end - 1], scope)
        body_start, body_end, label, end = block(tokens, condition_end)
        if condition and not taken:
            taken = True
            if label is None:
                raise Failure(f"{source}: unnamed generate if in {path or 'the top'}")
            walk(modules, tokens, body_start, body_end, Scope(scope), f"{path}{label}.", gates, depth, source)
        if end < len(tokens) and tokens[end] == "else":
            if tokens[end + 1] == "if":
                index = end + 1
                continue
            body_start, body_end, label, end = block(tokens, end + 1)
            if not taken:
                if label is None:
                    raise Failure(f"{source}: unnamed generate else in {path or 'the top'}")
                walk(modules, tokens, body_start, body_end, Scope(scope), f"{path}{label}.", gates, depth, source)
        return end


def instance(modules, tokens, index, scope, path, gates, depth, source):
    module = tokens[index]
    position = index + 1
    overrides = []
    if tokens[position] == "#":
        stop = close(tokens, position + 1, "(", ")")
        overrides = tokens[position + 2:stop - 1]
        position = stop
    end = to_semicolon(tokens, index)
    if not re.fullmatch(r"[A-Za-z_]\w*", tokens[position]) or tokens[position + 1] not in ("(", "["):
        return end
    while position < end - 1:
        name = tokens[position]
        position += 1
        indices = [None]
        if tokens[position] == "[":
            stop = close(tokens, position, "[", "]")
            bounds = tokens[position + 1:stop - 1]
            if ":" in bounds:
                colon = bounds.index(":")
                first, last = evaluate(bounds[:colon], scope), evaluate(bounds[colon + 1:], scope)
                indices = list(range(min(first, last), max(first, last) + 1))
            else:
                indices = list(range(evaluate(bounds, scope)))
            position = stop
        if tokens[position] != "(":
            if module == GATE_MODULE or module in modules:
                raise Failure(f"{source}: unread instance {module} {name} in {path or 'the top'}")
            return end
        position = close(tokens, position, "(", ")")
        for number in indices:
            full = f"{path}{name}" + ("" if number is None else f"[{number}]")
            if module == GATE_MODULE:
                gates.append(full)
            elif module in modules:
                elaborate(modules, module, bind(modules, module, overrides, scope), full + ".", gates, depth + 1)
        if tokens[position] == ",":
            position += 1
    return end


def bind(modules, module, overrides, scope):
    inner = Scope(scope_root(scope))
    declared = modules[module]["parameters"]
    for name, expression in declared:
        inner.define(name, expression)
    if not overrides:
        return inner
    items = []
    depth = 0
    current = []
    for token in overrides + [","]:
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        if token == "," and depth == 0:
            items.append(current)
            current = []
        else:
            current.append(token)
    for position, item in enumerate(items):
        if item and item[0] == ".":
            name = item[1]
            value = evaluate(item[3:-1], scope)
        else:
            if position >= len(declared):
                raise Failure(f"{module} has no parameter {position}")
            name = declared[position][0]
            value = evaluate(item, scope)
        inner.set(name, value)
    return inner


def scope_root(scope):
    while scope.parent is not None:
        scope = scope.parent
    return scope


# Probe
def probe(design_path, gates):
    lines = [f"// Generated by checks/gate_activity.py from {design_path}; not to be edited",
             f"module {PROBE_MODULE};",
             "",
             f"  {BENCH_MODULE} bench ();",
             "",
             f"  localparam int GATES = {len(gates)};",
             "",
             "  // The gate's latch takes the enable that is present at the rising edge,",
             "  // which is its value before that time step, so the enable is read as",
             "  // $sampled and not raced against the bench's own changes at the edge.",
             "  logic [GATES-1:0] gate_clk;",
             "  logic [GATES-1:0] enable;",
             "  logic [GATES-1:0] gated_clk;",
             "  longint cycles [GATES];",
             "  longint enabled [GATES];",
             "  longint passed [GATES];",
             "  logic released;",
             "",
             "  assign released = bench.rst_n === 1'b1 && bench.axi_rst_n === 1'b1;",
             ""]
    for index, gate in enumerate(gates):
        reference = f"bench.dut.{gate}"
        lines += [f"  assign gate_clk[{index}] = {reference}.clk;",
                  f"  assign enable[{index}] = {reference}.enable;",
                  f"  assign gated_clk[{index}] = {reference}.gated_clk;"]
    lines += ["",
              "  initial",
              "    for (int gate = 0; gate < GATES; gate++) begin",
              "      cycles[gate] = 0;",
              "      enabled[gate] = 0;",
              "      passed[gate] = 0;",
              "    end",
              "",
              "  for (genvar gate = 0; gate < GATES; gate++) begin : g_count",
              "    always @(posedge gate_clk[gate])",
              "      if (released) begin",
              "        cycles[gate] = cycles[gate] + 1;",
              "        if ($sampled(enable[gate]) === 1'b1)",
              "          enabled[gate] = enabled[gate] + 1;",
              "      end",
              "",
              "    always @(posedge gated_clk[gate])",
              "      if (released)",
              "        passed[gate] = passed[gate] + 1;",
              "  end",
              "",
              "  final begin",
              "    int failed;",
              "    failed = 0;"]
    for index, gate in enumerate(gates):
        lines.append(f"    report({index}, \"{gate}\", failed);")
    lines += ["    if (bench.errors != 0) begin",
              "      $display(\"FAIL  the bench counted %0d errors\", bench.errors);",
              "      failed++;",
              "    end",
              "    if (failed == 0)",
              "      $display(\"PASS  %0d clock gates counted over %0d cycles\", GATES, cycles[0]);",
              "    else",
              "      $display(\"FAIL  %0d of the probe's checks\", failed);",
              "  end",
              "",
              "  function automatic void report(int gate, string name, inout int failed);",
              "    real share;",
              "    share = cycles[gate] == 0 ? 0.0 : 100.0 * enabled[gate] / cycles[gate];",
              "    $display(\"gate  %-56s %8.3f %%  %0d of %0d cycles\", name, share, enabled[gate], cycles[gate]);",
              "    if (cycles[gate] == 0) begin",
              "      $display(\"FAIL  %s saw no clock edge after reset\", name);",
              "      failed++;",
              "    end",
              "    if (passed[gate] != enabled[gate]) begin",
              "      $display(\"FAIL  %s passed %0d edges for %0d enabled cycles\", name, passed[gate], enabled[gate]);",
              "      failed++;",
              "    end",
              "  endfunction",
              "",
              "endmodule",
              ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the design's JSON description")
    parser.add_argument("output", help="probe to write")
    args = parser.parse_args()

    design = json.load(open(args.design))
    paths = design["files"]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise Failure(f"missing {missing}")
    bench = [path for path in design["bench"]["files"] if path.endswith("pot_trigger_tb.sv")]
    if not bench or not re.search(rf"\b{design['top']}\s+dut\s*\(", open(bench[0]).read()):
        raise Failure(f"the bench does not instantiate {design['top']} as dut")

    packages, modules = read_units(paths)
    if GATE_MODULE not in modules:
        raise Failure(f"no module {GATE_MODULE} in the design")
    top = design["top"]
    if top not in modules:
        raise Failure(f"no module {top} in the design")
    gates = []
    elaborate(modules, top, bind(modules, top, [], packages), "", gates)
    if not gates:
        raise Failure(f"no {GATE_MODULE} instance below {top}")
    if len(set(gates)) != len(gates):
        raise Failure("a gate path appears twice")

    with open(args.output, "w") as handle:
        handle.write(probe(args.design, gates))
    print(f"ok    {len(gates)} clock gates below {BENCH_MODULE}.dut, probe {args.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, ValueError, IndexError, KeyError, OSError) as failure:
        print(f"FAIL  gate_activity.py: {failure!r}" if not isinstance(failure, Failure) else
              f"FAIL  gate_activity.py: {failure}")
        sys.exit(1)
