#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "dft"))

from netlist import Design, NetlistError, plain  # noqa: E402
from scan_chains import Tracer  # noqa: E402
import liberty  # noqa: E402
import sim_cells  # noqa: E402

CLOCKS = {"cluster": ["fab_clk", "apb_clk"], "tile": ["fab_clk"]}
# values of the test pins in capture; scan_in is left unknown
TEST_PINS = {
    "cluster": {"test_mode": 1, "scan_en": 0, "fab_rst_n": 1, "apb_rst_n": 1},
    "tile": {"scan_en": 0, "rst_n": 1},
}
SCAN_OUTPUT = "scan_out"
SCAN_INPUT = "scan_in"
# the power controller's flip-flops behind the clamp and band reset overrides (review T-3)
CLAMP_FLOPS = ("u_power.clamp_on[", "u_power.band_reset_on[")
# the clamp pattern: fab_rst_n asserted and test_mode low for one fab_clk pulse, band registers and
# the tile chains' outputs observed
CLAMP_PINS = {"test_mode": 0, "scan_en": 0, "fab_rst_n": 0, "apb_rst_n": 1}
CLAMP_DESCRIPTION = ROOT / "dft" / "clamp.json"
CLAMP_OUTPUTS = [f"scan_out[{k}]" for k in range(8)]


class ModelError(Exception):
    pass


