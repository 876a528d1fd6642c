from collections import defaultdict

import liberty

# structural classes given before any pattern is generated
TARGET = "target"        # has a node that reaches an observed point
CHAIN = "chain"          # on the scan path, scan enable or clock, and not targeted by capture
CHAIN_TARGET = "chain_target"  # on the scan path and in the model: capture first, else the chain test
TIED = "tied"
UNUSED = "unused"


class UnionFind:
    def __init__(self, size):
        self.parent = list(range(size))

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)


def reach(builder):
    """Per node, a set of observation kinds it reaches."""
    fanouts = [[] for _ in builder.nodes]
    for node, (_, fanins) in enumerate(builder.nodes):
        for fanin in fanins:
            fanouts[fanin].append(node)
    reached = [0] * len(builder.nodes)
    bits = {"s": 1, "f": 2, "n": 4}
    for node, kind, _ in builder.outputs:
        reached[node] |= bits[kind]
    for node in range(len(builder.nodes) - 1, -1, -1):
        for fanout in fanouts[node]:
            reached[node] |= reached[fanout]
    return reached


def scan_enable_values(netlist):
    """Shift-mode value of every net of the scan enable tree."""
    flat = netlist.flat
    values = {}
    queue = []
    for bit, net in flat.ports.items():
        if bit == "scan_en":
            values[net] = 1
            queue.append(net)
    while queue:
        net = queue.pop()
        for index, pin in netlist.loads.get(net, []):
            single = netlist.single_input(index)
            if not single:
                continue
            output = flat.cells[index][2].get(single[1])
            if output is not None and output not in values:
                values[output] = values[net] ^ int(single[2])
                queue.append(output)
    return values


def tie_value(netlist, net):
    for value, constant in netlist.flat.constants.items():
        if constant == net:
            return value
    driver = netlist.driver.get(net)
    if driver is None or driver[0] == "port":
        return None
    index, pin = driver
    cell = netlist.library[netlist.flat.cells[index][1]]
    if cell.inputs or cell.flop or cell.clock_gate:
        return None
    tree = cell.outputs[pin]
    return liberty.evaluate(tree, {})


