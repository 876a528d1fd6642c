#!/usr/bin/env python3
"""Finds the endpoints whose logic differs between the layout's netlist and the synthesized netlist
of the patched RTL, and writes
the gates, nets and new registers that an ECO must add, as Tcl for the layout tool.

Both netlists are simulated on the same random words, with every register output, tile output and
input port as a shared source. An endpoint (register or tile input, output port) changes when its
value differs anywhere. Inside a changed cone, a net whose values equal those of a net of the old
netlist is taken from the layout rather than rebuilt. The simulation can miss a change that few
words reach, so the equivalence check of the final netlist against the patched RTL is what decides.
"""
import argparse
import gzip
import os
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(__file__))
import sim_cells  # noqa: E402
from netlist import Design, NetlistError  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
LIBRARIES = ["SEQ_{f}_SS_nldm_220123.lib", "INVBUF_{f}_SS_nldm_220122.lib.gz", "SIMPLE_{f}_SS_nldm_211120.lib.gz",
             "AO_{f}_SS_nldm_211120.lib.gz", "OA_{f}_SS_nldm_211120.lib.gz"]


def liberty_functions(flow_home):
    """cell -> output pin -> function, as Python over the input pins' words"""
    functions = {}
    folder = Path(flow_home) / "platforms/asap7/lib/NLDM"
    for name in LIBRARIES:
        path = folder / ("asap7sc7p5t_" + name.format(f="RVT"))
        if not path.is_file():
            raise SystemExit(f"eco_cones: {path} is missing")
        text = gzip.open(path, "rt").read() if path.suffix == ".gz" else path.read_text()
        cell = None
        pin = None
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                expression = re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", match.group(1))
                expression = re.sub(r"!\s*(v\['\w+'\])", r"(~\1 & M)", expression)
                expression = re.sub(r"!\s*\(", "M & ~(", expression)
                expression = expression.replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = expression
    return functions


def lef_outputs(path, macro):
    ports, outputs, inside, pin = [], set(), False, None
    for line in open(path):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:1] == ["PIN"]:
            pin = re.sub(r"\[\d+\]$", "", words[1])
            if pin not in ports:
                ports.append(pin)
        elif inside and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
            outputs.add(pin)
        elif inside and words[:2] == ["END", macro]:
            break
    return ports, outputs


def generic(cell):
    """the RVT cell of the same function, whose Liberty gives it"""
    return re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", cell)


