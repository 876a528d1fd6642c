#!/usr/bin/env python3
"""Isolation strategies of the cluster's UPF against the clamp gates of its RTL, for every tile output that
reaches the always-on top."""

import argparse
import json
import os
import re
import sys


class CheckError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


# tokens

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<number>\d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-F_xXzZ?]+|\d[\d_]*)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>\+:|-:|<=|>=|==|!=|&&|\|\||<<|>>|::|\+\+|[()\[\]{};:,.=+\-*/%&|^~!?<>@\#])
""", re.X | re.S)

BASES = {"b": 2, "o": 8, "d": 10, "h": 16}


def tokenize(path, text):
    tokens, position, line = [], 0, 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: character {text[position]!r} not understood")
        kind = match.lastgroup
        if kind in ("name", "number", "symbol"):
            tokens.append((kind, match.group(), line))
        line += match.group().count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


def number(text, where):
    text = text.replace("_", "").replace(" ", "")
    if "'" not in text:
        return int(text), None
    size, value = text.split("'")
    value = value.lstrip("sS")
    if re.search(r"[xXzZ?]", value):
        raise CheckError(f"{where}: the literal {text} has unknown bits, which the check does not read")
    return int(value[1:], BASES[value[0].lower()]), int(size)


# parser

BINARY = {"*": 10, "/": 10, "%": 10, "+": 9, "-": 9, "<<": 8, ">>": 8, "<": 7, "<=": 7, ">": 7, ">=": 7,
          "==": 6, "!=": 6, "&": 5, "^": 4, "|": 3, "&&": 2, "||": 1}
UNARY = ("!", "~", "-", "+", "&", "|", "^")
KEYWORDS = {"always", "always_comb", "always_latch", "initial", "final", "function", "task", "generate",
            "if", "case", "typedef", "import", "struct", "enum", "reg", "integer", "int", "bit", "assert",
            "property", "interface", "begin", "end", "defparam", "parameter", "specify", "force", "release"}


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path, read(path))
        self.position = 0

    def peek(self, offset=0):
        return self.tokens[min(self.position + offset, len(self.tokens) - 1)][1]

    def kind(self, offset=0):
        return self.tokens[min(self.position + offset, len(self.tokens) - 1)][0]

    def where(self):
        return f"{self.path}:{self.tokens[self.position][2]}"

    def fail(self, message):
        raise CheckError(f"{self.where()}: {message}")

    def next(self):
        token = self.tokens[self.position]
        if token[0] == "end":
            self.fail("unexpected end of file")
        self.position += 1
        return token[1]

    def expect(self, text):
        if self.peek() != text:
            self.fail(f"{text!r} expected, found {self.peek()!r}")
        return self.next()

    def name(self):
        if self.kind() != "name":
            self.fail(f"a name expected, found {self.peek()!r}")
        return self.next()

    def accept(self, text):
        if self.peek() == text:
            self.position += 1
            return True
        return False

    # expressions

    def expression(self):
        condition = self.binary(1)
        if self.accept("?"):
            when_true = self.expression()
            self.expect(":")
            return ("cond", condition, when_true, self.expression())
        return condition

    def binary(self, level):
        left = self.unary()
        while self.kind() == "symbol" and BINARY.get(self.peek(), 0) >= level:
            operator = self.next()
            left = ("binary", operator, left, self.binary(BINARY[operator] + 1))
        return left

    def unary(self):
        if self.kind() == "symbol" and self.peek() in UNARY:
            return ("unary", self.next(), self.unary())
        return self.primary()

    def primary(self):
        where = self.where()
        if self.kind() == "number":
            value, width = number(self.next(), where)
            return ("number", value, width)
        if self.accept("("):
            inner = self.expression()
            self.expect(")")
            return inner
        if self.accept("{"):
            first = self.expression()
            if self.accept("{"):
                items = self.items_until("}")
                self.expect("}")
                self.expect("}")
                return ("repeat", first, items)
            items = [first]
            while self.accept(","):
                items.append(self.expression())
            self.expect("}")
            return ("concat", items)
        if self.kind() == "name":
            return self.selects(self.reference_name())
        self.fail(f"expression not understood at {self.peek()!r}")

    def reference_name(self):
        where = self.where()
        name = self.next()
        if self.accept("::"):
            return ("package", name, self.name(), where)
        if self.peek() == "(":
            self.fail(f"call of {name} not understood")
        return ("name", name, where)

    def items_until(self, closing):
        items = [self.expression()]
        while self.accept(","):
            items.append(self.expression())
        if self.peek() != closing:
            self.fail(f"{closing!r} expected, found {self.peek()!r}")
        return items

    def selects(self, base):
        while self.accept("["):
            first = self.expression()
            if self.accept("]"):
                base = ("select", base, "bit", first, None)
                continue
            kind = {":": "range", "+:": "up", "-:": "down"}.get(self.peek())
            if kind is None:
                self.fail(f"select not understood at {self.peek()!r}")
            self.next()
            base = ("select", base, kind, first, self.expression())
            self.expect("]")
        return base

    def lvalue(self):
        if self.accept("{"):
            items = [self.lvalue()]
            while self.accept(","):
                items.append(self.lvalue())
            self.expect("}")
            return ("concat", items)
        if self.kind() != "name":
            self.fail(f"assignment target expected, found {self.peek()!r}")
        return self.selects(("name", self.next(), self.where()))

    # declarations

    def dimensions(self):
        dimensions = []
        while self.accept("["):
            high = self.expression()
            self.expect(":")
            low = self.expression()
            self.expect("]")
            dimensions.append((high, low))
        return dimensions

    def header(self):
        self.expect("module")
        module = {"name": self.name(), "path": self.path, "parameters": [], "ports": []}
        if self.accept("#"):
            self.expect("(")
            while True:
                self.accept("parameter")
                if self.peek() in ("int", "integer"):
                    self.next()
                where = self.where()
                name = self.name()
                self.expect("=")
                module["parameters"].append((name, self.expression(), where))
                if not self.accept(","):
                    break
            self.expect(")")
        self.expect("(")
        direction = None
        while True:
            if self.peek() in ("input", "output", "inout"):
                direction = self.next()
            elif direction is None:
                self.fail(f"port direction expected, found {self.peek()!r}")
            if self.peek() in ("logic", "wire"):
                self.next()
            dimensions = self.dimensions()
            module["ports"].append({"name": self.name(), "direction": direction, "dimensions": dimensions})
            if self.peek() == "[":
                self.fail("unpacked port dimensions are not understood")
            if not self.accept(","):
                break
        self.expect(")")
        self.expect(";")
        return module

    def module(self):
        module = self.header()
        module["items"] = self.block_items(("endmodule",))
        self.expect("endmodule")
        return module

    def block_items(self, closing):
        items = []
        while self.peek() not in closing:
            items.append(self.item())
        return items

    def item(self):
        where = self.where()
        word = self.peek()
        if self.kind() != "name" or word in KEYWORDS:
            self.fail(f"statement not understood at {word!r}")
        if word == "localparam":
            self.next()
            if self.peek() in ("int", "integer"):
                self.next()
            constants = []
            while True:
                name = self.name()
                self.expect("=")
                constants.append((name, self.expression()))
                if not self.accept(","):
                    break
            self.expect(";")
            return ("localparam", constants, where)
        if word in ("logic", "wire"):
            self.next()
            dimensions = self.dimensions()
            names = [self.name()]
            while self.accept(","):
                names.append(self.name())
            if self.peek() != ";":
                self.fail(f"declaration not understood at {self.peek()!r}")
            self.next()
            return ("declare", dimensions, names, where)
        if word == "genvar":
            self.next()
            names = [self.name()]
            while self.accept(","):
                names.append(self.name())
            self.expect(";")
            return ("genvar", names, where)
        if word == "assign":
            self.next()
            target = self.lvalue()
            self.expect("=")
            value = self.expression()
            self.expect(";")
            return ("assign", target, value, where)
        if word == "always_ff":
            self.next()
            self.expect("@")
            self.expect("(")
            while True:
                if self.peek() not in ("posedge", "negedge"):
                    self.fail(f"clock edge expected, found {self.peek()!r}")
                self.next()
                self.name()
                if not (self.accept("or") or self.accept(",")):
                    break
            self.expect(")")
            return ("always_ff", self.statement(), where)
        if word == "for":
            return self.generate_for()
        if self.kind(1) == "name" or self.peek(1) == "#":
            return self.instance()
        self.fail(f"statement not understood at {word!r}")

    def generate_for(self):
        where = self.where()
        self.expect("for")
        self.expect("(")
        self.accept("genvar")
        variable = self.name()
        self.expect("=")
        start = self.expression()
        self.expect(";")
        if self.name() != variable or self.peek() not in ("<", "<="):
            self.fail(f"loop condition on {variable} not understood")
        inclusive = self.next() == "<="
        stop = self.expression()
        self.expect(";")
        if self.name() != variable or not self.accept("++"):
            self.fail(f"loop step of {variable} not understood")
        self.expect(")")
        self.expect("begin")
        label = self.name() if self.accept(":") else None
        if label is None:
            self.fail("generate loops need a label")
        body = self.block_items(("end",))
        self.expect("end")
        if self.accept(":") and self.name() != label:
            self.fail(f"end label differs from {label}")
        return ("for", variable, start, stop, inclusive, label, body, where)

    def instance(self):
        where = self.where()
        module = self.name()
        parameters = []
        if self.accept("#"):
            self.expect("(")
            parameters = self.connections()
            self.expect(")")
        name = self.name()
        self.expect("(")
        connections = self.connections() if self.peek() != ")" else []
        self.expect(")")
        self.expect(";")
        return ("instance", module, parameters, name, connections, where)

    def connections(self):
        connections = []
        while True:
            if not self.accept("."):
                self.fail(f"named connection expected, found {self.peek()!r}")
            port = self.name()
            self.expect("(")
            value = None if self.peek() == ")" else self.expression()
            self.expect(")")
            connections.append((port, value))
            if not self.accept(","):
                return connections

    def statement(self):
        if self.accept("begin"):
            label = self.name() if self.accept(":") else None
            body = []
            while self.peek() != "end":
                body.append(self.statement())
            self.expect("end")
            if label and self.accept(":"):
                self.name()
            return ("block", body)
        if self.accept("if"):
            self.expect("(")
            condition = self.expression()
            self.expect(")")
            when_true = self.statement()
            when_false = self.statement() if self.accept("else") else None
            return ("if", condition, when_true, when_false)
        if self.kind() == "name" and self.peek() not in ("case", "for", "while", "unique", "priority"):
            where = self.where()
            target = self.lvalue()
            if not self.accept("<="):
                self.fail(f"only non-blocking assignments are understood in always_ff, found {self.peek()!r}")
            value = self.expression()
            self.expect(";")
            return ("nonblocking", target, value, where)
        self.fail(f"statement not understood at {self.peek()!r}")


def parse_modules(path):
    parser = Parser(path)
    modules = {}
    while parser.kind() != "end":
        if parser.peek() != "module":
            parser.fail(f"'module' expected, found {parser.peek()!r}")
        module = parser.module()
        modules[module["name"]] = module
    return modules


def parse_header(path, name):
    """Ports of one module, read from its header alone."""
    parser = Parser(path)
    while parser.kind() != "end":
        if parser.peek() == "module" and parser.peek(1) == name:
            return parser.header()
        parser.position += 1
    raise CheckError(f"{path} holds no module {name}")


# bit nodes: ("bit", signal, position), ("const", value), ("not", node), ("and", nodes), ("or", nodes),
# ("mux", select, when_true, when_false), ("op", operator, nodes), ("pin", instance, port, position)

ZERO = ("const", 0)


def gate(kind, left, right):
    terms = []
    for node in (left, right):
        terms.extend(node[1] if node[0] == kind else [node])
    return (kind, tuple(terms))


def single(bits):
    return bits[0] if len(bits) == 1 else ("op", "any", tuple(bits))


def fit(bits, width):
    return bits[:width] + [ZERO] * (width - len(bits))


class Scope:
    def __init__(self, design, prefix, parent=None, module=None):
        self.design = design
        self.prefix = prefix
        self.parent = parent
        self.module = module if module else parent.module
        self.constants = {}
        self.signals = {}

    def lookup(self, name, where):
        scope = self
        while scope:
            if name in scope.constants:
                value = scope.constants[name]
                if callable(value):
                    value = scope.constants[name] = value()
                return "constant", value
            if name in scope.signals:
                return "signal", scope.signals[name]
            scope = scope.parent
        raise CheckError(f"{where}: {name} is not declared")

    def constant(self, expression):
        kind = expression[0]
        if kind == "number":
            return expression[1]
        if kind == "name":
            found, value = self.lookup(expression[1], expression[2])
            if found != "constant":
                raise CheckError(f"{expression[2]}: {expression[1]} is a signal where a constant is needed")
            return value
        if kind == "package":
            raise CheckError(f"{expression[3]}: the package constant {expression[1]}::{expression[2]} is not read")
        if kind == "unary" and expression[1] in ("-", "+", "!", "~"):
            value = self.constant(expression[2])
            return {"-": -value, "+": value, "!": int(not value), "~": ~value}[expression[1]]
        if kind == "binary":
            left, right = self.constant(expression[2]), self.constant(expression[3])
            operator = expression[1]
            if operator in ("/", "%") and right == 0:
                raise CheckError(f"division by zero in a constant of {self.module['path']}")
            return {
                "*": lambda: left * right, "/": lambda: int(left / right), "%": lambda: left % right,
                "+": lambda: left + right, "-": lambda: left - right, "<<": lambda: left << right,
                ">>": lambda: left >> right, "<": lambda: int(left < right), "<=": lambda: int(left <= right),
                ">": lambda: int(left > right), ">=": lambda: int(left >= right), "==": lambda: int(left == right),
                "!=": lambda: int(left != right), "&": lambda: left & right, "^": lambda: left ^ right,
                "|": lambda: left | right, "&&": lambda: int(bool(left and right)),
                "||": lambda: int(bool(left or right)),
            }[operator]()
        if kind == "cond":
            return self.constant(expression[2] if self.constant(expression[1]) else expression[3])
        return self.not_constant(expression)

    def not_constant(self, expression):
        raise CheckError(f"a constant of {self.module['path']} is not understood: {expression[0]}")

    def declare(self, name, dimensions, where, direction=None):
        if name in self.signals:
            raise CheckError(f"{where}: {name} is declared twice")
        ranges = []
        for high, low in dimensions:
            high, low = self.constant(high), self.constant(low)
            if high < low:
                raise CheckError(f"{where}: ascending range [{high}:{low}] of {name} is not understood")
            ranges.append((high, low))
        full = self.prefix + name
        self.signals[name] = full
        self.design.signals[full] = {"ranges": ranges, "width": product(high - low + 1 for high, low in ranges),
                                     "direction": direction}

    # references

    def reference(self, expression):
        """Signal and bit positions, least significant first, of a name with its selects."""
        selects = []
        while expression[0] == "select":
            selects.append(expression[2:])
            expression = expression[1]
        if expression[0] != "name":
            raise CheckError(f"select of a {expression[0]} is not understood in {self.module['path']}")
        where = expression[2]
        found, full = self.lookup(expression[1], where)
        if found != "signal":
            raise CheckError(f"{where}: select of the constant {expression[1]} is not understood")
        ranges = list(self.design.signals[full]["ranges"])
        offset, width = 0, self.design.signals[full]["width"]
        for index, (kind, first, second) in enumerate(reversed(selects)):
            if not ranges:
                raise CheckError(f"{where}: {expression[1]} has no dimension left to select")
            high, low = ranges.pop(0)
            element = product(top - bottom + 1 for top, bottom in ranges)
            if kind == "bit":
                start = stop = self.constant(first)
            elif kind == "range":
                stop, start = self.constant(first), self.constant(second)
            elif kind == "up":
                start = self.constant(first)
                stop = start + self.constant(second) - 1
            else:
                stop = self.constant(first)
                start = stop - self.constant(second) + 1
            if not low <= start <= stop <= high:
                raise CheckError(f"{where}: select [{stop}:{start}] of {expression[1]} is outside [{high}:{low}]")
            if kind != "bit" and index != len(selects) - 1:
                raise CheckError(f"{where}: a select after a part select of {expression[1]} is not understood")
            offset += (start - low) * element
            width = (stop - start + 1) * element
        return full, list(range(offset, offset + width))

    def target(self, expression):
        if expression[0] == "concat":
            bits = []
            for item in reversed(expression[1]):
                bits.extend(self.target(item))
            return bits
        full, positions = self.reference(expression)
        return [(full, position) for position in positions]

    def bits(self, expression):
        kind = expression[0]
        if kind == "number":
            value, width = expression[1], expression[2] or 32
            return [("const", (value >> index) & 1) for index in range(width)]
        if kind == "name" and self.lookup(expression[1], expression[2])[0] == "constant":
            value = self.constant(expression)
            return [("const", (value >> index) & 1) for index in range(32)]
        if kind in ("name", "select"):
            full, positions = self.reference(expression)
            return [("bit", full, position) for position in positions]
        if kind == "package":
            raise CheckError(f"{expression[3]}: the package constant {expression[1]}::{expression[2]} is not read")
        if kind == "concat":
            bits = []
            for item in reversed(expression[1]):
                bits.extend(self.bits(item))
            return bits
        if kind == "repeat":
            inner = self.bits(("concat", expression[2]))
            return inner * self.constant(expression[1])
        if kind == "unary":
            operator, operand = expression[1], self.bits(expression[2])
            if operator == "!":
                return [("not", single(operand))]
            if operator == "~":
                return [("not", bit) for bit in operand]
            if operator in ("&", "|", "^"):
                return [("op", "reduce" + operator, tuple(operand))]
            return [("op", operator, tuple(operand))] * len(operand)
        if kind == "binary":
            operator, left, right = expression[1], self.bits(expression[2]), self.bits(expression[3])
            width = max(len(left), len(right))
            if operator in ("&", "|"):
                kind = "and" if operator == "&" else "or"
                return [gate(kind, a, b) for a, b in zip(fit(left, width), fit(right, width))]
            if operator in ("&&", "||"):
                return [gate("and" if operator == "&&" else "or", single(left), single(right))]
            if operator == "^":
                return [("op", "^", (a, b)) for a, b in zip(fit(left, width), fit(right, width))]
            operands = tuple(left + right)
            if operator in ("<", "<=", ">", ">=", "==", "!="):
                return [("op", operator, operands)]
            return [("op", operator, operands)] * width
        if kind == "cond":
            select = single(self.bits(expression[1]))
            when_true, when_false = self.bits(expression[2]), self.bits(expression[3])
            width = max(len(when_true), len(when_false))
            return [("mux", select, a, b) for a, b in zip(fit(when_true, width), fit(when_false, width))]
        raise CheckError(f"expression {kind} not understood in {self.module['path']}")


def product(values):
    result = 1
    for value in values:
        result *= value
    return result


class Design:
    """The top flattened to bits: drivers of every bit, and the instance pins that read bits."""

    def __init__(self, modules, headers):
        self.modules = modules
        self.headers = headers
        self.signals = {}
        self.drivers = {}
        self.pin_reads = []
        self.instances = {}

    def drive(self, bit, kind, node, where):
        if bit in self.drivers:
            raise CheckError(f"{where}: {self.label(*bit)} has a second driver")
        self.drivers[bit] = (kind, node, where)

    def label(self, full, position):
        ranges = self.signals[full]["ranges"]
        indices = []
        for high, low in reversed(ranges):
            size = high - low + 1
            indices.append(low + position % size)
            position //= size
        return full + "".join(f"[{index}]" for index in reversed(indices))

    def elaborate(self, module, prefix, overrides, top=False):
        scope = Scope(self, prefix, module=module)
        names = {name for name, _, _ in module["parameters"]}
        for name in overrides:
            if name not in names:
                raise CheckError(f"{module['name']} has no parameter {name}")
        for name, default, where in module["parameters"]:
            if name in overrides:
                scope.constants[name] = overrides[name]
            else:
                scope.constants[name] = (lambda expression=default: scope.constant(expression))
        for port in module["ports"]:
            scope.declare(port["name"], port["dimensions"], module["path"], port["direction"] if top else None)
        self.items(scope, module["items"])
        return scope

    def items(self, scope, items):
        for item in items:
            if item[0] == "localparam":
                for name, expression in item[1]:
                    if name in scope.constants:
                        raise CheckError(f"{item[2]}: {name} is declared twice")
                    scope.constants[name] = scope.constant(expression)
            elif item[0] == "declare":
                for name in item[2]:
                    scope.declare(name, item[1], item[3])
        for item in items:
            kind = item[0]
            if kind in ("localparam", "declare", "genvar"):
                continue
            if kind == "assign":
                self.assign(scope, item[1], item[2], item[3], "wire")
            elif kind == "always_ff":
                values = self.statement(scope, item[1], {})
                for bit, node in values.items():
                    self.drive(bit, "register", node, item[2])
            elif kind == "for":
                self.loop(scope, item)
            elif kind == "instance":
                self.instance(scope, item)
            else:
                raise CheckError(f"{item[-1]}: {kind} not understood")

    def loop(self, scope, item):
        _, variable, start, stop, inclusive, label, body, where = item
        value, last = scope.constant(start), scope.constant(stop)
        while value < last or (inclusive and value == last):
            inner = Scope(self, f"{scope.prefix}{label}[{value}].", parent=scope)
            inner.constants[variable] = value
            self.items(inner, body)
            value += 1

    def assign(self, scope, target, value, where, kind):
        bits = scope.target(target)
        for bit, node in zip(bits, fit(scope.bits(value), len(bits))):
            self.drive(bit, kind, node, where)

    def statement(self, scope, statement, values):
        kind = statement[0]
        if kind == "block":
            for inner in statement[1]:
                values = self.statement(scope, inner, values)
            return values
        if kind == "nonblocking":
            bits = scope.target(statement[1])
            values = dict(values)
            values.update(zip(bits, fit(scope.bits(statement[2]), len(bits))))
            return values
        if kind == "if":
            select = single(scope.bits(statement[1]))
            when_true = self.statement(scope, statement[2], values)
            when_false = self.statement(scope, statement[3], values) if statement[3] else values
            merged = {}
            for bit in set(when_true) | set(when_false):
                hold = ("bit",) + bit
                merged[bit] = ("mux", select, when_true.get(bit, hold), when_false.get(bit, hold))
            return merged
        raise CheckError(f"statement {kind} not understood")

    def instance(self, scope, item):
        _, module_name, parameters, name, connections, where = item
        full = scope.prefix + name
        seen = set()
        for port, _ in connections:
            if port in seen:
                raise CheckError(f"{where}: {name} connects {port} twice")
            seen.add(port)
        if module_name in self.modules:
            overrides = {parameter: scope.constant(value) for parameter, value in parameters}
            child = self.elaborate(self.modules[module_name], full + ".", overrides)
            ports = {port["name"]: port for port in self.modules[module_name]["ports"]}
            for port, value in connections:
                if port not in ports:
                    raise CheckError(f"{where}: {module_name} has no port {port}")
                if value is None:
                    continue
                inner = [(child.signals[port], position)
                         for position in range(self.signals[child.signals[port]]["width"])]
                if ports[port]["direction"] == "input":
                    outer = scope.bits(value)
                    if len(outer) != len(inner):
                        raise CheckError(f"{where}: {name}.{port} is {len(inner)} bits wide, its connection "
                                         f"{len(outer)}")
                    for bit, node in zip(inner, outer):
                        self.drive(bit, "wire", node, where)
                elif ports[port]["direction"] == "output":
                    outer = scope.target(value)
                    if len(outer) != len(inner):
                        raise CheckError(f"{where}: {name}.{port} is {len(inner)} bits wide, its connection "
                                         f"{len(outer)}")
                    for bit, source in zip(outer, inner):
                        self.drive(bit, "wire", ("bit",) + source, where)
                else:
                    raise CheckError(f"{where}: the {ports[port]['direction']} port {module_name}.{port} "
                                     "is not understood")
            return
        header = self.headers.get(module_name)
        self.instances[full] = {"module": module_name, "known": header is not None}
        if header is None:
            # the direction of these ports is not read, so each is taken as an input, and a tile
            # output that reaches one counts as entering the top unclamped
            for port, value in connections:
                if value is not None:
                    for position, node in enumerate(scope.bits(value)):
                        self.pin_reads.append((full, port, position, node))
            return
        ports = {port["name"]: port for port in header["ports"]}
        self.instances[full]["connections"] = {}
        for port, value in connections:
            if port not in ports:
                raise CheckError(f"{where}: {module_name} has no port {port}")
            if value is None:
                continue
            width = product(scope.constant(high) - scope.constant(low) + 1
                            for high, low in ports[port]["dimensions"]) if ports[port]["dimensions"] else 1
            if ports[port]["direction"] == "output":
                outer = scope.target(value)
                if len(outer) != width:
                    raise CheckError(f"{where}: {name}.{port} is {width} bits wide, its connection {len(outer)}")
                for position, bit in enumerate(outer):
                    self.drive(bit, "wire", ("pin", full, port, position), where)
                self.instances[full]["connections"][port] = outer
            elif ports[port]["direction"] == "input":
                outer = scope.bits(value)
                if len(outer) != width:
                    raise CheckError(f"{where}: {name}.{port} is {width} bits wide, its connection {len(outer)}")
                for position, node in enumerate(outer):
                    self.pin_reads.append((full, port, position, node))
            else:
                raise CheckError(f"{where}: the {ports[port]['direction']} port {module_name}.{port} "
                                 "is not understood")


def leaves(node):
    if node[0] == "bit":
        yield node[1:]
    elif node[0] == "not":
        yield from leaves(node[1])
    elif node[0] in ("and", "or"):
        for term in node[1]:
            yield from leaves(term)
    elif node[0] == "op":
        for term in node[2]:
            yield from leaves(term)
    elif node[0] == "mux":
        for term in node[1:]:
            yield from leaves(term)


def read_rtl(folder):
    cluster = os.path.join(folder, "cluster", "cluster.sv")
    band = os.path.join(folder, "cluster", "boundary_band.sv")
    tile = os.path.join(folder, "tile", "tile.sv")
    modules = parse_modules(cluster)
    modules.update(parse_modules(band))
    if "cluster" not in modules or "boundary_band" not in modules:
        raise CheckError(f"{folder} lacks the module cluster or boundary_band")
    headers = {"tile": parse_header(tile, "tile")}
    top = modules.pop("cluster")
    design = Design(modules, headers)
    design.elaborate(top, "", {}, top=True)
    design.outputs = {name for name, signal in design.signals.items() if signal["direction"] == "output"}
    design.readers = {}
    for bit, (kind, node, where) in design.drivers.items():
        for leaf in set(leaves(node)):
            design.readers.setdefault(leaf, []).append(bit)
    design.pin_readers = {}
    for instance, port, position, node in design.pin_reads:
        for leaf in set(leaves(node)):
            design.pin_readers.setdefault(leaf, []).append((instance, port, position))
    return design


# clamps in the RTL

def find_gate(node, bit):
    """The AND or OR that takes the bit as a direct input, reached through the data inputs of muxes
    alone (a register's reset, for one)."""
    if node[0] in ("and", "or") and ("bit",) + bit in node[1]:
        return node
    if node[0] == "mux" and bit not in set(leaves(node[1])):
        for arm in node[2:]:
            found = find_gate(arm, bit)
            if found:
                return found
    return None


def source(design, bit):
    """The bit that a chain of plain wires starts from."""
    seen = set()
    while bit not in seen:
        seen.add(bit)
        kind, node, _ = design.drivers.get(bit, (None, None, None))
        if kind != "wire" or node[0] != "bit":
            return bit
        bit = node[1:]
    return bit


def scope_of(name):
    return name.split(".")[0] if "." in name else "the top"


def entries(design, start, clamp_net, domain_of, own_domain):
    """Where one tile output bit enters logic outside its domain, and how it is gated there."""
    found, stays, frontier, seen = [], [], [start], set()
    while frontier:
        bit = frontier.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for instance, port, position in design.pin_readers.get(bit, []):
            domain = domain_of(instance)
            if domain == own_domain:
                stays.append(f"{instance}/{port}")
            else:
                found.append(("open", f"{instance}/{port} ({design.instances[instance]['module']})"))
        for target in design.readers.get(bit, []):
            kind, node, where = design.drivers[target]
            if kind == "wire" and node == ("bit",) + bit:
                if target[0] in design.outputs:
                    found.append(("open", f"the port {design.label(*target)}"))
                else:
                    frontier.append(target)
                continue
            found.append(classify(design, bit, target, kind, node, where, clamp_net))
    return found, stays


def classify(design, bit, target, kind, node, where, clamp_net):
    place = f"{scope_of(target[0])} ({where})"
    gate_node = find_gate(node, bit)
    if gate_node is None and kind == "register" and node == ("bit",) + bit:
        return ("open", f"a register in {place}")
    if gate_node is None:
        return ("open", f"logic other than a clamp gate in {place}")
    candidates, others = [], []
    for term in gate_node[1]:
        if term == ("bit",) + bit:
            continue
        inverted = term[0] == "not" and term[1][0] == "bit"
        if not inverted and term[0] != "bit":
            others.append("logic")
            continue
        root = source(design, term[1][1:] if inverted else term[1:])
        name = design.label(*root)
        if root[0] == clamp_net:
            # an inverted enable makes an AND clamp while high, a plain one an OR
            sense = "high" if inverted == (gate_node[0] == "and") else "low"
            candidates.append((name, sense, 0 if gate_node[0] == "and" else 1))
        else:
            others.append(("!" if inverted else "") + name)
    if len(candidates) != 1:
        return ("open", f"{gate_node[0].upper()} gate in {place} with {len(candidates)} bits of {clamp_net}")
    signal, sense, value = candidates[0]
    return ("clamp", signal, sense, value, gate_node[0].upper(), scope_of(target[0]), tuple(sorted(others)))


# UPF

UPF_COMMANDS = {
    "upf_version": None,
    "create_supply_port": None,
    "create_supply_net": None,
    "connect_supply_net": None,
    "add_port_state": None,
    "create_pst": None,
    "add_pst_state": None,
    "create_power_domain": ({"-include_scope"}, {"-elements"}),
    "set_domain_supply_net": (set(), {"-primary_power_net", "-primary_ground_net"}),
    "set_isolation": (set(), {"-domain", "-elements", "-isolation_power_net", "-isolation_ground_net",
                              "-clamp_value", "-isolation_signal", "-isolation_sense", "-location",
                              "-diff_supply_only"}),
    "set_isolation_control": (set(), {"-domain", "-isolation_signal", "-isolation_sense", "-location"}),
}


def read_upf(path):
    text = read(path)
    try:
        import tkinter
        tcl = tkinter.Tcl()
    except Exception as error:
        raise CheckError(f"{path} cannot be read: no Tcl through tkinter ({error})")
    calls = []

    def record(command, *words):
        calls.append((command, list(words)))
        return ""

    # a safe interpreter, with no file or process commands, runs the UPF and records its UPF commands
    tcl.eval("interp create -safe upf")
    tcl.createcommand("upf_record", record)
    for command in UPF_COMMANDS:
        tcl.eval(f"interp alias upf {command} {{}} upf_record {command}")
    code = int(tcl.call("interp", "eval", "upf", ("catch", text, "upf_message", "upf_options")))
    if code not in (0, 2):
        message = tcl.call("interp", "eval", "upf", "set upf_message")
        line = tcl.call("interp", "eval", "upf", "dict get $upf_options -errorline")
        raise CheckError(f"{path}:{line}: {message}")

    upf = {"domains": {}, "strategies": {}, "controls": {}}
    for command, words in calls:
        spec = UPF_COMMANDS[command]
        if spec is None:
            continue
        flags, valued = spec
        if not words or words[0].startswith("-"):
            raise CheckError(f"{path}: {command} without a name")
        name, options, index = words[0], {}, 1
        while index < len(words):
            word = words[index]
            if word in flags:
                options[word] = True
                index += 1
            elif word in valued and index + 1 < len(words):
                if word in options:
                    raise CheckError(f"{path}: {command} {name} gives {word} twice")
                options[word] = words[index + 1]
                index += 2
            else:
                raise CheckError(f"{path}: {command} {name}: {word} is not read by this check")
        if command == "create_power_domain":
            domain = upf["domains"].setdefault(name, {})
            domain["scope"] = "-include_scope" in options
            domain["elements"] = list(tcl.splitlist(options.get("-elements", "")))
        elif command == "set_domain_supply_net":
            domain = upf["domains"].setdefault(name, {})
            domain["power"] = options.get("-primary_power_net")
            domain["ground"] = options.get("-primary_ground_net")
        elif command == "set_isolation":
            if name in upf["strategies"]:
                raise CheckError(f"{path}: strategy {name} is defined twice")
            options["-elements"] = list(tcl.splitlist(options.get("-elements", "")))
            upf["strategies"][name] = options
        else:
            upf["controls"][name] = options

    for name, options in upf["controls"].items():
        if name not in upf["strategies"]:
            raise CheckError(f"{path}: set_isolation_control {name} names no strategy")
        for key, value in options.items():
            if key in upf["strategies"][name] and upf["strategies"][name][key] != value:
                raise CheckError(f"{path}: {name} gives {key} in both set_isolation and set_isolation_control")
            upf["strategies"][name][key] = value
    scoped = [name for name, domain in upf["domains"].items() if domain.get("scope")]
    if len(scoped) != 1:
        raise CheckError(f"{path}: {len(scoped)} domains include the scope, one is needed")
    for name, domain in upf["domains"].items():
        if "elements" not in domain or not domain.get("power") or not domain.get("ground"):
            raise CheckError(f"{path}: domain {name} lacks its elements or its primary supplies")
    upf["top"] = scoped[0]
    return upf


# comparison

def check(upf_path, rtl, clamp_net, report=print):
    upf = read_upf(upf_path)
    design = read_rtl(rtl)
    top = upf["domains"][upf["top"]]

    member = {}
    for name, domain in upf["domains"].items():
        for element in domain["elements"]:
            if element not in design.instances:
                raise CheckError(f"{upf_path}: element {element} of {name} is no instance of the top in {rtl}")
            if not design.instances[element]["known"]:
                raise CheckError(f"{upf_path}: element {element} of {name} is a {design.instances[element]['module']}, "
                                 "whose ports this check does not read")
            member[element] = name

    def domain_of(instance):
        return member.get(instance, upf["top"])

    named = {}
    stray = []
    for strategy, options in sorted(upf["strategies"].items()):
        if not options["-elements"]:
            stray.append(f"strategy {strategy} names no element")
        for element in options["-elements"]:
            named.setdefault(element, []).append(strategy)

    lines, entering, bits_in = [], 0, 0
    outputs = []
    for instance in sorted(member):
        header = design.headers[design.instances[instance]["module"]]
        for port in header["ports"]:
            if port["direction"] == "output":
                outputs.append((instance, port["name"]))
    checked = set()
    for instance, port in outputs:
        element = f"{instance}/{port}"
        checked.add(element)
        strategies = named.get(element, [])
        bits = design.instances[instance]["connections"].get(port, [])
        found, stays = [], set()
        for start in bits:
            bit_entries, bit_stays = entries(design, start, clamp_net, domain_of, member[instance])
            found.append(bit_entries)
            stays.update(bit_stays)
        entered = [position for position, bit_entries in enumerate(found) if bit_entries]
        problems = []
        if not entered:
            where = f"stays in {member[instance]}" + (f" ({', '.join(sorted(stays))})" if stays else ", unread")
            if strategies:
                where += f", yet strategy {', '.join(strategies)} names it"
            lines.append((not strategies, f"{element}: {where}"))
            continue
        entering += 1
        bits_in += len(entered)
        clamps = {entry for bit_entries in found for entry in bit_entries if entry[0] == "clamp"}
        opened = sorted({entry[1] for bit_entries in found for entry in bit_entries if entry[0] == "open"})
        if opened:
            problems.append(f"enters the top unclamped through {', '.join(opened[:3])}")
        if len(entered) != len(bits):
            problems.append(f"{len(entered)} of its {len(bits)} bits {'enters' if len(entered) == 1 else 'enter'} "
                            "the top")
        if len(clamps) > 1 or any(len([e for e in bit_entries if e[0] == "clamp"]) > 1 for bit_entries in found):
            problems.append("is clamped by " + ", ".join(sorted(f"{entry[1]} in {entry[5]}" for entry in clamps)))
        gated = ""
        if len(clamps) == 1:
            _, signal, sense, value, kind, place, others = next(iter(clamps))
            also = f", with {' and '.join(others)}" if others else ""
            gated = f"clamped by {signal} ({kind}, {value} while {sense}{also}) in {place}"
            if not strategies:
                problems.append(f"{gated}, no strategy names it")
            elif len(strategies) > 1:
                problems.append(f"{gated}, named by strategies {', '.join(strategies)}")
            else:
                options = upf["strategies"][strategies[0]]
                expected = {
                    "-isolation_signal": signal, "-isolation_sense": sense, "-clamp_value": str(value),
                    "-domain": member[instance], "-location": "parent",
                    "-isolation_power_net": top["power"], "-isolation_ground_net": top["ground"],
                }
                wrong = []
                for key, want in expected.items():
                    have = options.get(key)
                    if have is None:
                        wrong.append(f"no {key}")
                    elif have.replace(" ", "") != want:
                        wrong.append(f"{key} {have}")
                if wrong:
                    problems.append(f"{gated}, strategy {strategies[0]} has {', '.join(wrong)}")
        if problems:
            lines.append((False, f"{element}: " + "; ".join(problems)))
        else:
            lines.append((True, f"{element}: {gated}, strategy {strategies[0]}"))

    for element, strategies in sorted(named.items()):
        if element not in checked:
            stray.append(f"strategy {', '.join(strategies)} names {element}, which is no output of a switched "
                         "instance")
    for ok, text in lines:
        report(f"{'pass' if ok else 'FAIL'} {text}")
    for text in stray:
        report(f"FAIL {text}")
    failures = [text for ok, text in lines if not ok] + stray
    report(f"upf_clamps: {len(outputs)} tile outputs, {entering} enter the top ({bits_in} bits), "
           f"{len(outputs) - entering} stay in their domain; {len(upf['strategies'])} isolation strategies; "
           f"{len(failures)} failed")
    return failures


def run_faults(args):
    try:
        cases = json.loads(read(args.faults))
    except json.JSONDecodeError as error:
        raise CheckError(f"{args.faults}: {error}")
    passed = failed = 0
    for case in cases:
        try:
            messages = check(case["upf"], args.rtl, args.clamp_net, report=lambda line: None)
            error = None
        except CheckError as problem:
            messages, error = [], str(problem)
        missing = [text for text in case["expect"] if not any(text in message for message in messages)]
        other = [message for message in messages if not any(text in message for text in case["expect"])]
        caught = error is None and messages and not missing and not other
        if caught:
            print(f"pass {case['name']}: the check fails on {case['upf']} with {len(messages)} "
                  f"failure{'s' if len(messages) > 1 else ''}")
            for text in case["expect"]:
                print(f"    FAIL {next(message for message in messages if text in message)}")
        elif error:
            print(f"FAIL {case['name']}: the check could not run: {error}")
        elif missing:
            print(f"FAIL {case['name']}: the check {'fails' if messages else 'passes'} on {case['upf']}, "
                  f"without {missing[0]!r}")
            for message in messages[:3]:
                print(f"    {message}")
        else:
            print(f"FAIL {case['name']}: the check fails on {case['upf']} also with {other[0]!r}")
        passed += bool(caught)
        failed += not caught
    print(f"{passed} planted UPFs failed as expected, {failed} did not")
    return 1 if failed or not cases else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--upf", default="upf/cluster.upf")
    parser.add_argument("--rtl", default="rtl", help="folder with cluster/ and tile/ of the RTL")
    parser.add_argument("--clamp-net", default="clamp", help="the top's clamp enable from the power controller")
    parser.add_argument("--faults", help="planted UPFs, each of which must fail with its messages")
    args = parser.parse_args()
    try:
        if args.faults:
            return run_faults(args)
        return 1 if check(args.upf, args.rtl, args.clamp_net) else 0
    except CheckError as error:
        print(f"FAIL {error}")
        print("upf_clamps: the check could not run")
        return 1


if __name__ == "__main__":
    sys.exit(main())
