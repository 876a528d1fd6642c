#!/usr/bin/env python3
import argparse
import json
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from netlist import Design, NetlistError, plain  # noqa: E402
from scan_chains import FLOP, SCAN_FLOP, Tracer  # noqa: E402
import sim_cells  # noqa: E402

TILES = [f"u_tile_{r}_{c}" for r in range(2) for c in range(4)]
CLOCKS = {"tile": ["fab_clk"], "cluster": ["fab_clk", "apb_clk"]}


class ChainError(Exception):
    pass


def chain_ports(module):
    inputs = module.bits("scan_in")
    outputs = module.bits("scan_out")
    if len(inputs) != len(outputs):
        raise ChainError(f"{module.name} has {len(inputs)} scan inputs and {len(outputs)} scan outputs")
    # bit k of scan_in starts chain k
    return sorted(zip(inputs, outputs), key=lambda pair: int(pair[0].split("[")[1][:-1]) if "[" in pair[0] else 0)


def ports(module):
    inputs, outputs = [], []
    for port in module.ports:
        for bit in module.bits(port):
            direction = module.direction.get(bit)
            if direction == "input":
                inputs.append(bit)
            elif direction == "output":
                outputs.append(bit)
            else:
                raise ChainError(f"{module.name}: port {bit} has no direction")
    return inputs, outputs


class Clocks:
    def __init__(self, design, tracer, top):
        self.design = design
        self.tracer = tracer
        self.top = top
        self.names = {}

    def instance(self, module, path):
        """The module and instance of a flop path, and the instance path of each level above it."""
        if module.name not in self.names:
            self.names[module.name] = {plain(name): instance for name, instance in module.instances.items()}
        names = self.names[module.name]
        if path in names:
            return module, names[path], []
        head, _, rest = path.partition(".")
        if head not in names or names[head].cell not in self.design.modules:
            raise ChainError(f"no instance {path} in {module.name}")
        inner, flop, above = self.instance(self.design.modules[names[head].cell], rest)
        return inner, flop, [(module, names[head])] + above

    def root(self, path):
        module, flop, above = self.instance(self.design.modules[self.top], path)
        bit = self.tracer.clock_root(module, flop)
        for parent, instance in reversed(above):
            if bit is None:
                break
            name, _, index = bit.partition("[")
            inner = self.design.modules[instance.cell]
            connection = instance.pins.get(name)
            if connection is None:
                raise ChainError(f"{plain(instance.name)} leaves its clock pin {name} open")
            position = inner.bits(name).index(bit) if index else 0
            bit = self.port_of(parent, connection[position])
        return bit

    def port_of(self, module, bit):
        """The top port that drives a clock net, through buffers, inverters and clock gates."""
        drivers = self.design.drivers(module)
        for _ in range(256):
            driver = drivers.get(bit)
            if driver is None:
                return None
            if driver[0] == "port":
                return bit
            if driver[0] == "assign":
                bit = driver[1]
                continue
            cell = driver[0].cell
            if cell.startswith(("BUF", "HB", "INV")):
                bit = driver[0].pins["A"][0]
            elif cell.startswith("ICG"):
                bit = driver[0].pins["CLK"][0]
            else:
                return None
        return None


