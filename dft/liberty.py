import gzip
import re
from pathlib import Path

LIBRARY_GROUPS = ["SEQ", "INVBUF", "SIMPLE", "AO", "OA"]
LIBRARY_DATES = {"SEQ": "220123", "INVBUF": "220122", "SIMPLE": "211120", "AO": "211120", "OA": "211120"}
FLAVOURS = ["RVT", "LVT", "SLVT"]

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", re.M)
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", re.M)
ATTRIBUTE = re.compile(r"^\s*([a-z_]+)\s*:\s*\"?([^\";]*)\"?\s*;", re.M)
FF = re.compile(r"^\s*ff\s*\(([^)]*)\)\s*\{(.*?)\}", re.M | re.S)


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}        # pin -> expression tree, or None for a state pin
        self.flop = None         # {"state", "next", "clock", "clear", "preset"}
        self.clock_gate = None   # {"clock", "enable", "test", "output"}

    @property
    def pins(self):
        return self.inputs + list(self.outputs)


def library_files(flow_home, corner="TT"):
    root = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for flavour in FLAVOURS:
        for group in LIBRARY_GROUPS:
            name = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{LIBRARY_DATES[group]}.lib"
            path = root / name
            if not path.is_file():
                path = root / (name + ".gz")
            if not path.is_file():
                raise LibertyError(f"Liberty file {root / name} is missing")
            files.append(path)
    return files


def read_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return Path(path).read_text()


# expressions

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"function {text!r} not parsed at {position}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tree, rest = _or(tokens, 0)
    if rest != len(tokens):
        raise LibertyError(f"function {text!r} not parsed to its end")
    return tree


def _or(tokens, index):
    terms = []
    tree, index = _xor(tokens, index)
    terms.append(tree)
    while index < len(tokens) and tokens[index] in ("+", "|"):
        tree, index = _xor(tokens, index + 1)
        terms.append(tree)
    return (terms[0] if len(terms) == 1 else ("or", terms)), index


def _xor(tokens, index):
    terms = []
    tree, index = _and(tokens, index)
    terms.append(tree)
    while index < len(tokens) and tokens[index] == "^":
        tree, index = _and(tokens, index + 1)
        terms.append(tree)
    return (terms[0] if len(terms) == 1 else ("xor", terms)), index


def _and(tokens, index):
    terms = []
    tree, index = _unary(tokens, index)
    terms.append(tree)
    while index < len(tokens):
        if tokens[index] in ("*", "&"):
            tree, index = _unary(tokens, index + 1)
        elif tokens[index] == "(" or tokens[index] == "!" or re.match(r"[A-Za-z_01]", tokens[index]):
            tree, index = _unary(tokens, index)
        else:
            break
        terms.append(tree)
    return (terms[0] if len(terms) == 1 else ("and", terms)), index


def _unary(tokens, index):
    if index >= len(tokens):
        raise LibertyError("function ends early")
    token = tokens[index]
    if token == "!":
        tree, index = _unary(tokens, index + 1)
        tree = ("not", tree)
    elif token == "(":
        tree, index = _or(tokens, index + 1)
        if index >= len(tokens) or tokens[index] != ")":
            raise LibertyError("unbalanced parenthesis in function")
        index += 1
    elif token in ("0", "1"):
        tree, index = ("const", int(token)), index + 1
    elif re.match(r"[A-Za-z_]", token):
        tree, index = ("var", token), index + 1
    else:
        raise LibertyError(f"unexpected {token!r} in function")
    while index < len(tokens) and tokens[index] == "'":
        tree = ("not", tree)
        index += 1
    return tree, index


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(term, values) for term in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] == "not":
        variables(tree[1], found)
    elif tree[0] in ("and", "or", "xor"):
        for term in tree[1]:
            variables(term, found)
    return found


# cells

def _cell_blocks(text):
    starts = [m for m in CELL.finditer(text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        yield match.group(1), text[match.end():end]


def _pin_blocks(body):
    starts = [m for m in PIN.finditer(body)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(body)
        yield match.group(1), body[match.end():end]


def _attributes(block):
    # attributes of the group itself, before its first subgroup
    head = block.split("{", 1)[0]
    return {m.group(1): m.group(2).strip() for m in ATTRIBUTE.finditer(head)}


def read_cells(files, wanted):
    cells = {}
    for path in files:
        text = read_text(path)
        for name, body in _cell_blocks(text):
            if name not in wanted or name in cells:
                continue
            cell = Cell(name)
            head = _attributes(body)
            gate = "clock_gating_integrated_cell" in head
            if gate:
                cell.clock_gate = {}
            for pin, block in _pin_blocks(body):
                attributes = _attributes(block)
                direction = attributes.get("direction")
                if direction == "internal":
                    continue
                if direction == "input":
                    cell.inputs.append(pin)
                    if gate:
                        for key, role in (("clock_gate_clock_pin", "clock"), ("clock_gate_enable_pin", "enable"),
                                          ("clock_gate_test_pin", "test")):
                            if attributes.get(key) == "true":
                                cell.clock_gate[role] = pin
                elif direction == "output":
                    function = attributes.get("function")
                    cell.outputs[pin] = parse_function(function) if function else None
                    if gate and attributes.get("clock_gate_out_pin") == "true":
                        cell.clock_gate["output"] = pin
                else:
                    raise LibertyError(f"{path}: pin {pin} of {name} has direction {direction!r}")
            match = FF.search(body)
            if match:
                state = match.group(1).split(",")[0].strip()
                attributes = {m.group(1): m.group(2).strip() for m in ATTRIBUTE.finditer(match.group(2))}
                cell.flop = {
                    "state": state,
                    "next": parse_function(attributes["next_state"]),
                    "clock": attributes["clocked_on"].strip(),
                    "clear": parse_function(attributes["clear"]) if "clear" in attributes else None,
                    "preset": parse_function(attributes["preset"]) if "preset" in attributes else None,
                }
            if gate and set(cell.clock_gate) != {"clock", "enable", "test", "output"}:
                raise LibertyError(f"{path}: clock gate {name} lacks a pin role: {cell.clock_gate}")
            for pin, tree in cell.outputs.items():
                if tree is None and not gate:
                    raise LibertyError(f"{path}: output {pin} of {name} has no function")
            cells[name] = cell
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise LibertyError("no Liberty cell for " + ", ".join(missing[:10]))
    return cells
