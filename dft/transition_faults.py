#!/usr/bin/env python3
import argparse
import os
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "dft"))

import faults  # noqa: E402
import liberty  # noqa: E402
from model import CLOCKS, TEST_PINS, Model, ModelError, Netlist  # noqa: E402

# structural classes of a transition fault, given before any pattern is generated
TARGET = "target"
CHAIN = "chain"
CHAIN_TARGET = "chain_target"
ENABLE_FALL = "enable_fall"
ENABLE_RISE = "enable_rise"
TIED = "tied"
UNUSED = "unused"


def read_stuck_table(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9:
                raise ModelError(f"{path}: line with {len(fields)} fields")
            rows.append(fields)
    return rows


def read_nonscan(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 2 or fields[1] not in ("0", "1", "X"):
            raise ModelError(f"{path}: line not understood: {line}")
        values[fields[0]] = fields[1]
    return values


def structural_class(netlist, index, pin, value, enable, observed):
    """A transition fault's class from the netlist alone; value is the pin's value before the launch."""
    path, name, pins = netlist.flat.cells[index]
    cell = netlist.library[name]
    kind = netlist.kind(index)
    net = pins.get(pin)
    if net is not None and faults.tie_value(netlist, net) is not None:
        return TIED
    shift = False
    if index in netlist.clock_cells and not (kind == "gate" and pin in (cell.clock_gate["enable"],
                                                                        cell.clock_gate["test"])):
        shift = True
    elif kind in ("scan", "nonscan") and pin == cell.flop["clock"]:
        shift = True
    elif kind == "scan" and pin in ("SI", "QN"):
        shift = True
    elif (index, pin) in netlist.link_pins:
        shift = True
    elif net is not None and net in enable:
        # scan_en holds through the pulse pair, so its transitions come from the shift's own edges
        return ENABLE_FALL if value == enable[net] else ENABLE_RISE
    if shift:
        return CHAIN_TARGET if observed else CHAIN
    return TARGET if observed else UNUSED


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "cluster"], required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--cluster")
    parser.add_argument("--models", required=True, help="the stuck-at model folder: faults.tsv and nonscan.txt")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.flow_home:
        sys.exit("FLOW_HOME is not set")
    try:
        write(args)
    except (ModelError, liberty.LibertyError, OSError) as error:
        sys.exit(f"transition faults: {error}")


def write(args):
    start = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    models_folder = Path(args.models)
    netlist = Netlist(args)
    pins = TEST_PINS[netlist.level]
    nonscan = read_nonscan(models_folder / "nonscan.txt")
    models = {clock: Model(netlist, clock, pins, nonscan=nonscan) for clock in CLOCKS[netlist.level]}
    for clock, model in models.items():
        header = (models_folder / f"{clock}.model").read_text().split("\n", 2)[1].split()
        if header != ["model", f"{netlist.level}_{clock}", str(len(model.builder.nodes))]:
            raise ModelError(f"the {clock} model here does not match {models_folder / (clock + '.model')}")
    reached = {clock: faults.reach(model.builder) for clock, model in models.items()}
    enable = faults.scan_enable_values(netlist)
    stuck = read_stuck_table(models_folder / "faults.tsv")
    print(f"netlist and models read in {time.time() - start:.0f} s", flush=True)

    # one record a cell pin and value, in the stuck-at table's order and with its ids
    records = []
    where = {}
    for index, (path, name, cellpins) in enumerate(netlist.flat.cells):
        cell = netlist.library[name]
        for pin in cell.inputs + list(cell.outputs):
            in_model = [clock for clock, model in models.items() if (index, pin) in model.pin_node]
            observed = any(reached[clock][models[clock].pin_node[(index, pin)]] for clock in in_model)
            for value in (0, 1):
                number = len(records)
                if number >= len(stuck):
                    raise ModelError("the netlist has more cell pins than the stuck-at fault table")
                row = stuck[number]
                if (row[0], row[1], row[3], row[4]) != (str(number), path, pin, str(value)):
                    raise ModelError(f"fault {number} is {row[1]}/{row[3]}={row[4]} in the stuck-at table, "
                                     f"{path}/{pin}={value} here")
                klass = structural_class(netlist, index, pin, value, enable, observed)
                where[(index, pin, value)] = number
                records.append([path, name, pin, value, row[5], klass, row[8]])
    if len(records) != len(stuck):
        raise ModelError(f"{len(records)} faults here, {len(stuck)} in the stuck-at table")

    # equivalent for transitions: the driver and load of a single-load net, and the input and output
    # of a buffer or inverter
    union = faults.UnionFind(len(records))

    def join(first, second):
        if first in where and second in where:
            a, b = where[first], where[second]
            if records[a][5] == records[b][5]:
                union.union(a, b)

    observed_nets = {net for bit, net in netlist.flat.ports.items() if netlist.flat.port_direction[bit] == "output"}
    for net, driver in netlist.driver.items():
        if driver[0] == "port" or net in observed_nets:
            continue
        loads = netlist.loads.get(net, [])
        if len(loads) == 1:
            for value in (0, 1):
                join((driver[0], driver[1], value), (loads[0][0], loads[0][1], value))
    for index in range(len(netlist.flat.cells)):
        single = netlist.single_input(index)
        if single:
            pin, output, inverting = single
            for value in (0, 1):
                join((index, pin, value), (index, output, value ^ int(inverting)))
    representative = [union.find(i) for i in range(len(records))]

    with open(out / "faults.tsv", "w") as handle:
        handle.write("# written by dft/transition_faults.py: id path cell pin value level class representative "
                     "override; value is the pin's value before the launch (0 slow-to-rise, 1 slow-to-fall)\n")
        for number, (path, name, pin, value, level, klass, override) in enumerate(records):
            handle.write(f"{number}\t{path}\t{name}\t{pin}\t{value}\t{level}\t{klass}\t{representative[number]}"
                         f"\t{override}\n")

    # the generator's lists: targets that reach a scan flip-flop, and every fault with a node
    for clock, model in models.items():
        with open(out / f"{clock}.faults", "w") as targets, open(out / f"{clock}_all.faults", "w") as every:
            for handle in (targets, every):
                handle.write("# written by dft/transition_faults.py\n")
            for number, record in enumerate(records):
                if representative[number] != number or record[5] not in (TARGET, CHAIN_TARGET):
                    continue
                key = (faults.flat_index(netlist, record[0]), record[2])
                if key not in model.pin_node:
                    continue
                line = f"f {number} {model.pin_node[key]} {record[3]}\n"
                every.write(line)
                if reached[clock][model.pin_node[key]] & 1:
                    targets.write(line)
    write_enable_sinks(netlist, models["fab_clk"], records, representative, where, out / "enable_rise.txt")
    counts = {}
    for number, record in enumerate(records):
        if representative[number] == number:
            counts[record[5]] = counts.get(record[5], 0) + 1
    print(f"{len(records)} transition faults, {sum(counts.values())} after collapsing: "
          + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())) + f"; {time.time() - start:.0f} s", flush=True)


