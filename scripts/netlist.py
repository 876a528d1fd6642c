import re
from pathlib import Path

TOKEN = re.compile(
    r"\\\S+"                        # escaped identifier
    r"|[A-Za-z_][A-Za-z0-9_$]*"      # identifier
    r"|\d*'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_]+"  # sized constant
    r"|\d+"
    r"|[()\[\]{},;.:=#]"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins      # pin -> list of bit names
        self.start = start    # text span of the statement
        self.end = end


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}   # bit -> input or output
        self.ranges = {}      # vector name -> (msb, lsb)
        self.instances = {}
        self.assigns = []     # (lhs bit, rhs bit)
        self.drivers = None

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xXzZ" else d * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{b.lower()}" for b in bits]


class Parser:
    def __init__(self, text):
        self.text = COMMENT.sub(lambda m: " " * len(m.group(0)), text)
        self.tokens = [(m.group(0), m.start(), m.end()) for m in TOKEN.finditer(self.text)]
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][0] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of netlist")
        token = self.tokens[self.position]
        if expected is not None and token[0] != expected:
            raise NetlistError(f"expected {expected!r}, found {token[0]!r} at offset {token[1]}")
        self.position += 1
        return token

    def modules(self):
        result = {}
        while self.peek() is not None:
            word = self.take()[0]
            if word != "module":
                raise NetlistError(f"expected module, found {word!r}")
            module = self.module()
            result[module.name] = module
        return result

    def module(self):
        module = Module(self.take()[0])
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()[0]
                if word not in (",", "input", "output", "inout", "wire"):
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word, start, _ = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                self.assignment(module)
            else:
                self.instance(module, word, start)
        return module

    def range(self):
        self.take("[")
        msb = int(self.take()[0])
        self.take(":")
        lsb = int(self.take()[0])
        self.take("]")
        return msb, lsb

    def declaration(self, module, kind):
        if self.peek() in ("wire", "reg"):
            self.take()
        span = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()[0]
            if span:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                for bit in module.bits(name):
                    module.direction[bit] = "output" if kind == "output" else "input"
            if self.take()[0] == ";":
                break

    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[0] == "}":
                    return bits
        self.take()
        if "'" in word:
            return constant_bits(word)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take()[0])
            if self.peek() == ":":
                self.take(":")
                low = int(self.take()[0])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        return module.bits(word)

    def assignment(self, module):
        lhs = self.expression(module)
        self.take("=")
        rhs = self.expression(module)
        self.take(";")
        if len(lhs) != len(rhs):
            raise NetlistError(f"assign of {len(rhs)} bits to {len(lhs)} in {module.name}")
        module.assigns.extend(zip(lhs, rhs))

    def instance(self, module, cell, start):
        if self.peek() == "#":
            raise NetlistError(f"parameters on {cell} are not expected in a netlist")
        name = self.take()[0]
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()[0]
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        end = self.take(";")[2]
        if name in module.instances:
            raise NetlistError(f"instance {name} twice in {module.name}")
        module.instances[name] = Instance(cell, name, pins, start, end)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    """A name as it must be written in a hierarchical reference."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Design:
    """Modules of one or more netlists, with the pin directions of the kit's cells."""

    def __init__(self, paths, cells):
        self.modules = {}
        self.texts = {}
        for path in paths:
            text = Path(path).read_text()
            self.texts[str(path)] = text
            try:
                for name, module in Parser(text).modules().items():
                    module.path = str(path)
                    self.modules[name] = module
            except NetlistError as error:
                raise NetlistError(f"{path}: {error}") from None
        self.cells = cells    # cell -> (ports, outputs)

    def outputs(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {p for p in module.ports if any(module.direction.get(b) == "output" for b in module.bits(p))}
        twin = re.sub(r"_(L|SL)$", "_R", cell)
        if twin not in self.cells:
            raise NetlistError(f"no model for cell {cell}")
        return self.cells[twin][1]

    def drivers(self, module):
        """bit -> (instance, pin, index) or ('port', bit) or ('assign', rhs bit)"""
        if module.drivers is not None:
            return module.drivers
        drivers = {}
        for bit, direction in module.direction.items():
            if direction == "input":
                drivers[bit] = ("port", bit)
        for lhs, rhs in module.assigns:
            drivers[lhs] = ("assign", rhs)
        for instance in module.instances.values():
            outputs = self.outputs(instance.cell)
            for pin, bits in instance.pins.items():
                if pin in outputs:
                    for index, bit in enumerate(bits):
                        if bit.startswith("1'b"):
                            continue
                        if bit in drivers:
                            raise NetlistError(f"{module.name}: net {bit} has two drivers")
                        drivers[bit] = (instance, pin, index)
        module.drivers = drivers
        return drivers

    def loads(self, module):
        loads = {}
        for instance in module.instances.values():
            outputs = self.outputs(instance.cell)
            for pin, bits in instance.pins.items():
                if pin not in outputs:
                    for index, bit in enumerate(bits):
                        loads.setdefault(bit, []).append((instance, pin, index))
        return loads