class Simulation:
    def __init__(self, design, module, functions, words):
        self.design = design
        self.module = module
        self.functions = functions
        self.words = words
        self.drivers = design.drivers(module)
        self.values = {}
        self.mask = (1 << words.bits) - 1

    def leaf(self, bit):
        if bit == "1'b0":
            return "const 0"
        if bit == "1'b1":
            return "const 1"
        driver = self.drivers.get(bit)
        if driver is None:
            return f"undriven {bit}"
        if driver[0] == "port":
            return f"port {bit}"
        if driver[0] == "assign":
            return None
        instance, pin, index = driver
        if instance.cell == "tile" or SEQUENTIAL.match(instance.cell):
            return f"pin {instance.name} {pin} {index}"
        if instance.cell.startswith("TIEHI"):
            return "const 1"
        if instance.cell.startswith("TIELO"):
            return "const 0"
        return None

    def value(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = self.words.source(leaf)
                stack.pop()
                continue
            driver = self.drivers[current]
            if driver[0] == "assign":
                inputs = [driver[1]]
            else:
                outputs = self.design.outputs(driver[0].cell)
                inputs = [b for p, bits in driver[0].pins.items() if p not in outputs for b in bits]
            missing = [b for b in inputs if b not in self.values]
            if missing:
                stack.extend(missing)
                continue
            if driver[0] == "assign":
                self.values[current] = self.values[driver[1]]
            else:
                instance, pin, index = driver
                cell = generic(instance.cell)
                if cell not in self.functions or pin not in self.functions[cell]:
                    raise SystemExit(f"eco_cones: no function for {instance.cell} pin {pin}")
                v = {p: self.values[bits[0]] for p, bits in instance.pins.items() if p not in self.design.outputs(instance.cell)}
                self.values[current] = eval(self.functions[cell][pin], {"M": self.mask, "v": v}) & self.mask
            stack.pop()
        return self.values[bit]

    def endpoints(self):
        result = {}
        for instance in self.module.instances.values():
            if instance.cell != "tile" and not SEQUENTIAL.match(instance.cell):
                continue
            outputs = self.design.outputs(instance.cell)
            for pin, bits in instance.pins.items():
                if pin in outputs or pin == "CLK":
                    continue
                for index, bit in enumerate(bits):
                    result[f"pin {instance.name} {pin} {index}"] = bit
        for bit, direction in self.module.direction.items():
            if direction == "output":
                result[f"output {bit}"] = bit
        return result


class Words:
    """a random word for each source, shared by both netlists"""

    def __init__(self, bits, seed):
        self.bits = bits
        self.random = random.Random(seed)
        self.sources = {"const 0": 0, "const 1": (1 << bits) - 1}

    def source(self, leaf):
        if leaf == "port scan_en":
            return 0
        if leaf not in self.sources:
            self.sources[leaf] = self.random.getrandbits(self.bits)
        return self.sources[leaf]


def tcl(word):
    return "{" + word + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--top", default="cluster")
    parser.add_argument("--output", required=True, help="Tcl file for the ECO")
    parser.add_argument("--bits", type=int, default=4096, help="random words per source")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    cells = sim_cells.kit_modules(args.flow_home)
    cells["tile"] = lef_outputs(args.tile_lef, "tile")
    functions = liberty_functions(args.flow_home)
    try:
        old_design = Design([args.old], cells)
        new_design = Design([args.new], cells)
    except NetlistError as error:
        sys.exit(f"eco_cones: {error}")
    words = Words(args.bits, 1)
    old = Simulation(old_design, old_design.modules[args.top], functions, words)
    new = Simulation(new_design, new_design.modules[args.top], functions, words)

    # The layout's scan chains have no place in the synthesized netlist, so scan inputs and outputs
    # are left out, and scan enable is held at 0.
    def functional(endpoint):
        words = endpoint.split()
        return words[2:3] not in (["SI"], ["SE"]) and not (words[0] == "output" and words[1].startswith("scan_out"))

    old_endpoints = {e: b for e, b in old.endpoints().items() if functional(e)}
    new_endpoints = {e: b for e, b in new.endpoints().items() if functional(e)}
    removed = sorted(set(old_endpoints) - set(new_endpoints))
    changed = sorted(e for e, bit in new_endpoints.items()
                     if e not in old_endpoints or new.value(bit) != old.value(old_endpoints[e]))

    # old nets by their values; a net and its complement both count, an inverter away
    # old nets by their values, ports last since the layout buffers them
    old_by_value = {}
    ports = {b for b, d in old.module.direction.items()}
    for bit in sorted(old.drivers, key=lambda b: b in ports):
        if old.leaf(bit) is not None and not old.leaf(bit).startswith(("pin ", "port ")):
            continue
        old_by_value.setdefault(old.value(bit), bit)

    gates, nets, order = {}, {}, []

    def build(bit):
        """the name under which the ECO finds or makes the net that carries bit"""
        if bit in nets:
            return nets[bit]
        value = new.value(bit)
        leaf = new.leaf(bit)
        if leaf is not None and not leaf.startswith(("pin ", "port ", "const ")):
            sys.exit(f"eco_cones: cone leaf {leaf} is not a register, tile pin, port or constant")
        if value in old_by_value:
            driver = old.drivers[old_by_value[value]]
            if driver[0] == "port":
                name = f"port:{driver[1]}"
            elif driver[0] == "assign":
                sys.exit(f"eco_cones: net {old_by_value[value]} is assigned, which the layout does not keep")
            else:
                name = f"old:{driver[0].name}:{driver[1]}"
        elif leaf is not None and leaf.startswith("pin "):
            name = f"new:{leaf.split()[1]}:{leaf.split()[2]}"
        elif leaf is not None:
            sys.exit(f"eco_cones: {leaf} has no net in the layout")
        else:
            driver = new.drivers[bit]
            if driver[0] == "assign":
                name = build(driver[1])
            else:
                instance = driver[0]
                name = f"eco:{len(gates)}"
                gates[name] = None
                nets[bit] = name
                outputs = new_design.outputs(instance.cell)
                connections = []
                for pin, bits in sorted(instance.pins.items()):
                    if pin in outputs:
                        if len(bits) != 1 or bits[0] != bit:
                            sys.exit(f"eco_cones: {instance.name} drives more than the one net {bit}")
                        connections.append((pin, name))
                    else:
                        connections.extend((pin, build(b)) for b in bits)
                gates[name] = (instance.name, instance.cell, connections)
                order.append(name)
        nets[bit] = name
        return name

    roots = {endpoint: build(new_endpoints[endpoint]) for endpoint in changed}

    # registers that the patch adds
    old_registers = {e.split()[1] for e in old_endpoints if e.startswith("pin ")}
    registers = []
    for name in sorted({e.split()[1] for e in changed if e.startswith("pin ")} - old_registers):
        instance = new_design.modules[args.top].instances[name]
        registers.append((name, instance.cell, instance.pins["CLK"][0]))

    with open(args.output, "w") as out:
        out.write("# written by scripts/eco_cones.py from the layout's netlist and the patched RTL's\n")
        out.write("set eco_registers {\n")
        for name, cell, clock in registers:
            out.write(f"  {{{tcl(name)} {cell} {clock}}}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for name in order:
            source, cell, connections = gates[name]
            pins = " ".join(f"{pin} {tcl(net)}" for pin, net in connections)
            out.write(f"  {{{tcl(name)} {cell} {tcl(source)} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for endpoint in changed:
            out.write(f"  {{{tcl(endpoint)} {tcl(roots[endpoint])}}}\n")
        out.write("}\n")

    print(f"eco_cones: {len(changed)} endpoints changed, {len(removed)} removed, "
          f"{len(registers)} registers added, {len(order)} gates to add")
    for endpoint in changed:
        print(f"  changed {endpoint} <- {roots[endpoint]}")
    for endpoint in removed:
        print(f"  removed {endpoint}")
    if removed:
        sys.exit("eco_cones: the patch removes endpoints, which this ECO does not handle")


if __name__ == "__main__":
    main()