def write_enable_sinks(netlist, model, records, representative, where, path):
    """For each slow rise on the scan enable tree, the scan flip-flops and clock gates whose SE pins it
    delays, with the fab_clk model's nodes that decide what they take at the first unload edge."""
    flat = netlist.flat
    builder = model.builder
    scan_enable = [node for node, kind, value, name in builder.inputs if name == "scan_en"]
    cone = set(scan_enable)
    for node, (_, fanins) in enumerate(builder.nodes):
        if any(fanin in cone for fanin in fanins):
            cone.add(node)
    gated = {}
    for flop, gates in netlist.flop_gates.items():
        for gate in gates:
            gated.setdefault(gate, []).append(flop)

    def sinks_of(index, pin):
        cell = netlist.library[flat.cells[index][1]]
        kind = netlist.kind(index)
        if kind == "scan" and pin == "SE":
            return {("se", index)}
        if kind == "gate" and pin == cell.clock_gate["test"]:
            return {("te", index)}
        single = netlist.single_input(index)
        if single and pin == single[0]:
            pin = single[1]
        net = flat.cells[index][2].get(pin)
        found = set()
        stack = [net] if net is not None and pin in cell.outputs else []
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, load_pin in netlist.loads.get(current, []):
                load_cell = netlist.library[flat.cells[load][1]]
                load_kind = netlist.kind(load)
                load_single = netlist.single_input(load)
                if load_kind == "scan" and load_pin == "SE":
                    found.add(("se", load))
                elif load_kind == "gate" and load_pin == load_cell.clock_gate["test"]:
                    found.add(("te", load))
                elif load_single and load_pin == load_single[0]:
                    output = flat.cells[load][2].get(load_single[1])
                    if output is not None:
                        stack.append(output)
        return found

    flops, gates = set(), set()
    lines = []
    for number, record in enumerate(records):
        if representative[number] != number or record[5] != ENABLE_RISE:
            continue
        index = faults.flat_index(netlist, record[0])
        sinks = sinks_of(index, record[2])
        words = []
        for kind, sink in sorted(sinks, key=lambda item: (item[0], flat.cells[item[1]][0])):
            words.append(f"{kind}:{flat.cells[sink][0]}")
            if kind == "se":
                flops.add(sink)
            else:
                gates.add(sink)
                flops.update(gated.get(sink, []))
        lines.append(f"fault {number} {' '.join(words)}".rstrip())
    with open(path, "w") as handle:
        handle.write("# written by dft/transition_faults.py: scan flip-flops (D node in the fab_clk model, 1 where "
                     "scan_en reaches it), clock gates (enable node, the same flag, gated flip-flops) and the "
                     "sinks of each slow rise on the scan enable tree\n")
        for flop in sorted(flops, key=lambda item: flat.cells[item][0]):
            node = model.pin_node[(flop, "D")]
            handle.write(f"flop {flat.cells[flop][0]} {node} {int(node in cone)}\n")
        for gate in sorted(gates, key=lambda item: flat.cells[item][0]):
            roles = netlist.library[flat.cells[gate][1]].clock_gate
            node = model.pin_node[(gate, roles["enable"])]
            members = " ".join(sorted(flat.cells[flop][0] for flop in gated.get(gate, [])))
            handle.write(f"gate {flat.cells[gate][0]} {node} {int(node in cone)} {members}".rstrip() + "\n")
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