class Flat:
    """The netlist flattened to leaf cells on numbered nets."""

    def __init__(self, design, top):
        self.design = design
        self.parent = []
        self.names = []
        self.constants = {}
        self.cells = []          # (path, cell, {pin: net})
        self.ports = {}          # top port bit -> net
        self.port_direction = {}
        module = design.modules[top]
        for bit, direction in module.direction.items():
            net = self.new(bit)
            self.ports[bit] = net
            self.port_direction[bit] = direction
        self.flatten(module, "", {bit: self.ports[bit] for bit in module.direction})
        self.canonical()

    def new(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def constant(self, value):
        if value not in self.constants:
            self.constants[value] = self.new(f"1'b{value}")
        return self.constants[value]

    def flatten(self, module, prefix, bound):
        local = dict(bound)

        def net(bit):
            if bit.startswith("1'b"):
                if bit[3] not in "01":
                    raise ModelError(f"{module.name}: constant {bit} is neither 0 nor 1")
                return self.constant(int(bit[3]))
            if bit not in local:
                local[bit] = self.new(prefix + bit)
            return local[bit]

        for lhs, rhs in module.assigns:
            self.union(net(lhs), net(rhs))
        for instance in module.instances.values():
            name = prefix + plain(instance.name)
            if instance.cell in self.design.modules:
                child = self.design.modules[instance.cell]
                binding = {}
                for pin, bits in instance.pins.items():
                    inner = child.bits(pin)
                    if len(inner) != len(bits):
                        raise ModelError(f"{name}: pin {pin} has {len(bits)} bits, {instance.cell} has {len(inner)}")
                    for inner_bit, bit in zip(inner, bits):
                        binding[inner_bit] = net(bit)
                self.flatten(child, name + ".", binding)
            else:
                pins = {}
                for pin, bits in instance.pins.items():
                    if len(bits) > 1:
                        raise ModelError(f"{name}: pin {pin} of {instance.cell} has {len(bits)} bits")
                    if bits:
                        pins[pin] = net(bits[0])
                self.cells.append((name, instance.cell, pins))

    def canonical(self):
        self.cells = [(path, cell, {pin: self.find(n) for pin, n in pins.items()}) for path, cell, pins in self.cells]
        self.ports = {bit: self.find(n) for bit, n in self.ports.items()}
        self.constants = {value: self.find(n) for value, n in self.constants.items()}


class Builder:
    def __init__(self):
        self.nodes = []
        self.inputs = []         # (node, kind, value, name)
        self.outputs = []        # (node, kind, name)

    def add(self, kind, fanins=()):
        for fanin in fanins:
            if fanin >= len(self.nodes):
                raise ModelError("a node refers to a later node")
        self.nodes.append((kind, tuple(fanins)))
        return len(self.nodes) - 1

    def expression(self, tree, pins):
        kind = tree[0]
        if kind == "var":
            return pins[tree[1]]
        if kind == "const":
            return self.add("C1" if tree[1] else "C0")
        if kind == "not":
            return self.add("N", [self.expression(tree[1], pins)])
        terms = [self.expression(term, pins) for term in tree[1]]
        return self.add({"and": "A", "or": "O", "xor": "X"}[kind], terms)

    def write(self, path, name):
        with open(path, "w") as handle:
            handle.write(f"# written by dft/model.py\nmodel {name} {len(self.nodes)}\n")
            for kind, fanins in self.nodes:
                handle.write(" ".join(["n", kind] + [str(f) for f in fanins]) + "\n")
            for node, kind, value, label in self.inputs:
                handle.write(f"i {node} {kind} {value} {label}\n")
            for node, kind, label in self.outputs:
                handle.write(f"o {node} {kind} {label}\n")


class Netlist:
    """Cells, drivers and loads of the flat netlist, with clock domains and the chains."""

    def __init__(self, args):
        self.level = args.level
        paths = [args.tile] + ([args.cluster] if args.level == "cluster" else [])
        for path in paths:
            if not Path(path).is_file():
                raise ModelError(f"netlist {path} is missing")
        cells = sim_cells.kit_modules(args.flow_home)
        try:
            self.design = Design(paths, cells)
        except NetlistError as error:
            raise ModelError(str(error)) from None
        self.flat = Flat(self.design, args.level)
        used = {cell for _, cell, _ in self.flat.cells}
        self.library = liberty.read_cells(liberty.library_files(args.flow_home), used)
        self.index()
        self.clocks()
        self.chains()

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for index, (path, name, pins) in enumerate(self.flat.cells):
            cell = self.library[name]
            for pin in cell.inputs:
                if pin in pins:
                    self.loads[pins[pin]].append((index, pin))
            for pin in cell.outputs:
                if pin in pins:
                    net = pins[pin]
                    if net in self.driver or net in self.flat.constants.values():
                        raise ModelError(f"net {self.flat.names[net]} has two drivers")
                    self.driver[net] = (index, pin)
        for bit, net in self.flat.ports.items():
            if self.flat.port_direction[bit] == "input":
                if net in self.driver:
                    raise ModelError(f"input {bit} is driven inside")
                self.driver[net] = ("port", bit)

    def kind(self, index):
        cell = self.library[self.flat.cells[index][1]]
        if cell.clock_gate:
            return "gate"
        if cell.flop:
            return "scan" if cell.flop["clear"] is None and cell.flop["preset"] is None else "nonscan"
        return "logic"

    def single_input(self, index):
        """For a buffer or inverter: (input pin, output pin, inverting)."""
        cell = self.library[self.flat.cells[index][1]]
        if cell.flop or cell.clock_gate or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            return None
        pin = cell.inputs[0]
        output, tree = next(iter(cell.outputs.items()))
        values = [liberty.evaluate(tree, {pin: v}) for v in (0, 1)]
        if values == [0, 1]:
            return pin, output, False
        if values == [1, 0]:
            return pin, output, True
        return None

    def clocks(self):
        """Clock nets from the clock ports through buffers, inverters and clock gates."""
        self.clock_net = {}
        self.clock_cells = set()
        self.clock_data = []
        for clock in CLOCKS[self.level]:
            start = self.flat.ports[clock]
            queue = [start]
            self.clock_net[start] = clock
            while queue:
                net = queue.pop()
                for index, pin in self.loads.get(net, []):
                    kind = self.kind(index)
                    pins = self.flat.cells[index][2]
                    cell = self.library[self.flat.cells[index][1]]
                    through = None
                    if kind == "gate" and pin == cell.clock_gate["clock"]:
                        through = pins.get(cell.clock_gate["output"])
                    elif kind in ("scan", "nonscan") and pin == cell.flop["clock"]:
                        continue
                    elif kind == "logic" and self.single_input(index):
                        through = pins.get(self.single_input(index)[1])
                    else:
                        self.clock_data.append((self.flat.cells[index][0], pin))
                        continue
                    self.clock_cells.add(index)
                    if through is not None and through not in self.clock_net:
                        self.clock_net[through] = clock
                        queue.append(through)

        # each flop's clock and the clock gates on its way
        self.flop_clock = {}
        self.flop_gates = {}
        for index, (path, name, pins) in enumerate(self.flat.cells):
            if self.kind(index) not in ("scan", "nonscan"):
                continue
            cell = self.library[name]
            net = pins.get(cell.flop["clock"])
            gates = []
            for _ in range(64):
                driver = self.driver.get(net)
                if driver is None:
                    raise ModelError(f"clock of {path} is undriven")
                if driver[0] == "port":
                    break
                gate_index, pin = driver
                if self.kind(gate_index) == "gate":
                    gates.append(gate_index)
                    gate = self.library[self.flat.cells[gate_index][1]]
                    net = self.flat.cells[gate_index][2][gate.clock_gate["clock"]]
                elif self.single_input(gate_index):
                    net = self.flat.cells[gate_index][2][self.single_input(gate_index)[0]]
                else:
                    raise ModelError(f"clock of {path} passes {self.flat.cells[gate_index][0]}")
            else:
                raise ModelError(f"clock of {path} is not traced to a port")
            if driver[1] not in CLOCKS[self.level]:
                raise ModelError(f"{path} is clocked from {driver[1]}")
            self.flop_clock[index] = driver[1]
            self.flop_gates[index] = gates

    def chains(self):
        """Cells and pins on the scan path, from the chain tracer and the scan enable tree."""
        tracer = Tracer(self.design)
        module = self.design.modules[self.level]
        count = len(module.bits(SCAN_INPUT))
        self.chain_flops = []
        for position in range(count):
            source = f"{SCAN_INPUT}[{position}]" if count > 1 else SCAN_INPUT
            sink = f"{SCAN_OUTPUT}[{position}]" if count > 1 else SCAN_OUTPUT
            chain = tracer.trace(self.level, source, sink)
            if chain.error:
                raise ModelError(f"chain {position}: {chain.error}")
            self.chain_flops.append([path for path, _ in chain.flops])

        # the path from scan_in to scan_out: walk back from every SI pin and every scan output
        by_path = {path: index for index, (path, _, _) in enumerate(self.flat.cells)}
        self.link_pins = set()     # (cell index, pin): data pins on the scan path
        self.side_pins = {}        # (cell index, pin) -> controlling value: side inputs of gates on it
        starts = []
        for index, (path, name, pins) in enumerate(self.flat.cells):
            if self.kind(index) == "scan":
                starts.append(pins["SI"])
        for bit, net in self.flat.ports.items():
            if bit.split("[")[0] == SCAN_OUTPUT:
                starts.append(net)
        scan_inputs = {net for bit, net in self.flat.ports.items() if bit.split("[")[0] == SCAN_INPUT}
        for net in starts:
            for _ in range(64):
                driver = self.driver.get(net)
                if driver is None or driver[0] == "port":
                    break
                index, pin = driver
                self.link_pins.add((index, pin))
                if self.kind(index) == "scan":
                    break
                name = self.flat.cells[index][1]
                pins = self.flat.cells[index][2]
                single = self.single_input(index)
                if single:
                    self.link_pins.add((index, single[0]))
                    net = pins[single[0]]
                    continue
                cell = self.library[name]
                tree = cell.outputs[pin]
                chained = [p for p in cell.inputs if self.reaches_chain(pins[p], scan_inputs)]
                if len(chained) != 1:
                    raise ModelError(f"scan path not traced through {self.flat.cells[index][0]}")
                data = chained[0]
                self.link_pins.add((index, data))
                for side in cell.inputs:
                    if side == data:
                        continue
                    for value in (0, 1):
                        values = {p: 0 for p in cell.inputs}
                        values[side] = value
                        outputs = set()
                        for data_value in (0, 1):
                            values[data] = data_value
                            outputs.add(liberty.evaluate(tree, values))
                        if len(outputs) == 1:
                            self.side_pins[(index, side)] = value
                net = pins[data]
            else:
                raise ModelError("scan path longer than 64 cells between flops")
        if not self.chain_flops or by_path is None:
            raise ModelError("no chain")

    def reaches_chain(self, net, scan_inputs, depth=0):
        if net in scan_inputs:
            return True
        driver = self.driver.get(net)
        if driver is None or driver[0] == "port" or depth > 64:
            return False
        index, _ = driver
        if self.kind(index) == "scan":
            return True
        single = self.single_input(index)
        if single:
            return self.reaches_chain(self.flat.cells[index][2][single[0]], scan_inputs, depth + 1)
        return False


class Model:
    """One capture clock's combinational model, with the pin nodes of every cell."""

    def __init__(self, netlist, capture, pins, nonscan=None, clamp=None):
        self.netlist = netlist
        self.capture = capture
        self.builder = Builder()
        self.net_node = {}
        self.pin_node = {}       # (cell index, pin) -> node
        self.nonscan = nonscan or {}
        flat = netlist.flat
        add = self.builder.add

        # constants and inputs
        for value, net in flat.constants.items():
            self.net_node[net] = add(f"C{value}")
        for bit in sorted(flat.ports):
            net = flat.ports[bit]
            if flat.port_direction[bit] != "input" or bit in CLOCKS[netlist.level]:
                continue
            node = add("I")
            if bit in pins:
                self.builder.inputs.append((node, "t", pins[bit], bit))
            else:
                self.builder.inputs.append((node, "f", "X", bit))
            self.net_node[net] = node
        for index, (path, name, cellpins) in enumerate(flat.cells):
            kind = netlist.kind(index)
            if kind not in ("scan", "nonscan"):
                continue
            node = add("I")
            if kind == "scan":
                self.builder.inputs.append((node, "s", "-", path))
            else:
                self.builder.inputs.append((node, "n", self.nonscan.get(path, "X"), path))
            output = next(iter(netlist.library[name].outputs))
            self.pin_node[(index, output)] = node
            if output in cellpins:
                self.net_node[cellpins[output]] = node
        self.unknown = None

        # every cell pin that carries data
        for index in range(len(flat.cells)):
            self.cell_nodes(index)

        # observation points
        for index, (path, name, cellpins) in enumerate(flat.cells):
            kind = netlist.kind(index)
            cell = netlist.library[name]
            observed = capture == "all" or netlist.flop_clock.get(index) == capture
            if clamp is not None:
                observed = observed and any(re.search(rule["registers"], path) for rule in clamp_unload())
            if kind == "scan" and observed:
                d = self.pin_node[(index, "D")]
                se = self.pin_node[(index, "SE")]
                si = self.pin_node[(index, "SI")]
                captured = add("M", [se, add("N", [d]), add("N", [si])])
                enables = []
                for gate in netlist.flop_gates[index]:
                    roles = netlist.library[flat.cells[gate][1]].clock_gate
                    enables.append(add("O", [self.pin_node[(gate, roles["enable"])], self.pin_node[(gate, roles["test"])]]))
                if enables:
                    enable = enables[0] if len(enables) == 1 else add("A", enables)
                    captured = add("M", [enable, self.pin_node[(index, "QN")], captured])
                self.builder.outputs.append((captured, "s", path))
            elif kind == "nonscan":
                for pin in cell.inputs:
                    if pin != cell.flop["clock"] and (index, pin) in self.pin_node:
                        self.builder.outputs.append((self.pin_node[(index, pin)], "n", f"{path}/{pin}"))
        for bit in sorted(flat.ports):
            if flat.port_direction[bit] == "output" and bit.split("[")[0] != SCAN_OUTPUT:
                self.builder.outputs.append((self.net(flat.ports[bit]), "f", bit))
        if clamp:
            for bit in sorted(flat.ports):
                if bit.split("[")[0] == SCAN_OUTPUT and bit in clamp:
                    self.builder.outputs.append((self.net(flat.ports[bit]), "s", f"port:{bit}"))

    def unknown_node(self):
        if self.unknown is None:
            self.unknown = self.builder.add("I")
            self.builder.inputs.append((self.unknown, "n", "X", "unknown"))
        return self.unknown

    def net(self, net):
        """The node of a net, building its driver's cone first."""
        if net in self.net_node:
            return self.net_node[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.net_node:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None or driver[0] == "port" or current in self.netlist.clock_net:
                self.net_node[current] = self.unknown_node()
                stack.pop()
                continue
            index, pin = driver
            kind = self.netlist.kind(index)
            if kind == "gate" or index in self.netlist.clock_cells:
                self.net_node[current] = self.unknown_node()
                stack.pop()
                continue
            cellpins = self.netlist.flat.cells[index][2]
            cell = self.netlist.library[self.netlist.flat.cells[index][1]]
            pending = [cellpins[p] for p in cell.inputs if p in cellpins and cellpins[p] not in self.net_node]
            if pending:
                if len(stack) > 200000:
                    raise ModelError("combinational loop")
                stack.extend(pending)
                continue
            stack.pop()
            self.build_cell(index)
        return self.net_node[net]

    def build_cell(self, index):
        flat = self.netlist.flat
        path, name, cellpins = flat.cells[index]
        cell = self.netlist.library[name]
        pins = {}
        for pin in cell.inputs:
            source = self.net_node[cellpins[pin]] if pin in cellpins else self.unknown_node()
            pins[pin] = self.builder.add("B", [source])
            self.pin_node[(index, pin)] = pins[pin]
        for pin, tree in cell.outputs.items():
            node = self.builder.add("B", [self.builder.expression(tree, pins)])
            self.pin_node[(index, pin)] = node
            if pin in cellpins:
                self.net_node[cellpins[pin]] = node

    def cell_nodes(self, index):
        netlist = self.netlist
        path, name, cellpins = netlist.flat.cells[index]
        cell = netlist.library[name]
        kind = netlist.kind(index)
        if index in netlist.clock_cells and kind != "gate":
            return
        if kind == "logic":
            for pin in cell.outputs:
                if pin in cellpins:
                    self.net(cellpins[pin])
            if not any(pin in cellpins for pin in cell.outputs):
                for pin in cell.inputs:
                    if pin in cellpins:
                        self.net(cellpins[pin])
                self.build_cell(index)
            return
        data = list(cell.inputs)
        if kind == "gate":
            data = [cell.clock_gate["enable"], cell.clock_gate["test"]]
        elif cell.flop:
            data = [p for p in cell.inputs if p != cell.flop["clock"]]
        for pin in data:
            source = self.net(cellpins[pin]) if pin in cellpins else self.unknown_node()
            self.pin_node[(index, pin)] = self.builder.add("B", [source])


def clamp_unload():
    return json.loads(CLAMP_DESCRIPTION.read_text())["unload"]


def evaluate_model(builder, values):
    """Three-valued good machine; values maps input nodes to 0, 1 or None."""
    result = [None] * len(builder.nodes)
    for node, value in values.items():
        result[node] = value
    for node, (kind, fanins) in enumerate(builder.nodes):
        if kind == "I":
            continue
        inputs = [result[f] for f in fanins]
        if kind == "C0":
            result[node] = 0
        elif kind == "C1":
            result[node] = 1
        elif kind == "B":
            result[node] = inputs[0]
        elif kind == "N":
            result[node] = None if inputs[0] is None else 1 - inputs[0]
        elif kind in ("A", "NA"):
            value = 0 if 0 in inputs else (None if None in inputs else 1)
            result[node] = value if kind == "A" or value is None else 1 - value
        elif kind in ("O", "NO"):
            value = 1 if 1 in inputs else (None if None in inputs else 0)
            result[node] = value if kind == "O" or value is None else 1 - value
        elif kind in ("X", "XN"):
            value = None if None in inputs else sum(inputs) % 2
            result[node] = value if kind == "X" or value is None else 1 - value
        elif kind == "M":
            select, low, high = inputs
            if select == 0:
                result[node] = low
            elif select == 1:
                result[node] = high
            else:
                result[node] = low if low == high else None
    return result


def settle_nonscan(netlist, pins):
    """Values of the non-scan flip-flops after the setup: data and asynchronous inputs followed to a fixpoint."""
    values = {}
    for _ in range(16):
        model = Model(netlist, None, pins, nonscan=values)
        inputs = {}
        for node, kind, value, name in model.builder.inputs:
            inputs[node] = None if value in ("X", "-") else int(value)
        result = evaluate_model(model.builder, inputs)
        changed = False
        for index, (path, name, cellpins) in enumerate(netlist.flat.cells):
            if netlist.kind(index) != "nonscan":
                continue
            flop = netlist.library[name].flop
            pin_values = {pin: result[model.pin_node[(index, pin)]] for pin in netlist.library[name].inputs
                          if (index, pin) in model.pin_node}
            state = None
            preset = three_valued(flop["preset"], pin_values)
            clear = three_valued(flop["clear"], pin_values)
            if preset == 1 and clear != 1:
                state = 1
            elif clear == 1 and preset != 1:
                state = 0
            elif preset == 0 and clear == 0:
                state = three_valued(flop["next"], pin_values)
            new = "X" if state is None else str(state)
            if values.get(path, "X") != new:
                values[path] = new
                changed = True
        if not changed:
            return {path: values.get(path, "X") for index, (path, _, _) in enumerate(netlist.flat.cells)
                    if netlist.kind(index) == "nonscan"}
    raise ModelError("the non-scan flip-flops do not settle")


def three_valued(tree, values):
    if tree is None:
        return 0
    kind = tree[0]
    if kind == "var":
        return values.get(tree[1])
    if kind == "const":
        return tree[1]
    if kind == "not":
        value = three_valued(tree[1], values)
        return None if value is None else 1 - value
    results = [three_valued(term, values) for term in tree[1]]
    if kind == "and":
        return 0 if 0 in results else (None if None in results else 1)
    if kind == "or":
        return 1 if 1 in results else (None if None in results else 0)
    return None if None in results else sum(results) % 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "cluster"], required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--cluster")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.flow_home:
        sys.exit("FLOW_HOME is not set")
    if args.level == "cluster" and not args.cluster:
        sys.exit("--cluster is needed for the cluster")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        netlist = Netlist(args)
        write_all(netlist, out)
    except (ModelError, liberty.LibertyError) as error:
        sys.exit(f"model: {error}")


def write_all(netlist, out):
    import faults
    pins = TEST_PINS[netlist.level]
    nonscan = settle_nonscan(netlist, pins)
    with open(out / "nonscan.txt", "w") as handle:
        for path in sorted(nonscan):
            handle.write(f"{path} {nonscan[path]}\n")
    models = {}
    for clock in CLOCKS[netlist.level]:
        model = Model(netlist, clock, pins, nonscan=nonscan)
        model.builder.write(out / f"{clock}.model", f"{netlist.level}_{clock}")
        models[clock] = model
    every = Model(netlist, "all", pins, nonscan=nonscan)
    every.builder.write(out / "all.model", f"{netlist.level}_all")
    extra = {"all": every}
    if netlist.level == "cluster":
        clamp_values = settle_nonscan(netlist, CLAMP_PINS)
        with open(out / "clamp_nonscan.txt", "w") as handle:
            for path in sorted(clamp_values):
                handle.write(f"{path} {clamp_values[path]}\n")
        clamp = Model(netlist, "fab_clk", CLAMP_PINS, nonscan=clamp_values, clamp=CLAMP_OUTPUTS)
        clamp.builder.write(out / "clamp.model", f"{netlist.level}_clamp")
        extra["clamp"] = clamp
        # the same pattern with every track input at 1, as on a chip whose clusters all run it at once
        tracks = dict(CLAMP_PINS)
        tracks.update({bit: 1 for bit in netlist.flat.ports if bit.startswith("trk_") and "_in[" in bit})
        clamp_tracks = Model(netlist, "fab_clk", tracks, nonscan=clamp_values, clamp=CLAMP_OUTPUTS)
        clamp_tracks.builder.write(out / "clamp_tracks.model", f"{netlist.level}_clamp_tracks")
        extra["clamp_tracks"] = clamp_tracks
    faults.write_faults(netlist, models, out, extra)
    summary = {
        "level": netlist.level,
        "cells": len(netlist.flat.cells),
        "clock_cells": len(netlist.clock_cells),
        "clock_as_data": netlist.clock_data[:20],
        "nonscan": {value: sum(1 for v in nonscan.values() if v == value) for value in ("0", "1", "X")},
        "models": {clock: {"nodes": len(m.builder.nodes), "inputs": len(m.builder.inputs),
                           "outputs": len(m.builder.outputs)} for clock, m in models.items()},
    }
    (out / "model.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(json.dumps(summary, indent=1))


if __name__ == "__main__":
    main()