def write_faults(netlist, models, out, extra):
    flat = netlist.flat
    enable = scan_enable_values(netlist)
    reached = {clock: reach(model.builder) for clock, model in models.items()}

    records = []   # (path, cell, pin, value, level, class)
    where = {}     # (cell index, pin, value) -> record index
    for index, (path, name, pins) in enumerate(flat.cells):
        cell = netlist.library[name]
        level = "tile" if netlist.level == "tile" or path.startswith("u_tile_") else "top"
        kind = netlist.kind(index)
        for pin in cell.inputs + list(cell.outputs):
            net = pins.get(pin)
            for value in (0, 1):
                chain = False
                if index in netlist.clock_cells and not (kind == "gate" and pin in (cell.clock_gate["enable"],
                                                                                     cell.clock_gate["test"])):
                    chain = True
                elif kind in ("scan", "nonscan") and pin == cell.flop["clock"]:
                    chain = True
                elif kind == "scan" and pin in ("SI", "QN"):
                    chain = True
                elif (index, pin) in netlist.link_pins:
                    chain = True
                elif netlist.side_pins.get((index, pin)) == value:
                    chain = True
                elif net is not None and net in enable and value != enable[net]:
                    chain = True
                elif kind == "gate" and pin == cell.clock_gate["test"] and value == 0:
                    chain = True

                in_model = [clock for clock, model in models.items() if (index, pin) in model.pin_node]
                observed = any(reached[clock][models[clock].pin_node[(index, pin)]] for clock in in_model)
                tied = tie_value(netlist, net) if net is not None else None
                if tied is not None and tied == value:
                    klass = TIED
                elif chain:
                    klass = CHAIN_TARGET if observed else CHAIN
                elif observed:
                    klass = TARGET
                else:
                    klass = UNUSED
                where[(index, pin, value)] = len(records)
                records.append([path, name, pin, value, level, klass])

    # collapsing by equivalence, within one structural class
    union = UnionFind(len(records))

    def join(first, second):
        if first in where and second in where:
            a, b = where[first], where[second]
            if records[a][5] == records[b][5]:
                union.union(a, b)

    observed_nets = set()
    for bit, net in flat.ports.items():
        if flat.port_direction[bit] == "output":
            observed_nets.add(net)
    for net, driver in netlist.driver.items():
        if driver[0] == "port" or net in observed_nets:
            continue
        loads = netlist.loads.get(net, [])
        if len(loads) == 1:
            for value in (0, 1):
                join((driver[0], driver[1], value), (loads[0][0], loads[0][1], value))
    for index, (path, name, pins) in enumerate(flat.cells):
        cell = netlist.library[name]
        if cell.flop or cell.clock_gate or len(cell.outputs) != 1 or len(cell.inputs) > 10:
            continue
        output, tree = next(iter(cell.outputs.items()))
        for pin in cell.inputs:
            for value in (0, 1):
                others = [p for p in cell.inputs if p != pin]
                results = set()
                for word in range(1 << len(others)):
                    values = {p: (word >> k) & 1 for k, p in enumerate(others)}
                    values[pin] = value
                    results.add(liberty.evaluate(tree, values))
                    if len(results) > 1:
                        break
                if len(results) == 1:
                    join((index, pin, value), (index, output, results.pop()))

    representative = [union.find(i) for i in range(len(records))]
    override = override_group(netlist, extra["all"])
    with open(out / "faults.tsv", "w") as handle:
        handle.write("# written by dft/model.py: id path cell pin value level class representative override\n")
        for number, record in enumerate(records):
            path, name, pin, value, level, klass = record
            group = int((flat_index(netlist, path), pin) in override)
            handle.write(f"{number}\t{path}\t{name}\t{pin}\t{value}\t{level}\t{klass}\t{representative[number]}"
                         f"\t{group}\n")

    # the generator's fault lists: representatives with a node, one list a capture clock
    for name, model in list(models.items()) + list(extra.items()):
        observable = reached.get(name)
        with open(out / f"{name}.faults", "w") as handle:
            handle.write("# written by dft/model.py\n")
            for number, record in enumerate(records):
                if representative[number] != number or record[5] not in (TARGET, CHAIN_TARGET):
                    continue
                key = (flat_index(netlist, record[0]), record[2])
                if key not in model.pin_node:
                    continue
                if observable is not None and not observable[model.pin_node[key]] & 1:
                    continue
                if name.startswith("clamp") and key not in override:
                    continue
                handle.write(f"f {number} {model.pin_node[key]} {record[3]}\n")


def flat_index(netlist, path):
    if not hasattr(netlist, "path_index"):
        netlist.path_index = {p: index for index, (p, _, _) in enumerate(netlist.flat.cells)}
    return netlist.path_index[path]


def override_group(netlist, model):
    """Pins behind the test-mode overrides of the clamps and band resets (review T-3): the fanout of the
    power controller's clamp and band reset flip-flops, and the other inputs of every cell in it."""
    from model import CLAMP_FLOPS
    builder = model.builder
    cone = set()
    for node, kind, value, name in builder.inputs:
        if kind == "n" and name.startswith(CLAMP_FLOPS):
            cone.add(node)
    fanouts = [[] for _ in builder.nodes]
    for node, (_, fanins) in enumerate(builder.nodes):
        for fanin in fanins:
            fanouts[fanin].append(node)
    for node in range(len(builder.nodes)):
        if node in cone:
            cone.update(fanouts[node])
    # test_mode and its buffered copies
    test_nets = set()
    queue = [net for bit, net in netlist.flat.ports.items() if bit == "test_mode"]
    while queue:
        net = queue.pop()
        test_nets.add(net)
        for index, pin in netlist.loads.get(net, []):
            single = netlist.single_input(index)
            output = netlist.flat.cells[index][2].get(single[1]) if single else None
            if output is not None and output not in test_nets:
                queue.append(output)

    group = set()
    by_cell = defaultdict(list)
    for (index, pin), node in model.pin_node.items():
        by_cell[index].append((pin, node))
    for index, pins in by_cell.items():
        cell = netlist.library[netlist.flat.cells[index][1]]
        cellpins = netlist.flat.cells[index][2]
        overridden = any(node in cone for pin, node in pins if pin in cell.outputs)
        for pin, node in pins:
            if node in cone or (overridden and cellpins.get(pin) in test_nets):
                group.add((index, pin))
    return group
