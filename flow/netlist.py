import bisect
import os
import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
NAME, IDENTIFIER, CONSTANT, NUMBER = 1, 2, 3, 4

# Comments, attributes and compiler directives give way to blanks that keep the line count.
IGNORED = re.compile(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*|(?m:^[ \t]*`[^\n]*)", re.S)
DIRECTIONS = ("input", "output", "inout")


class InputError(Exception):
    pass


def read_text(path, what):
    if not os.path.isfile(path):
        raise InputError(f"{what} {path} is missing")
    with open(path) as handle:
        return handle.read()


def expand(name, bounds):
    if bounds is None:
        return [name]
    high, low = bounds
    step = 1 if high < low else -1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.declarations = []          # (input, output, inout or wire, name, bounds or None)
        self.assigns = []               # (left bits, right bits)
        self.instances = {}             # name -> (cell, [(pin, bits)])


# READER

class Reader:
    def __init__(self, path):
        self.path = path
        text = IGNORED.sub(lambda match: " " + "\n" * match.group().count("\n"), read_text(path, "netlist"))
        self.newlines = [match.start() for match in re.finditer("\n", text)]
        self.tokens = [(match.lastindex, match.group(match.lastindex), match.start())
                       for match in TOKEN.finditer(text)]
        self.position = 0
        self.vectors = {}

    def fail(self, message):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        line = bisect.bisect_left(self.newlines, offset) + 1
        raise InputError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file, the netlist looks truncated")
        return self.tokens[self.position]

    def take(self, expected=None):
        kind, value, _ = self.peek()
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return kind, value

    def name(self):
        kind, value = self.take()
        if kind not in (NAME, IDENTIFIER):
            self.fail(f"expected a name, found {value!r}")
        return value

    def number(self):
        kind, value = self.take()
        if kind != NUMBER:
            self.fail(f"expected a number, found {value!r}")
        return int(value)

    def modules(self):
        if not self.tokens:
            self.fail("no module, the netlist is empty")
        modules = []
        while self.position < len(self.tokens):
            module = self.module()
            if any(other.name == module.name for other in modules):
                self.fail(f"module {module.name} appears twice")
            modules.append(module)
        return modules

    def module(self):
        self.take("module")
        module = Module(self.name())
        self.vectors = {}
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.take()[1] in DIRECTIONS:
                    self.fail(f"port declarations in the header of {module.name} are not supported")
            self.take(")")
        self.take(";")
        while True:
            kind, value, _ = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in DIRECTIONS or value == "wire":
                self.declaration(module)
            elif value == "assign":
                self.assignment(module)
            elif kind in (NAME, IDENTIFIER):
                self.instance(module)
            else:
                self.fail(f"unexpected {value!r}")

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def declaration(self, module):
        _, kind = self.take()
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.name()
            if bounds:
                self.vectors[name] = bounds
            module.declarations.append((kind, name, bounds))
            if self.take()[1] == ";":
                return

    # A constant gives None for each of its bits.
    def expression(self):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take()[1] == "}":
                    return bits
        if kind == CONSTANT:
            return [None] * int(value.split("'")[0])
        if kind not in (NAME, IDENTIFIER):
            self.fail(f"cannot read a connection starting at {value!r}")
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
            self.take("]")
        elif value in self.vectors:
            high, low = self.vectors[value]
        else:
            return [value]
        return expand(value, (high, low))

    def assignment(self, module):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.fail("assign with sides of different widths")
        module.assigns.append((left, right))

    def instance(self, module):
        cell = self.name()
        if self.peek()[1] == "#":
            self.fail(f"parameters on {cell} are not supported")
        name = self.name()
        connections = []
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            connections.append((pin, bits))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            self.fail(f"instance {name} appears twice")
        module.instances[name] = (cell, connections)


def read_modules(path):
    return Reader(path).modules()
