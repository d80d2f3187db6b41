"""Structural Verilog netlists, as the layout writes them, read and flattened."""

import re
from collections import defaultdict

from layout import InputError

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.alias = {}


def parse(paths):
    """Modules by name, each with its port widths and instances. An instance
    is (master, name, {pin: [bit net, ...]}), with bits from the most
    significant down."""
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        stream = list(tokens(text))
        position = 0

        def take():
            nonlocal position
            if position >= len(stream):
                raise InputError(f"{path}: ends inside a statement")
            position += 1
            return stream[position - 1]

        def until(word):
            collected = []
            while True:
                token = take()
                if token == word:
                    return collected
                collected.append(token)

        module = None
        while position < len(stream):
            token = take()
            if token == "module":
                module = Module(take())
                header = until(";")
                module.ports = [word for word in header if re.match(r"[A-Za-z_]", word)]
            elif token == "endmodule":
                # The layout joins an inner net to a port by assign: the inner
                # net takes the port's name.
                for left, right in module.assigns:
                    left_bits = bits(module, left)
                    right_bits = bits(module, right)
                    if len(left_bits) != len(right_bits) or any(bit.startswith("constant:") for bit in right_bits):
                        raise InputError(f"{path}: assign {' '.join(left)} in {module.name} is not a plain join")
                    module.alias.update(zip(right_bits, left_bits))
                modules[module.name] = module
                module = None
            elif module is None:
                raise InputError(f"{path}: '{token}' outside a module")
            elif token in ("input", "output", "inout", "wire"):
                words = until(";")
                width = None
                if words and words[0] == "[":
                    msb, lsb = int(words[1]), int(words[3])
                    width = (msb, lsb)
                    words = words[5:]
                for word in words:
                    if word != ",":
                        module.widths[word] = width
            elif token == "assign":
                words = until(";")
                if "=" not in words:
                    raise InputError(f"{path}: assign in {module.name} has no '='")
                split = words.index("=")
                module.assigns.append((words[:split], words[split + 1:]))
            else:
                master = token
                name = take()
                if take() != "(":
                    raise InputError(f"{path}: instance {name} of {master} has no pin list")
                pins = {}
                depth = 1
                while depth > 0:
                    word = take()
                    if word == ")":
                        depth -= 1
                        continue
                    if word == ",":
                        continue
                    if word != ".":
                        raise InputError(f"{path}: unexpected '{word}' in instance {name}")
                    pin = take()
                    if take() != "(":
                        raise InputError(f"{path}: pin {pin} of {name} has no connection")
                    expression = []
                    level = 1
                    while True:
                        word = take()
                        if word == "(":
                            level += 1
                        elif word == ")":
                            level -= 1
                            if level == 0:
                                break
                        expression.append(word)
                    pins[pin] = expression
                if take() != ";":
                    raise InputError(f"{path}: instance {name} does not end with ';'")
                module.instances.append((master, name, pins))
    return modules


def bits(module, expression):
    """The bit nets of a connection, most significant first."""
    words = [word for word in expression if word not in ("{", "}")]
    result = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == ",":
            index += 1
            continue
        if index + 3 < len(words) and words[index + 1] == "[" and words[index + 3] == "]":
            result.append(f"{word}[{words[index + 2]}]")
            index += 4
        elif index + 5 < len(words) and words[index + 1] == "[" and words[index + 3] == ":":
            msb, lsb = int(words[index + 2]), int(words[index + 4])
            step = -1 if msb >= lsb else 1
            result += [f"{word}[{bit}]" for bit in range(msb, lsb + step, step)]
            index += 6
        elif re.match(r"\d+'", word):
            result.append(f"constant:{word}")
            index += 1
        else:
            width = module.widths.get(word)
            if width:
                msb, lsb = width
                step = -1 if msb >= lsb else 1
                result += [f"{word}[{bit}]" for bit in range(msb, lsb + step, step)]
            else:
                result.append(word)
            index += 1
    return [module.alias.get(bit, bit) for bit in result]


def port_bits(module, port):
    width = module.widths.get(port)
    if not width:
        return [port]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


def flatten(modules, top):
    """Leaf instances as (path, master, {pin: flat net}) and the loads of
    every flat net as [(path, master, pin)]. Flat nets are named by their
    highest-level name."""
    if top not in modules:
        raise InputError(f"no module {top} in the netlists")
    leaves = []
    loads = defaultdict(list)

    def walk(module, prefix, binding):
        def net(name):
            return binding.get(name, f"{prefix}{name}")

        for master, name, pins in module.instances:
            path = f"{prefix}{name}"
            if master in modules:
                child = modules[master]
                child_binding = {}
                for pin, expression in pins.items():
                    outer = [net(bit) for bit in bits(module, expression)]
                    inner = port_bits(child, pin)
                    if len(outer) != len(inner):
                        raise InputError(f"{path}.{pin}: {len(outer)} bits connected to a {len(inner)}-bit port")
                    child_binding.update(zip(inner, outer))
                walk(child, f"{path}/", child_binding)
                continue
            connections = {}
            for pin, expression in pins.items():
                connected = bits(module, expression)
                # A macro's bus pin counts from its least significant bit.
                names = [pin] if len(connected) == 1 else [f"{pin}[{bit}]" for bit in range(len(connected) - 1, -1, -1)]
                for name, bit in zip(names, connected):
                    connections[name] = net(bit)
                    loads[connections[name]].append((path, master, name))
            leaves.append((path, master, connections))

    walk(modules[top], "", {})
    return leaves, loads
