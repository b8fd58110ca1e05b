import re
from pathlib import Path

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[(){}\[\]:;,.=#])",
    re.S,
)
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:] if SIMPLE.match(value[1:]) else value
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    if "'" not in text:
        return None, int(text)
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == 10:
        bits = format(int(digits), "b")
    else:
        step = {2: 1, 8: 3, 16: 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * step
            else:
                bits += format(int(digit, base), f"0{step}b")
    bits = bits.rjust(width, "0")[-width:]
    return width, bits


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None)

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of netlist")
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            parts = []
            while True:
                kind, value = self.peek()
                if kind == "number" and self.peek(1)[1] == "{":
                    count = constant_bits(self.take()[1])[1]
                    self.take("{")
                    inner = self.expression(module)
                    self.take("}")
                    parts.extend(inner * count)
                else:
                    parts.extend(self.expression(module))
                separator = self.take()[1]
                if separator == "}":
                    return parts
                if separator != ",":
                    raise NetlistError(f"unexpected {separator!r} in a concatenation")
        if kind == "number":
            self.take()
            width, bits = constant_bits(value)
            if width is None:
                bits = format(bits, "032b")
            return [f"1'b{bit}" for bit in bits]
        if kind != "name":
            raise NetlistError(f"unexpected {value!r} in an expression")
        self.take()
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    def declaration(self, module, keyword):
        names = []
        bounds = None
        while True:
            kind, value = self.take()
            if value == ";":
                break
            if value in ("wire", "reg", "logic", "signed", ","):
                continue
            if value == "[":
                msb = int(self.take()[1])
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                bounds = (msb, lsb)
                continue
            if kind == "name":
                names.append(value)
                if bounds is not None:
                    module.ranges[value] = bounds
        if keyword in ("input", "output", "inout"):
            for name in names:
                module.directions[name] = keyword

    def instance(self, module, master):
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind == "name" and value not in ("input", "output", "inout", "wire", "logic", "reg"):
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value is None:
                raise NetlistError(f"module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1", "tri"):
                self.take()
                self.declaration(module, value)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    right = (["1'b0"] * len(left) + right)[-len(left):]
                module.assigns.extend(zip(left, right))
            elif kind == "name":
                self.take()
                self.instance(module, value)
            else:
                raise NetlistError(f"module {module.name}: unexpected {value!r}")


def read(path):
    text = Path(path).read_text()
    parser = Parser(tokenize(text))
    modules = {}
    while parser.peek()[1] is not None:
        kind, value = parser.peek()
        if value == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            parser.take()
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules
