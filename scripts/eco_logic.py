#!/usr/bin/env python3
"""Gate-level netlists, cell functions and random simulation for the ECO.

The ECO compares the routed base netlist with the patched RTL's synthesized
netlist. Both are simulated on the same random values of every register,
input port and macro output, so each net gets a signature, and a net of the
new netlist whose signature a base net shares is taken to exist in the base.
The final equivalence check of the changed layout proves what this guesses."""

import gzip
import random
import re

# scan and test inputs are held in their functional values
HELD_INPUTS = {"scan_en": 0, "scan_mode": 0}


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "comb"
        self.area = 0.0
        self.buses = {}


def _liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = _liberty_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            cell = Cell(match.group(1))
            body = _group_body(text, match.end())
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
            cell.area = float(area.group(1)) if area else 0.0
            if re.search(r"\bff\s*\(", body):
                cell.kind = "flop"
            elif re.search(r"\blatch\s*\(", body):
                cell.kind = "latch"
            elif re.search(r"clock_gating_integrated_cell", body):
                cell.kind = "clock_gate"
            elif re.search(r"\bbus\s*\(", body) or re.search(r"\bis_macro_cell\s*:\s*true", body):
                cell.kind = "macro"
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                top = _top_level(_group_body(body, bus.end()))
                direction = re.search(r"\bdirection\s*:\s*(\w+)", top)
                if direction:
                    cell.buses[bus.group(1)] = direction.group(1)
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_body = _group_body(body, pin.end())
                pin_body = re.sub(r"\b(timing|internal_power)\s*\([^)]*\)\s*\{", "{", pin_body)
                top = _top_level(pin_body)
                direction = re.search(r"\bdirection\s*:\s*(\w+)", top)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", top)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            cells[cell.name] = cell
    return cells


def _group_body(text, start):
    depth = 1
    index = start
    while depth:
        brace = text.find("{", index)
        close = text.find("}", index)
        if brace != -1 and brace < close:
            depth += 1
            index = brace + 1
        else:
            depth -= 1
            index = close + 1
    return text[start:index - 1]


def _top_level(body):
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


# Liberty function strings: ! binds tightest, then ^, then * or &, then + or |

def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()^*&+|']|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = disjunction()
            take()
            result = inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def exclusive():
        left = primary()
        while peek() == "^":
            take()
            left = f"({left} ^ {primary()})"
        return left

    def conjunction():
        left = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {exclusive()})"
        return left

    def disjunction():
        left = conjunction()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {conjunction()})"
        return left

    source = disjunction()
    return eval(f"lambda v, M: {source}")


# gate-level Verilog, flat

class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}


_TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-F_xXzZ]+)|(\d+)|(\S)")


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in _TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def read_verilog(path, cells):
    """A flat netlist; bus pins of the Liberty cells are split into bits."""
    tokens = list(_tokens(open(path).read()))
    netlist = Netlist()
    ranges = {}
    index = 0

    def expression(start):
        """A connection: net, net[bit], constant, or a concatenation, as bits MSB first."""
        kind, value = tokens[start]
        if (kind, value) == ("sym", "{"):
            bits = []
            position = start + 1
            while tokens[position] != ("sym", "}"):
                if tokens[position] == ("sym", ","):
                    position += 1
                    continue
                part, position = expression(position)
                bits.extend(part)
            return bits, position + 1
        if kind == "const":
            size, digits = value.split("'")
            radix = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), radix)
            width = int(size)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))], start + 1
        name = value
        position = start + 1
        if tokens[position] == ("sym", "["):
            high = int(tokens[position + 1][1])
            if tokens[position + 2] == ("sym", ":"):
                low = int(tokens[position + 3][1])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
            return [f"{name}[{high}]"], position + 3
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
        return [name], position

    while index < len(tokens):
        kind, value = tokens[index]
        if kind == "id" and value == "module":
            netlist.module = tokens[index + 1][1]
            while tokens[index] != ("sym", ";"):
                index += 1
            index += 1
            continue
        if kind == "id" and value in ("input", "output", "wire", "inout"):
            index += 1
            bounds = None
            if tokens[index] == ("sym", "["):
                bounds = (int(tokens[index + 1][1]), int(tokens[index + 3][1]))
                index += 5
            while tokens[index] != ("sym", ";"):
                if tokens[index][0] == "id":
                    name = tokens[index][1]
                    if bounds:
                        ranges[name] = bounds
                    if value in ("input", "output"):
                        high, low = bounds if bounds else (None, None)
                        bits = [name] if bounds is None else [
                            f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                        (netlist.inputs if value == "input" else netlist.outputs).extend(bits)
                index += 1
            index += 1
            continue
        if kind == "id" and value == "assign":
            left, index = expression(index + 1)
            index += 1
            right, index = expression(index)
            for left_bit, right_bit in zip(left, right):
                netlist.aliases[left_bit] = right_bit
            index += 1
            continue
        if kind == "id" and value == "endmodule":
            index += 1
            continue
        if kind == "id" and tokens[index + 1][0] == "id" and tokens[index + 2] == ("sym", "("):
            instance = Instance(tokens[index + 1][1], value)
            index += 3
            while tokens[index] != ("sym", ")"):
                if tokens[index] == ("sym", "."):
                    pin = tokens[index + 1][1]
                    index += 3
                    if tokens[index] == ("sym", ")"):
                        bits = []
                    else:
                        bits, index = expression(index)
                    cell = cells.get(value)
                    if not (cell and pin in cell.buses) and len(bits) == 1:
                        instance.pins[pin] = bits[0]
                    else:
                        count = len(bits)
                        for offset, bit in enumerate(bits):
                            instance.pins[f"{pin}[{count - 1 - offset}]"] = bit
                    index += 1
                else:
                    index += 1
            index += 2
            netlist.instances[instance.name] = instance
            continue
        index += 1
    return netlist


# simulation

class Simulation:
    """Signatures of every net of a netlist on keyed random values."""

    def __init__(self, netlist, cells, width, seed, patterns=()):
        self.netlist = netlist
        self.cells = cells
        self.random_width = width
        self.patterns = list(patterns)
        self.width = width + len(self.patterns)
        self.mask = (1 << self.width) - 1
        self.seed = seed
        self.values = {}
        self.driver = {}
        self.sources = {}
        self.functions = {}
        self.sinks = {}
        self.source_key = {}
        self.key_net = {}
        self._index()

    def key_value(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        value = generator.getrandbits(self.random_width)
        for index, pattern in enumerate(self.patterns):
            bit = pattern.get(key)
            if bit is None:
                bit = generator.getrandbits(1)
            value |= int(bit) << (self.random_width + index)
        return value

    def canonical(self, net):
        seen = 0
        while net in self.netlist.aliases and seen < 100:
            net = self.netlist.aliases[net]
            seen += 1
        return net

    def _index(self):
        for port in self.netlist.inputs:
            if port in HELD_INPUTS:
                self.sources[port] = self.mask if HELD_INPUTS[port] else 0
            else:
                self._source(port, f"port:{port}")
        for instance in self.netlist.instances.values():
            cell = self.cells.get(instance.cell)
            for pin, net in instance.pins.items():
                net = self.canonical(net)
                base_pin = pin.split("[")[0]
                if cell is None or cell.kind == "macro":
                    # macro or block: its inputs are endpoints, its outputs sources
                    if self._macro_output(cell, base_pin):
                        self._source(net, f"macro:{instance.name}/{pin}")
                        self.driver[net] = (instance, pin)
                    else:
                        self.sinks.setdefault(net, []).append((instance, pin))
                    continue
                if base_pin in cell.outputs:
                    self.driver[net] = (instance, pin)
                    if cell.kind in ("flop", "latch"):
                        self._source(net, f"state:{instance.name}")
                    elif cell.kind == "clock_gate":
                        self.sources[net] = 0
                else:
                    self.sinks.setdefault(net, []).append((instance, pin))

    def _source(self, net, key):
        self.sources[net] = self.key_value(key)
        self.source_key[net] = key
        self.key_net[key] = net

    @staticmethod
    def _macro_output(cell, pin):
        if cell is None:
            raise ValueError("a macro without a Liberty view")
        return cell.buses.get(pin) == "output" or pin in cell.outputs

    def value(self, net):
        net = self.canonical(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.values[current] = self.mask if current.endswith("1") else 0
                stack.pop()
                continue
            if current in self.sources:
                self.values[current] = self.sources[current]
                stack.pop()
                continue
            if current not in self.driver:
                # undriven: reads 0
                self.values[current] = 0
                stack.pop()
                continue
            instance, pin = self.driver[current]
            cell = self.cells[instance.cell]
            missing = []
            for input_pin in cell.inputs:
                input_net = instance.pins.get(input_pin)
                if input_net is None:
                    continue
                input_net = self.canonical(input_net)
                if input_net not in self.values:
                    missing.append(input_net)
            if missing:
                stack.extend(missing)
                continue
            values = {}
            for input_pin in cell.inputs:
                input_net = instance.pins.get(input_pin)
                values[input_pin] = 0 if input_net is None else self.values[self.canonical(input_net)]
            function = self.function(cell.name, pin)
            self.values[current] = function(values, self.mask) & self.mask if function else 0
            stack.pop()
        return self.values[net]

    def function(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.functions:
            text = self.cells[cell_name].outputs.get(pin)
            self.functions[key] = compile_function(text) if text else None
        return self.functions[key]

    def endpoints(self):
        """Every data endpoint by key: flop and latch data, clock gate enables,
        macro inputs and output ports."""
        points = {}
        for instance in self.netlist.instances.values():
            cell = self.cells.get(instance.cell)
            if cell is None or cell.kind == "macro":
                for pin, net in instance.pins.items():
                    if not self._macro_output(cell, pin.split("[")[0]):
                        points[f"macro:{instance.name}/{pin}"] = net
                continue
            if cell.kind == "flop":
                points[f"state:{instance.name}"] = instance.pins.get("D")
            elif cell.kind == "latch":
                points[f"latch:{instance.name}"] = instance.pins.get("D")
            elif cell.kind == "clock_gate":
                points[f"enable:{instance.name}"] = instance.pins.get("ENA")
        for port in self.netlist.outputs:
            points[f"port:{port}"] = port
        return points


# targeted patterns
# Random values almost never hit a full address decode, so nets that stay
# constant over the random patterns get patterns of their own from a solver.

def smt_function(text, operands):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()^*&+|']|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            result = disjunction()
            take()
        elif token in ("0", "1"):
            result = "false" if token == "0" else "true"
        else:
            result = operands[token]
        while peek() == "'":
            take()
            result = f"(not {result})"
        return result

    def exclusive():
        left = primary()
        while peek() == "^":
            take()
            left = f"(xor {left} {primary()})"
        return left

    def conjunction():
        left = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            left = f"(and {left} {exclusive()})"
        return left

    def disjunction():
        left = conjunction()
        while peek() in ("+", "|"):
            take()
            left = f"(or {left} {conjunction()})"
        return left

    return disjunction()


def verilog_function(text, operands):
    """A Liberty function as a Verilog expression over the operands' names."""
    expression = smt_function(text, operands)
    return _smt_to_verilog(expression)


def _smt_to_verilog(expression):
    tokens = re.findall(r"\(|\)|[^\s()]+", expression)
    position = [0]

    def parse():
        token = tokens[position[0]]
        position[0] += 1
        if token != "(":
            return {"true": "1'b1", "false": "1'b0"}.get(token, token)
        operator = tokens[position[0]]
        position[0] += 1
        operands = []
        while tokens[position[0]] != ")":
            operands.append(parse())
        position[0] += 1
        if operator == "not":
            return f"~{operands[0]}"
        symbol = {"and": " & ", "or": " | ", "xor": " ^ "}[operator]
        return "(" + symbol.join(operands) + ")"

    return parse()


class Solver:
    """A z3 session over the combinational logic of one or more netlists,
    whose sources of the same key are the same variable."""

    def __init__(self, *simulations, command="z3", timeout_ms=20000):
        import subprocess
        self.simulations = simulations
        self.process = subprocess.Popen([command, "-in"], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True, bufsize=1)
        self.names = {}
        self.key_names = {}
        self.keys = {}
        self.defined = set()
        self._send("(set-option :produce-models true)")
        self._send(f"(set-option :timeout {timeout_ms})")

    def _send(self, text):
        self.process.stdin.write(text + "\n")

    def _read_until_balanced(self):
        lines = []
        depth = 0
        while True:
            line = self.process.stdout.readline()
            if not line:
                raise RuntimeError("the solver stopped")
            lines.append(line)
            depth += line.count("(") - line.count(")")
            if depth <= 0:
                return "".join(lines)

    def name(self, side, net):
        if (side, net) not in self.names:
            self.names[(side, net)] = f"n{side}_{len(self.names)}"
        return self.names[(side, net)]

    def key_name(self, key):
        if key not in self.key_names:
            name = f"k{len(self.key_names)}"
            self.key_names[key] = name
            self._send(f"(declare-const {name} Bool)")
        return self.key_names[key]

    def define(self, side, net):
        """Defines the net of one netlist and its cone; returns its source keys."""
        simulation = self.simulations[side]
        net = simulation.canonical(net)
        stack = [net]
        order = []
        visiting = set()
        while stack:
            current = stack.pop()
            if (side, current) in self.defined:
                continue
            if current in visiting:
                order.append(current)
                continue
            visiting.add(current)
            stack.append(current)
            if current.startswith("1'b") or current in simulation.sources or current not in simulation.driver:
                continue
            instance, pin = simulation.driver[current]
            cell = simulation.cells[instance.cell]
            for input_pin in cell.inputs:
                input_net = instance.pins.get(input_pin)
                if input_net is not None:
                    stack.append(simulation.canonical(input_net))
        for current in order:
            if (side, current) in self.defined:
                continue
            name = self.name(side, current)
            keys = set()
            if current.startswith("1'b"):
                body = "true" if current.endswith("1") else "false"
            elif current in simulation.sources:
                key = simulation.source_key.get(current)
                if key is None:
                    body = "true" if simulation.sources[current] else "false"
                else:
                    body = self.key_name(key)
                    keys = {key}
            elif current not in simulation.driver:
                body = "false"
            else:
                instance, pin = simulation.driver[current]
                cell = simulation.cells[instance.cell]
                operands = {}
                for input_pin in cell.inputs:
                    input_net = instance.pins.get(input_pin)
                    if input_net is None:
                        operands[input_pin] = "false"
                    else:
                        input_net = simulation.canonical(input_net)
                        operands[input_pin] = self.name(side, input_net)
                        keys |= self.keys.get((side, input_net), set())
                text = cell.outputs.get(pin)
                body = smt_function(text, operands) if text else "false"
            self._send(f"(define-fun {name} () Bool {body})")
            self.keys[(side, current)] = keys
            self.defined.add((side, current))
        return self.keys.get((side, net), set())

    def solve(self, side, net, value, limit):
        """Up to limit assignments of source keys that give the net this value."""
        keys = sorted(self.define(side, net))
        names = [self.key_name(key) for key in keys]
        found = []
        target = self.name(side, net)
        self._send("(push)")
        self._send(f"(assert {target if value else f'(not {target})'})")
        for _ in range(limit):
            self._send("(check-sat)")
            answer = self.process.stdout.readline().strip()
            if answer != "sat":
                break
            if not names:
                found.append({})
                break
            self._send(f"(get-value ({' '.join(names)}))")
            text = self._read_until_balanced()
            pairs = dict(re.findall(r"\((k\d+) (true|false)\)", text))
            assignment = {key: pairs[self.key_name(key)] == "true" for key in keys}
            found.append(assignment)
            clause = " ".join(f"(not {self.key_name(key)})" if assignment[key] else self.key_name(key)
                              for key in keys)
            self._send(f"(assert (or {clause}))")
        self._send("(pop)")
        return found

    def equal(self, first, second, invert=False):
        """Proves net first (side 0, net) equal to second (side 1, net), or
        to its complement; returns True, False, or None if undecided."""
        self.define(*first)
        self.define(*second)
        left = self.name(*first)
        right = self.name(*second)
        relation = f"(= {left} {right})" if invert else f"(xor {left} {right})"
        self._send("(push)")
        self._send(f"(assert {relation})")
        self._send("(check-sat)")
        answer = self.process.stdout.readline().strip()
        self._send("(pop)")
        return {"unsat": True, "sat": False}.get(answer)
