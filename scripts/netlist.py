# Structural netlist reader

import re
from pathlib import Path

from check_common import CheckError

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.VERBOSE)


def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: cannot read the netlist at {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared net or port, most significant first."""
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Parser:
    def __init__(self, path):
        self.path = path
        self.items = list(tokens(Path(path).read_text(errors="replace"), path))
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise CheckError(f"{self.path}: the netlist ends early")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise CheckError(f"{self.path}: expected {expected!r}, found {value!r} near token {self.index}")
        self.index += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        """Return the bit nets of a connection, most significant first."""
        value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if value == ")":
            return []
        kind = self.items[self.index][0]
        value = self.take()
        if kind == "number":
            match = re.match(r"(\d*)'[sS]?([bBhHdD])([0-9a-fA-FxXzZ_]+)", value)
            if match is None:
                raise CheckError(f"{self.path}: cannot read the constant {value}")
            width = int(match.group(1) or 32)
            base = {"b": 2, "h": 16, "d": 10}[match.group(2).lower()]
            number = int(match.group(3).replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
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
        return module.bits(value)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    value = self.take()
                    if value != ",":
                        module.ports.append(value)
                self.take(")")
            self.take(";")
            while True:
                word = self.peek()
                if word == "endmodule":
                    self.take()
                    break
                if word in ("input", "output", "inout", "wire", "reg", "tri"):
                    self.take()
                    width = self.range() if self.peek() == "[" else None
                    while True:
                        name = self.take()
                        if width is not None:
                            module.widths[name] = width
                        if word in ("input", "output", "inout"):
                            module.directions[name] = word
                        if self.take() == ";":
                            break
                elif word == "assign":
                    self.take()
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    self.take(";")
                    module.assigns.extend(zip(left, right))
                else:
                    master = self.take()
                    name = self.take()
                    self.take("(")
                    pins = {}
                    while self.peek() != ")":
                        if self.peek() == ",":
                            self.take()
                            continue
                        self.take(".")
                        pin = self.take()
                        self.take("(")
                        pins[pin] = self.expression(module)
                        self.take(")")
                    self.take(")")
                    self.take(";")
                    module.instances.append((master, name, pins))
            found[module.name] = module
        return found


def read_netlist(path):
    return Parser(path).modules()


def read_ports(path):
    """Port names and directions of every module in a behavioural model file."""
    modules = {}
    module = None
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[[^\]]*\]\s*)?([^;]+);")
    for line in Path(path).read_text(errors="replace").splitlines():
        start = re.match(r"^\s*module\s+(\S+?)\s*\(", line)
        if start:
            module = Module(start.group(1))
            modules[module.name] = module
            continue
        if module is None:
            continue
        if line.strip().startswith("endmodule"):
            module = None
            continue
        match = declaration.match(line)
        if match:
            for name in match.group(3).split(","):
                module.directions[name.strip()] = match.group(1)
                module.ports.append(name.strip())
    return modules