def describe(design, level):
    module = design.modules[level]
    tracer = Tracer(design)
    clocks = Clocks(design, tracer, level)
    cells = {}

    def cell_of(path):
        if path not in cells:
            _, instance, _ = clocks.instance(module, path)
            outputs = design.outputs(instance.cell)
            if not SCAN_FLOP.match(instance.cell) or outputs != {"QN"}:
                raise ChainError(f"{path} is a {instance.cell}, not a scan flip-flop with QN alone")
            cells[path] = instance.cell
        return cells[path]

    chains = []
    for index, (source, sink) in enumerate(chain_ports(module)):
        chain = tracer.trace(level, source, sink)
        if chain.error:
            raise ChainError(f"chain {index}: {chain.error}")
        roots = {}
        for path, _ in chain.flops:
            roots.setdefault(clocks.root(path), []).append(path)
        if len(roots) != 1 or None in roots:
            summary = ", ".join(f"{root}: {len(paths)} ({paths[0]})" for root, paths in roots.items())
            raise ChainError(f"chain {index} is not clocked by one port: {summary}")
        clock = next(iter(roots))
        if clock not in CLOCKS[level]:
            raise ChainError(f"chain {index} is clocked by {clock}")
        # the tracer's parity runs from the flop's state; the chain leaves every flop at QN
        chains.append({
            "index": index,
            "name": f"chain{index}",
            "scan_in": source,
            "scan_out": sink,
            "clock": clock,
            "length": len(chain.flops),
            "inversion": chain.parity,
            "cells": [{"path": path, "cell": cell_of(path), "parity": parity ^ 1} for path, parity in chain.flops],
        })

    # every scan flip-flop on exactly one chain
    seen = {}
    for chain in chains:
        for cell in chain["cells"]:
            if cell["path"] in seen:
                raise ChainError(f"{cell['path']} is on chains {seen[cell['path']]} and {chain['index']}")
            seen[cell["path"]] = chain["index"]
    scan = [path for path, cell in all_flops(design, level) if SCAN_FLOP.match(cell)]
    off = [path for path in scan if path not in seen]
    if off:
        raise ChainError(f"{len(off)} scan flip-flops on no chain, first {off[0]}")

    inputs, outputs = ports(module)
    return {"design": level, "ports": {"inputs": inputs, "outputs": outputs}, "chains": chains}


def all_flops(design, top, prefix=""):
    module = design.modules[top]
    for name, instance in module.instances.items():
        if instance.cell in design.modules:
            yield from all_flops(design, instance.cell, f"{prefix}{plain(name)}.")
        elif FLOP.match(instance.cell):
            yield f"{prefix}{plain(name)}", instance.cell


def write_table(description, path):
    lines = [f"# chains of {description['design']}: chain scan_in scan_out clock length inversion, "
             "then position path cell parity from the scan_in end; parity is from the QN pin to scan_out"]
    for chain in description["chains"]:
        lines.append(f"chain {chain['index']} {chain['scan_in']} {chain['scan_out']} {chain['clock']} "
                     f"{chain['length']} {chain['inversion']}")
        for position, cell in enumerate(chain["cells"]):
            lines.append(f"  {position} {cell['path']} {cell['cell']} {cell['parity']}")
    path.write_text("\n".join(lines) + "\n")


def load(path):
    """chains.json, with the checks that its readers rely on."""
    try:
        description = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise ChainError(f"{path}: {error}") from None
    for key in ("design", "ports", "chains"):
        if key not in description:
            raise ChainError(f"{path}: no {key}")
    for index, chain in enumerate(description["chains"]):
        if chain.get("index") != index or chain.get("length") != len(chain.get("cells", [])):
            raise ChainError(f"{path}: chain {index} is out of order or its length does not match its cells")
        if chain.get("inversion") not in (0, 1) or any(c.get("parity") not in (0, 1) for c in chain["cells"]):
            raise ChainError(f"{path}: chain {index} has a parity other than 0 or 1")
    return description


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "cluster"], required=True)
    parser.add_argument("--tile", required=True, help="tile netlist")
    parser.add_argument("--cluster", help="cluster netlist, tiles as instances of tile")
    parser.add_argument("--out", required=True, help="folder for chains.json and chains.txt")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    args = parser.parse_args()

    netlists = [args.tile] if args.level == "tile" else [args.cluster, args.tile]
    missing = [n for n in netlists if not n or not Path(n).is_file()]
    if missing:
        sys.exit(f"chains: netlist {missing[0]} is missing")
    try:
        design = Design(netlists, sim_cells.kit_modules(args.flow_home))
        if args.level not in design.modules:
            raise ChainError(f"no module {args.level} in {', '.join(netlists)}")
        description = describe(design, args.level)
    except (NetlistError, ChainError, sim_cells.ModelError) as error:
        sys.exit(f"chains: {error}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "chains.json").write_text(json.dumps(description, indent=1) + "\n")
    write_table(description, out / "chains.txt")
    for chain in description["chains"]:
        print(f"chain {chain['index']}: {chain['scan_in']} to {chain['scan_out']}, {chain['clock']}, "
              f"{chain['length']} flip-flops{', inverting' if chain['inversion'] else ''}")


if __name__ == "__main__":
    main()
