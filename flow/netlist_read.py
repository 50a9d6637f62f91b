#!/usr/bin/env python3
# Structural netlist reader

import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}:;,.=#])
  | (?P<other>.)
""", re.X | re.S)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared net or port, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction
                for bit in self.bits(port)]


class Parser:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                self.fail_at(match.start(), f"unparsed character {match.group()!r}")
            self.tokens.append((kind, match.group(), match.start()))
        self.position = 0

    def fail_at(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def fail(self, message):
        offset = self.tokens[self.position][2] if self.position < len(self.tokens) else len(self.text)
        self.fail_at(offset, message)

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, _ = self.tokens[self.position]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def identifier(self):
        kind, value, _ = self.tokens[self.position]
        if kind == "escaped":
            self.position += 1
            return value
        if kind == "name":
            self.position += 1
            return value
        self.fail(f"expected a name, found '{value}'")

    def number(self):
        kind, value, _ = self.tokens[self.position]
        if kind != "number":
            self.fail(f"expected a number, found '{value}'")
        self.position += 1
        return int(value)

    def declared_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self, module):
        """Bits of a connection, most significant first; constants as 1'b0 and 1'b1."""
        if self.peek() == ")":
            return []
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        kind, value, _ = self.tokens[self.position]
        if kind == "constant":
            self.take()
            width, _, digits = value.partition("'")
            base = digits.lstrip("sS")[0].lower()
            digits = digits.lstrip("sS")[1:].replace("_", "")
            if base != "b":
                digits = bin(int(digits, {"h": 16, "o": 8, "d": 10}[base]))[2:]
            width = int(width) if width else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit.lower()}" for digit in digits]
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word is None:
                self.fail(f"module {module.name} has no endmodule")
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.take()
                bounds = self.declared_range()
                while True:
                    name = self.identifier()
                    if bounds is not None:
                        module.ranges[name] = bounds
                    if word != "wire":
                        module.directions[name] = word
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif word == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    self.fail("assign of unequal widths")
                module.assigns += list(zip(target, source))
            else:
                self.instance(module)

    def instance(self, module):
        cell = self.identifier()
        if self.peek() == "#":
            self.fail(f"parameters on an instance of {cell}")
        instance = Instance(cell, self.identifier())
        if instance.name in module.instances:
            self.fail(f"instance {instance.name} appears twice")
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            instance.pins[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[instance.name] = instance

    def modules(self):
        found = []
        while self.position < len(self.tokens):
            found.append(self.module())
        return found


def read_netlist(path):
    """Modules of a netlist file, in file order."""
    text = open(path).read()
    return Parser(path, text).modules()


def read_cell_pins(path):
    """Pin directions of every cell model: {cell: {pin: direction}}."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        name, body = match.group(1), match.group(3)
        pins = {}
        for declaration in re.finditer(r"^\s*(input|output|inout)\s+([^;]*);", body, re.M):
            for pin in declaration.group(2).split(","):
                pins[pin.strip()] = declaration.group(1)
        functions = re.findall(r"^\s*(not|buf)\s*\(", body, re.M)
        cells[name] = {"pins": pins, "functions": functions}
    return cells

