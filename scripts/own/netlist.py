# Structural Verilog reader

import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;:.=#`])
""", re.X | re.S)


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    name: str
    cell: str
    pins: dict = field(default_factory=dict)


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    widths: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def port_bits(self, port):
        """The port's bit names, most significant first."""
        if port not in self.widths:
            return [port]
        high, low = self.widths[port]
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]


def constant_bits(value, where):
    """A sized or unsized constant as bits, most significant first."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHoOdD])([0-9a-fA-FxXzZ_?]+)", value)
    if not match:
        raise NetlistError(f"{where}: cannot read the constant {value}")
    size, base, digits = match[1], match[2].lower(), match[3].replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            raise NetlistError(f"{where}: cannot read the constant {value}")
        bits = bin(int(digits))[2:]
    else:
        width = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            bits += digit * width if digit in "xz?" else bin(int(digit, 16 if base == "h" else 8 if base == "o" else 2))[2:].rjust(width, "0")
    bits = bits.replace("?", "z")
    width = int(size) if size else max(len(bits), 32)
    pad = bits[0] if bits and bits[0] in "xz" else "0"
    return list(bits.rjust(width, pad)[-width:])


def tokens(text, where):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{where} line {line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        found.append((kind, value))
    return found


class Reader:
    def __init__(self, text, where):
        self.items = tokens(text, where)
        self.index = 0
        self.where = where

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError(f"{self.where}: ends early")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.where}: expected {expected!r} and found {value!r} near token {self.index}")
        self.index += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def expression(self, module):
        """A connection as a list of bit names, most significant first; constants as '0', '1' or 'x'."""
        if self.peek() == "{":
            self.take("{")
            if re.fullmatch(r"\d+", self.peek() or "") and self.items[self.index + 1][1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        value = self.take()
        if re.match(r"\d*'", value):
            return constant_bits(value, self.where)
        if value[0].isdigit():
            raise NetlistError(f"{self.where}: a bare number {value} in a connection")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        if value in module.widths:
            return module.port_bits(value)
        return [value]


def read(text, where):
    """Every module of a structural netlist, by name."""
    reader = Reader(re.sub(r"^[ \t]*`.*$", "", text, flags=re.M), where)
    modules = {}
    while reader.peek() is not None:
        word = reader.take()
        if word != "module":
            continue
        module = Module(reader.take())
        if reader.peek() == "(":
            reader.take("(")
            while reader.peek() != ")":
                value = reader.take()
                if value != ",":
                    module.ports.append(value)
            reader.take(")")
        reader.take(";")
        while True:
            word = reader.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                width = None
                if reader.peek() == "[":
                    reader.take("[")
                    high = int(reader.take())
                    reader.take(":")
                    low = int(reader.take())
                    reader.take("]")
                    width = (high, low)
                while True:
                    name = reader.take()
                    if word != "wire" and width is not None:
                        module.widths[name] = width
                    elif word == "wire" and width is not None:
                        module.widths.setdefault(name, width)
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if reader.take() == ";":
                        break
                continue
            if word == "assign":
                left = reader.expression(module)
                reader.take("=")
                right = reader.expression(module)
                reader.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{where}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns += list(zip(left, right))
                continue
            if word in ("reg", "integer", "parameter", "localparam", "specify", "always", "initial"):
                raise NetlistError(f"{where}: {module.name} is not structural ('{word}')")
            cell = word
            if reader.peek() == "#":
                raise NetlistError(f"{where}: {cell} has parameters, which a structural netlist does not")
            instance = Instance(reader.take(), cell)
            reader.take("(")
            while reader.peek() != ")":
                if reader.peek() == ",":
                    reader.take(",")
                    continue
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                instance.pins[pin] = reader.expression(module) if reader.peek() != ")" else []
                reader.take(")")
            reader.take(")")
            reader.take(";")
            module.instances.append(instance)
        modules[module.name] = module
    return modules
