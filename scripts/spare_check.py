#!/usr/bin/env python3
"""Holds the spare cells of a final layout to the spare-cell rules, and writes the spare table."""

import argparse
import contextlib
import copy
import csv
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import Def  # noqa: E402

# roles and functions of each kind of group
FULL = {"dff0": "SDFH", "dff1": "SDFH", "nand0": "NAND2", "nand1": "NAND2", "nand2": "NAND2", "nand3": "NAND2",
        "nor0": "NOR2", "nor1": "NOR2", "inv0": "INV", "inv1": "INV", "inv2": "INV", "inv3": "INV",
        "aoi22": "AOI22", "oai22": "OAI22", "xor2": "XOR2", "buf0": "BUF", "buf1": "BUF",
        "tiehi": "TIEHI", "tielo": "TIELO"}
POWER = {("adff0" if role == "dff1" else role): ("DFFASRHQN" if role == "dff1" else function)
         for role, function in FULL.items()}
BAND = {role: POWER[role] for role in ("dff0", "adff0", "nand0", "nand1", "nor0", "nor1", "inv0", "inv1",
                                       "tiehi", "tielo")}
KINDS = {"full": FULL, "power": POWER, "band": BAND}
REACH_KINDS = ("SDFH", "DFFASRHQN", "NAND2", "NOR2", "INV", "AOI22", "OAI22", "XOR2", "BUF")

TILE_GROUPS = [(f"t{row}{column}", "full") for row in range(4) for column in range(4)]
CLUSTER_GROUPS = ([("power", "power")] +
                  [(name, "full") for name in ("command", "status", "apb", "loader", "sequencer")] +
                  [(f"spine{k:02d}", "full") for k in range(11)] +
                  [(f"band{k:02d}", "band") for k in range(12)])
GROUPS = {"tile": TILE_GROUPS, "cluster": CLUSTER_GROUPS}
APB_GROUPS = ("command", "status", "apb")
CLUSTER_UNITS = ("u_power", "u_command_crossing", "u_status_crossing", "u_apb", "u_loader", "u_sequencer")

# chains by their output port: input port and the clock of their flip-flops
CHAINS = {"tile": {"scan_out": ("scan_in", "fab_clk")},
          "cluster": {"scan_out[8]": ("scan_in[8]", "fab_clk"), "scan_out[9]": ("scan_in[9]", "apb_clk")}}

# reach bounds (um), from the farthest point of a group's share plus room for the group's offset
# from its planned point after legalization
# tile: 4 x 4 groups on a 17.55 um pitch, hypot(8.78, 8.78) = 12.4 um
TILE_REACH = 13.0
# cluster spine and units: groups 25 um apart along a 37.44 um spine, hypot(12.5, 18.72) = 22.5 um
SPINE_REACH = 25.0
# bands: one group per 71.28 um segment of a band at most 10 um wide, hypot(35.64, 5.0) = 36.0 um
BAND_REACH = 40.0

SHOWN = 12

BUFFER = re.compile(r"^(BUF|HB\d)")
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class LayoutError(Exception):
    pass


def function(master):
    match = re.match(r"^(.*?)x(?:p?\d)", master)
    return match.group(1) if match else master.split("_")[0]


def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]*?)\s*;", body, re.M)
            if not size or not kind:
                raise LayoutError(f"{path}: macro {macro.group(1)} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
                use = re.search(r"USE (\w+)", pin.group(2))
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                if not direction:
                    raise LayoutError(f"{path}: pin {macro.group(1)}/{pin.group(1)} has no DIRECTION")
                pins[pin.group(1)] = direction.group(1)
            masters[macro.group(1)] = {"size": (float(size.group(1)), float(size.group(2))),
                                       "class": kind.group(1), "pins": pins}
    return masters


class Layout:
    """Cells and nets of a placed level, with the pins' directions from the LEFs."""

    def __init__(self, path, masters):
        with open(path) as handle:
            counts = {match.group(1): int(match.group(2)) for match in
                      re.finditer(r"^(COMPONENTS|PINS|NETS) (\d+) ;", handle.read(), re.M)}
        for section in ("COMPONENTS", "PINS", "NETS"):
            if section not in counts:
                raise LayoutError(f"{path}: no {section} section")
        parsed = Def(path)
        for section, found in (("COMPONENTS", parsed.components), ("PINS", parsed.pins), ("NETS", parsed.nets)):
            if len(found) != counts[section]:
                raise LayoutError(f"{path}: {section} holds {counts[section]} entries, {len(found)} parsed")
        self.masters = masters
        self.cells = {}
        for name, entry in parsed.components.items():
            if entry["master"] not in masters:
                raise LayoutError(f"{path}: {name} is a {entry['master']}, which no LEF holds")
            if not entry["placed"]:
                raise LayoutError(f"{path}: {name} is not placed")
            self.cells[name] = (entry["master"], entry["x"], entry["y"], entry["orient"])
        self.ports = set(parsed.pins)
        self.nets = parsed.nets
        for net, connections in self.nets.items():
            for inst, pin in connections:
                known = pin in self.ports if inst == "PIN" else \
                    inst in self.cells and pin in masters[self.cells[inst][0]]["pins"]
                if not known:
                    raise LayoutError(f"{path}: net {net} names {inst}/{pin}, which the layout does not hold")
        self.index()

    def index(self):
        self.pin_net = {}
        self.driver = {}
        for net, connections in self.nets.items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    self.driver.setdefault(net, ("PIN", pin))
                elif self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.cells[inst][0]

    def function(self, inst):
        return function(self.cells[inst][0])

    def direction(self, inst, pin):
        return self.masters[self.cells[inst][0]]["pins"].get(pin)

    def centre(self, inst):
        master, x, y, orient = self.cells[inst]
        width, height = self.masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if (inst, pin) != self.driver.get(net)]

    def back_through_buffers(self, net):
        """The driver of a net, past buffers and delay cells."""
        for _ in range(256):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN" or not BUFFER.match(self.function(driver[0])):
                return driver
            net = self.pin_net.get((driver[0], "A"))
        return None


class Change:
    """A metal-only change as its map gives it, with the routed layout that it starts from."""

    SHAPES = {"connect": 5, "new": 2, "used": 2, "freed": 3}

    def __init__(self, path, lines, before, earlier=()):
        self.path = path
        self.lines = lines
        self.before = before
        self.earlier = list(earlier)
        self.connects = []
        self.new = {}
        self.used = {}
        self.freed = {}
        self.unread = []
        first = {}
        for number, text in lines:
            words = text.split()
            if not words or words[0].startswith("#"):
                continue
            if self.SHAPES.get(words[0]) != len(words):
                self.unread.append(f"line {number} cannot be read: {text.strip()}")
                continue
            key = (words[0], words[1], words[2] if words[0] == "connect" else "")
            if key in first:
                self.unread.append(f"line {number} repeats line {first[key]}: {text.strip()}")
                continue
            first[key] = number
            if words[0] == "connect":
                self.connects.append((number, *words[1:]))
            elif words[0] == "new":
                self.new[words[1]] = number
            elif words[0] == "used":
                self.used[words[1]] = number
            else:
                self.freed[words[1]] = (words[2], number)
        self.mapped = {(inst, pin): after for _, inst, pin, _, after in self.connects}
        self.opened = {inst for _, inst, _, _, after in self.connects if after == "-"}

    @classmethod
    def read(cls, path, before, earlier=()):
        with open(path) as handle:
            return cls(path, list(enumerate(handle.read().splitlines(), 1)), before, earlier)

    def combined(self):
        """This change over the ones that its start already carries, later connections first, as every
        item but the change's own reads the spares."""
        if not self.earlier:
            return self
        view = copy.copy(self)
        view.used, view.freed, view.mapped = {}, {}, {}
        for change in self.earlier + [self]:
            view.used.update(change.used)
            view.freed.update(change.freed)
            view.mapped.update(change.mapped)
        view.opened = {inst for (inst, _), after in view.mapped.items() if after == "-"}
        view.path = " and ".join(change.path for change in self.earlier + [self])
        return view

    def altered(self, fault):
        lines = list(self.lines)
        if "drop" in fault:
            dropped = " ".join(fault["drop"].split())
            kept = [(number, text) for number, text in lines if " ".join(text.split()) != dropped]
            if len(kept) == len(lines):
                raise LayoutError(f"fault {fault['name']}: the map holds no line '{fault['drop']}'")
            lines = kept
        if "add" in fault:
            lines.append((len(self.lines) + 1, fault["add"]))
        return Change(self.path, lines, self.before, self.earlier)

    def takes(self, inst, pin):
        return inst in self.used and (inst, pin) in self.mapped

    def freed_in(self, layout, group):
        return [inst for inst, (name, _) in sorted(self.freed.items())
                if name == group and inst in layout.cells and inst not in self.used and not inst.startswith("spare_")]


def group_clock(level, group):
    return "apb_clk" if level == "cluster" and group in APB_GROUPS else "fab_clk"


def members(layout, group, kind):
    return {role: f"spare_{group}_{role}" for role in KINDS[kind] if f"spare_{group}_{role}" in layout.cells}


def describe(layout, driver):
    if driver is None:
        return "nothing"
    if driver[0] == "PIN":
        return f"port {driver[1]}"
    return f"{driver[0]} ({layout.master(driver[0])})"


class Item:
    def __init__(self, key, title):
        self.key = key
        self.title = title
        self.problems = []
        self.notes = []
        self.summary = ""


def check_groups(layout, level, item, change=None):
    expected = {}
    for group, kind in GROUPS[level]:
        for role, wanted in KINDS[kind].items():
            expected[f"spare_{group}_{role}"] = (group, wanted)
    spares = {name for name in layout.cells if name.startswith("spare_")}
    for name in sorted(spares - set(expected)):
        item.problems.append(f"{name} ({layout.master(name)}) is no role of any group")
    for name in sorted(set(expected) - spares):
        item.problems.append(f"{name} is missing")
    for name in sorted(spares & set(expected)):
        if layout.function(name) != expected[name][1]:
            item.problems.append(f"{name} is a {layout.master(name)}, not a {expected[name][1]}")
    for group, kind in GROUPS[level]:
        count = len(members(layout, group, kind))
        if count != len(KINDS[kind]):
            item.problems.append(f"group {group} holds {count} of its {len(KINDS[kind])} cells")
        if change:
            used = [inst for inst in members(layout, group, kind).values() if inst in change.used]
            freed = change.freed_in(layout, group)
            if used or freed:
                item.notes.append(f"group {group}: {count} cells, {len(used)} used ({' '.join(used) or 'none'}), "
                                  f"{len(freed)} freed ({' '.join(freed) or 'none'}), "
                                  f"{count - len(used) + len(freed)} free")
    item.summary = f"{len(GROUPS[level])} groups, {len(spares)} spare cells"
    if change:
        item.summary += f", {len(change.used)} used and {len(change.freed)} freed by the change"


def check_ties(layout, level, item, change=None):
    checked = 0
    for group, kind in GROUPS[level]:
        cells = members(layout, group, kind)
        one, zero = f"spare_{group}_one", f"spare_{group}_zero"
        allowed = {one: set(), zero: set()}
        for role, tie, pin in (("tiehi", one, "H"), ("tielo", zero, "L")):
            if role in cells:
                allowed[tie].add((cells[role], pin))
                net = layout.pin_net.get((cells[role], pin))
                if net != tie:
                    item.problems.append(f"{cells[role]}/{pin} drives {net or 'no net'}, not {tie}")
        for role, inst in cells.items():
            if role in ("tiehi", "tielo"):
                continue
            master_function = layout.function(inst)
            for pin, direction in layout.masters[layout.master(inst)]["pins"].items():
                if direction != "INPUT" or pin in ("CLK", "SI"):
                    continue
                if change and change.takes(inst, pin):
                    continue
                net = layout.pin_net.get((inst, pin))
                checked += 1
                if pin == "SE":
                    source = layout.back_through_buffers(net) if net else None
                    if source != ("PIN", "scan_en"):
                        item.problems.append(f"{inst}/SE comes from {describe(layout, source)}, not scan_en")
                    continue
                tie = one if master_function == "DFFASRHQN" and pin in ("RESETN", "SETN") else zero
                allowed[tie].add((inst, pin))
                if net != tie:
                    item.problems.append(f"{inst}/{pin} is on {net or 'no net'}, not {tie}")
        for inst in change.freed_in(layout, group) if change else []:
            for pin, direction in layout.masters[layout.master(inst)]["pins"].items():
                if direction != "INPUT":
                    continue
                net = layout.pin_net.get((inst, pin))
                checked += 1
                allowed[zero].add((inst, pin))
                if net != zero:
                    item.problems.append(f"freed {inst}/{pin} is on {net or 'no net'}, not {zero}")
        # a constant that the change's map connects to a used spare or to a gate that stays in the logic;
        # a gate whose output the map opens is freed, and must be listed so
        for (inst, pin), after in (change.mapped.items() if change else []):
            if after in allowed and inst not in change.opened:
                allowed[after].add((inst, pin))
        for tie, pins in allowed.items():
            for inst, pin in layout.nets.get(tie, []):
                if (inst, pin) not in pins:
                    item.problems.append(f"{tie} also reaches {inst}/{pin}")
    item.summary = f"{checked} inputs of the spare gates and flip-flops"


def chain_link(layout, net, chain_ends):
    """The chain links that a scan flip-flop's output reaches, and the loads that are none."""
    links, strays, queue, passed = [], [], [net], set()
    while queue:
        current = queue.pop()
        for inst, pin in layout.loads(current):
            if inst == "PIN":
                (links if pin in chain_ends else strays).append(f"port {pin}")
            elif layout.function(inst) == "SDFH" and pin == "SI":
                links.append(f"{inst}/SI")
            elif re.fullmatch(r"scan_out_gate_\d+", inst) and pin == "A":
                links.append(f"{inst}/A")
            elif BUFFER.match(layout.function(inst)) and pin == "A" and inst not in passed:
                passed.add(inst)
                output = layout.pin_net.get((inst, "Y"))
                if output:
                    queue.append(output)
                else:
                    strays.append(f"{inst}/Y unconnected")
            else:
                strays.append(f"{inst}/{pin}")
    return links, strays


def check_outputs(layout, level, item, change=None):
    checked = 0
    for group, kind in GROUPS[level]:
        for role, inst in members(layout, group, kind).items():
            if role in ("tiehi", "tielo"):
                continue
            for pin, direction in layout.masters[layout.master(inst)]["pins"].items():
                if direction != "OUTPUT" or (change and change.takes(inst, pin)):
                    continue
                checked += 1
                net = layout.pin_net.get((inst, pin))
                if net is None:
                    continue
                if layout.function(inst) == "SDFH":
                    links, strays = chain_link(layout, net, CHAINS[level])
                    # a spare flip-flop that the change uses drives its logic as well as its chain link
                    if strays and not (change and inst in change.used):
                        item.problems.append(f"{inst}/{pin} also loads {', '.join(strays[:4])}")
                    if len(links) > 1:
                        item.problems.append(f"{inst}/{pin} reaches {len(links)} chain links: {', '.join(links[:4])}")
                    continue
                others = [f"{i}/{p}" for i, p in layout.nets[net] if (i, p) != (inst, pin)]
                if others:
                    item.problems.append(f"{inst}/{pin} on {net} loads {', '.join(others[:4])}")
        for inst in change.freed_in(layout, group) if change else []:
            for pin, direction in layout.masters[layout.master(inst)]["pins"].items():
                if direction != "OUTPUT":
                    continue
                checked += 1
                net = layout.pin_net.get((inst, pin))
                others = [f"{i}/{p}" for i, p in layout.nets[net] if (i, p) != (inst, pin)] if net else []
                if others:
                    item.problems.append(f"freed {inst}/{pin} on {net} loads {', '.join(others[:4])}")
    item.summary = f"{checked} outputs"


def walk_chain(layout, level, out_port, in_port):
    """Flip-flops of a chain from its input to its output, walked back from the output."""
    number = re.search(r"\[(\d+)\]", out_port)
    gate = f"scan_out_gate_{number.group(1)}" if number else None
    flops = []
    net = layout.pin_net.get(("PIN", out_port))
    seen = set()
    while True:
        if net is None:
            raise LayoutError("the chain reaches an unconnected pin")
        if net in seen:
            raise LayoutError(f"the chain loops at net {net}")
        seen.add(net)
        driver = layout.driver.get(net)
        if driver is None:
            raise LayoutError(f"nothing drives net {net}")
        inst, pin = driver
        if inst == "PIN":
            if pin != in_port:
                raise LayoutError(f"the chain starts at port {pin}")
            return flops[::-1]
        cell = layout.function(inst)
        # a functional flip-flop's chain link may be taken after an inverter of its own output
        if BUFFER.match(cell) or cell == "INV":
            net = layout.pin_net.get((inst, "A"))
        elif level == "cluster" and inst == gate:
            net = layout.pin_net.get((inst, "A"))
        elif cell == "SDFH":
            flops.append(inst)
            net = layout.pin_net.get((inst, "SI"))
        elif {"D", "CLK"} <= set(layout.masters[layout.master(inst)]["pins"]):
            # a flip-flop without scan input is kept on the walk so that the rest of the chain is counted
            flops.append(inst)
            net = layout.pin_net.get((inst, "D"))
        else:
            raise LayoutError(f"the chain passes {inst} ({layout.master(inst)}) at its {pin}")


def check_chains(layout, level, item, change=None):
    on_chain = {}
    for out_port, (in_port, clock) in CHAINS[level].items():
        try:
            flops = walk_chain(layout, level, out_port, in_port)
        except LayoutError as error:
            item.problems.append(f"chain {in_port} to {out_port}: {error}")
            continue
        spares = [flop for flop in flops if flop.startswith("spare_")]
        item.notes.append(f"chain {in_port} to {out_port}: {len(flops)} flip-flops, {len(spares)} of them spares")
        for flop in flops:
            on_chain[flop] = out_port
            if layout.function(flop) != "SDFH":
                item.problems.append(f"{flop} ({layout.master(flop)}) is on chain {out_port}")
    wanted_chain = {clock: out_port for out_port, (_, clock) in CHAINS[level].items()}
    scan = asynchronous = 0
    for group, kind in GROUPS[level]:
        cells = members(layout, group, kind)
        for role, inst in cells.items():
            if layout.function(inst) == "SDFH":
                scan += 1
                wanted = wanted_chain[group_clock(level, group)]
                if on_chain.get(inst) != wanted:
                    item.problems.append(f"{inst} is on {on_chain.get(inst, 'no chain')}, not {wanted}")
            elif layout.function(inst) == "DFFASRHQN":
                asynchronous += 1
                for pin, tie in (("D", "zero"), ("RESETN", "one"), ("SETN", "one")):
                    if change and change.takes(inst, pin):
                        continue
                    net = layout.pin_net.get((inst, pin))
                    if net != f"spare_{group}_{tie}":
                        item.problems.append(f"{inst}/{pin} is on {net or 'no net'}, not spare_{group}_{tie}")
    item.summary = f"{scan} scan and {asynchronous} asynchronously reset spare flip-flops"
    return on_chain


def clock_source(layout, net):
    """The port or the cell that a clock net comes from, and the clock gate if it passes one."""
    for _ in range(256):
        driver = layout.driver.get(net) if net else None
        if driver is None or driver[0] == "PIN":
            return driver, None
        if layout.function(driver[0]) == "ICG":
            return layout.back_through_buffers(layout.pin_net.get((driver[0], "CLK"))), driver[0]
        if not BUFFER.match(layout.function(driver[0])):
            return driver, None
        net = layout.pin_net.get((driver[0], "A"))
    return None, None


def check_clocks(layout, level, item):
    clocks = {}
    for group, kind in GROUPS[level]:
        wanted = group_clock(level, group)
        for inst in members(layout, group, kind).values():
            if layout.function(inst) not in ("SDFH", "DFFASRHQN"):
                continue
            source, gate = clock_source(layout, layout.pin_net.get((inst, "CLK")))
            clocks.setdefault(group, set()).add(source[1] if source and source[0] == "PIN" else "?")
            if gate:
                item.problems.append(f"{inst}/CLK is behind the clock gate {gate}")
            elif source != ("PIN", wanted):
                item.problems.append(f"{inst}/CLK comes from {describe(layout, source)}, not {wanted}")
    item.summary = f"flip-flops of {len(clocks)} groups"
    return clocks


def unit_cells(layout, level):
    units = {}
    spine = None
    if level == "cluster":
        boxes = []
        for name, (master, x, y, _) in layout.cells.items():
            if layout.masters[master]["class"].startswith("BLOCK"):
                width, height = layout.masters[master]["size"]
                boxes.append((x, y, x + width, y + height))
        if len(boxes) < 2:
            raise LayoutError("the cluster holds no two rows of tiles")
        # The spine is taken across the whole width, because the cells at its ends beside the east
        # and west bands are well inside the reach of the spine groups and far from any band group.
        middle = sum(box[1] for box in boxes) / len(boxes)
        spine = (max(box[3] for box in boxes if box[1] < middle), min(box[1] for box in boxes if box[1] >= middle))
    for name, (master, _, _, _) in layout.cells.items():
        if name.startswith("spare_") or SKIPPED.match(master) or not layout.masters[master]["class"].startswith("CORE"):
            continue
        if level == "tile":
            units.setdefault("tile", []).append(name)
            match = re.match(r"^(g_side\[\d+\]|u_control)[.\[]", name)
            if match:
                units.setdefault(match.group(1), []).append(name)
            continue
        unit = next((u for u in CLUSTER_UNITS if name.startswith(u + ".") or name.startswith(u + "[")), None)
        if unit is None:
            unit = "spine" if spine[0] <= layout.centre(name)[1] <= spine[1] else "bands"
        units.setdefault(unit, []).append(name)
    return units, spine


def group_centres(layout, level):
    centres = {}
    for group, kind in GROUPS[level]:
        cells = members(layout, group, kind)
        if not cells:
            continue
        points = [layout.centre(inst) for inst in cells.values()]
        centres[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points),
                          {layout.function(inst) for inst in cells.values()})
    return centres


def bounds(level, unit):
    if level == "tile":
        return TILE_REACH, set(FULL.values())
    if unit == "bands":
        return BAND_REACH, set(BAND.values())
    return SPINE_REACH, set(FULL.values())


def check_reach(layout, level, item):
    units, spine = unit_cells(layout, level)
    if spine:
        item.notes.append(f"spine between y {spine[0]:.2f} and {spine[1]:.2f} um")
    centres = group_centres(layout, level)
    kinds = [kind for kind in REACH_KINDS if any(kind in entry[2] for entry in centres.values())]
    order = (["tile"] + sorted(u for u in units if u != "tile") if level == "tile" else
             [u for u in CLUSTER_UNITS + ("spine", "bands") if u in units])
    for unit in order:
        bound, bounded = bounds(level, unit)
        worst = {kind: (-1.0, None) for kind in kinds}
        for inst in units[unit]:
            x, y = layout.centre(inst)
            distances = [(math.hypot(x - gx, y - gy), functions) for gx, gy, functions in centres.values()]
            for kind in kinds:
                nearest = min(distance for distance, functions in distances if kind in functions)
                if nearest > worst[kind][0]:
                    worst[kind] = (nearest, inst)
        # kinds that share their worst cell are reported on one line
        shared = {}
        for kind in kinds:
            limit = f"bound {bound:.1f}" if kind in bounded else "not bounded"
            shared.setdefault((worst[kind], limit), []).append(kind)
            if kind in bounded and worst[kind][0] > bound:
                item.problems.append(f"{unit} {kind}: {worst[kind][0]:.2f} um at {worst[kind][1]}, over {bound:.1f}")
        for ((distance, inst), limit), names in shared.items():
            item.notes.append(f"reach {unit} ({len(units[unit])} cells) {' '.join(names)}: {distance:.2f} um at {inst}, "
                              f"{limit}")
    for kind in sorted(set(FULL.values()) & set(REACH_KINDS) - set(kinds)):
        item.problems.append(f"no group holds any {kind}")
    for unit in (CLUSTER_UNITS if level == "cluster" else ()):
        if unit not in units:
            item.problems.append(f"no cell of {unit}")
    item.summary = f"{len(order)} units, {len(set().union(*units.values()))} cells"


def write_table(layout, level, item, on_chain, clocks, path, source, change=None):
    centres = group_centres(layout, level)
    with open(path, "w", newline="") as handle:
        handle.write(f"# generated by the spare check from {source}{f' and {change.path}' if change else ''}\n")
        writer = csv.writer(handle)
        writer.writerow(["group", "kind", "x_um", "y_um", "clock", "cells", "scan_flops", "async_flops"] +
                        (["free", "used", "freed"] if change else []))
        for group, kind in GROUPS[level]:
            cells = members(layout, group, kind)
            x, y = centres[group][:2] if group in centres else (float("nan"), float("nan"))
            scan = [f"{role}:{on_chain.get(inst, 'none')}" for role, inst in cells.items()
                    if layout.function(inst) == "SDFH"]
            asynchronous = [role for role, inst in cells.items() if layout.function(inst) == "DFFASRHQN"]
            row = [group, kind, f"{x:.2f}", f"{y:.2f}", "/".join(sorted(clocks.get(group, ()))), len(cells),
                   " ".join(scan), " ".join(asynchronous)]
            if change:
                used = [role for role, inst in cells.items() if inst in change.used]
                freed = [f"{inst}:{layout.function(inst)}" for inst in change.freed_in(layout, group)]
                row += [len(cells) - len(used) + len(freed), " ".join(used), " ".join(freed)]
            writer.writerow(row)
    item.summary = f"{len(GROUPS[level])} groups written to {path}"


def check_change(layout, level, change, item):
    before = change.before
    item.problems.extend(change.unread)
    if not change.connects:
        item.problems.append(f"{change.path} holds no connection")
    groups = dict(GROUPS[level])
    gates_and_flops = {f"spare_{group}_{role}" for group, kind in GROUPS[level] for role in KINDS[kind]
                       if role not in ("tiehi", "tielo")}

    def known(number, inst, pin=None):
        for name, found in (("layout", layout), ("start", before)):
            if inst not in found.cells:
                item.problems.append(f"line {number}: the {name} holds no cell {inst}")
                return False
        if pin is not None and pin not in layout.masters[layout.master(inst)]["pins"]:
            item.problems.append(f"line {number}: {inst} ({layout.master(inst)}) has no pin {pin}")
            return False
        return True

    # each connection, from the start to the layout
    for number, inst, pin, now, after in change.connects:
        if not known(number, inst, pin):
            continue
        was = before.pin_net.get((inst, pin))
        if (was or "-") != now:
            item.problems.append(f"line {number}: {inst}/{pin} was on {was or 'no net'} in the start, not {now}")
        if after != "-" and after not in layout.nets:
            item.problems.append(f"line {number}: the layout holds no net {after}")
            continue
        net = layout.pin_net.get((inst, pin))
        if after == "-":
            others = [f"{i}/{p}" for i, p in layout.nets[net] if (i, p) != (inst, pin)] if net else []
            if net and (layout.direction(inst, pin) != "OUTPUT" or others):
                item.problems.append(f"{inst}/{pin} is on {net}{' with ' + ', '.join(others[:4]) if others else ''}, "
                                     f"not left open")
        elif net != after:
            item.problems.append(f"{inst}/{pin} is on {net or 'no net'}, not {after}")

    # every pin of a touched net is the start's or the map's, and outputs left open count on no net
    left_open = {(inst, pin) for _, inst, pin, _, after in change.connects if after == "-"}
    touched = {net for _, _, _, now, after in change.connects for net in (now, after) if net != "-"}
    for net in sorted(touched):
        wanted = {pin for pin in before.nets.get(net, []) if change.mapped.get(pin, net) == net}
        wanted |= {pin for pin, after in change.mapped.items() if after == net}
        found = set(layout.nets.get(net, []))
        for inst, pin in sorted(found - wanted - left_open):
            item.problems.append(f"{net} also reaches {inst}/{pin}")
        for inst, pin in sorted(wanted - found - left_open):
            item.problems.append(f"{net} misses {inst}/{pin}")

    for net, number in change.new.items():
        if net in before.nets:
            item.problems.append(f"line {number}: the new net {net} is in the start already")
        if net not in layout.nets:
            item.problems.append(f"line {number}: the layout holds no net {net}")

    connected = {}
    for number, inst, _, _, _ in change.connects:
        connected.setdefault(inst, number)
    for inst, number in connected.items():
        if inst.startswith("spare_") and inst not in change.used:
            item.problems.append(f"line {number}: the map connects {inst}, which it does not mark used")
    for inst, number in change.used.items():
        if not known(number, inst):
            continue
        if inst not in gates_and_flops:
            item.problems.append(f"line {number}: {inst} is no spare gate or flip-flop of the {level}")
        if inst not in connected:
            item.problems.append(f"line {number}: {inst} is marked used, but the map connects none of its pins")
        if inst in change.freed:
            item.problems.append(f"line {number}: {inst} is marked both used and freed")

    # freed gates take the group's tie-low on every input and leave their outputs open
    for inst, (group, number) in change.freed.items():
        if not known(number, inst):
            continue
        if inst.startswith("spare_"):
            item.problems.append(f"line {number}: {inst} is a spare already")
        if group not in groups:
            item.problems.append(f"line {number}: the {level} has no group {group}")
            continue
        if "CLK" in layout.masters[layout.master(inst)]["pins"]:
            item.problems.append(f"line {number}: {inst} ({layout.master(inst)}) is a flip-flop, not a gate")
        zero = f"spare_{group}_zero"
        for line, name, pin, _, after in change.connects:
            if name != inst or pin not in layout.masters[layout.master(inst)]["pins"]:
                continue
            wanted = "-" if layout.direction(inst, pin) == "OUTPUT" else zero
            if after != wanted:
                item.problems.append(f"line {line}: the map puts freed {inst}/{pin} on {after}, not {wanted}")
    nets = f"{len(change.new)} new net{'' if len(change.new) == 1 else 's'}"
    item.summary = (f"{len(change.connects)} connections, {nets}, {len(change.used)} used and {len(change.freed)} "
                    f"freed cells in {change.path}")


def run_checks(layout, level, table, source, change=None):
    items = [Item("a", "groups"), Item("b", "ties"), Item("c", "outputs"), Item("d", "chains"),
             Item("e", "clocks"), Item("f", "reach"), Item("g", "table")]
    spares = change.combined() if change else None
    check_groups(layout, level, items[0], spares)
    check_ties(layout, level, items[1], spares)
    check_outputs(layout, level, items[2], spares)
    on_chain = check_chains(layout, level, items[3], spares)
    clocks = check_clocks(layout, level, items[4])
    check_reach(layout, level, items[5])
    write_table(layout, level, items[6], on_chain, clocks, table, source, spares)
    if change:
        items.append(Item("h", "change"))
        check_change(layout, level, change, items[7])
    return items


def show(items, level):
    for item in items:
        for note in item.notes:
            print(f"  {note}")
        for problem in item.problems[:SHOWN]:
            print(f"  problem: {problem}")
        if len(item.problems) > SHOWN:
            print(f"  and {len(item.problems) - SHOWN} more problems")
        count = len(item.problems)
        tail = f", {count} problem{'s' if count > 1 else ''}" if count else ""
        print(f"{'FAIL' if count else 'PASS'} {item.key} {item.title}: {item.summary}{tail}")
    failed = [item.key for item in items if item.problems]
    print(f"{'FAIL' if failed else 'PASS'} spare check {level}: {len(items) - len(failed)} of {len(items)} items pass"
          f"{', failing ' + ' '.join(failed) if failed else ''}")
    return not failed


def plant(layout, fault):
    """A copy of the layout with one fault in it."""
    planted = copy.copy(layout)
    planted.cells = dict(layout.cells)
    planted.nets = {net: list(connections) for net, connections in layout.nets.items()}

    def pin_of(text):
        inst, _, pin = text.rpartition("/")
        if inst not in planted.cells or pin not in planted.masters[planted.master(inst)]["pins"]:
            raise LayoutError(f"fault {fault['name']}: the layout holds no pin {text}")
        return inst, pin

    def cut(pin):
        net = planted.pin_net.get(pin)
        if net:
            planted.nets[net].remove(pin)
        planted.pin_net.pop(pin, None)

    def join(pin, net):
        cut(pin)
        planted.nets.setdefault(net, []).append(pin)
        planted.pin_net[pin] = net

    def net_of(pin):
        net = planted.pin_net.get(pin)
        if net is None:
            net = f"fault_{fault['name']}"
            join(pin, net)
        return net

    planted.pin_net = dict(layout.pin_net)
    operation = fault["plant"]
    if operation == "cut":
        cut(pin_of(fault["pin"]))
    elif operation == "move":
        join(pin_of(fault["pin"]), net_of(pin_of(fault["to"])))
    elif operation == "own_net":
        join(pin_of(fault["pin"]), fault["net"])
    elif operation == "remove":
        for pin in [key for key in planted.pin_net if key[0] == fault["cell"]]:
            cut(pin)
        if planted.cells.pop(fault["cell"], None) is None:
            raise LayoutError(f"fault {fault['name']}: no cell {fault['cell']}")
    elif operation == "master":
        cell = fault["cell"]
        if cell not in planted.cells or fault["master"] not in planted.masters:
            raise LayoutError(f"fault {fault['name']}: no cell {cell} or master {fault['master']}")
        _, x, y, orient = planted.cells[cell]
        planted.cells[cell] = (fault["master"], x, y, orient)
    elif operation == "shift":
        dx, dy = fault["by"]
        moved = [name for name in planted.cells if name.startswith(f"spare_{fault['group']}_")]
        if not moved:
            raise LayoutError(f"fault {fault['name']}: no group {fault['group']}")
        for name in moved:
            master, x, y, orient = planted.cells[name]
            planted.cells[name] = (master, x + dx, y + dy, orient)
    elif operation == "bypass":
        # the flip-flop's loads join the net on its scan input, and the flip-flop keeps neither
        flop = fault["cell"]
        before, after = planted.pin_net.get(pin_of(f"{flop}/SI")), planted.pin_net.get(pin_of(f"{flop}/QN"))
        cut((flop, "SI"))
        cut((flop, "QN"))
        for pin in list(planted.nets.get(after, [])):
            join(pin, before)
    elif operation == "insert":
        # the cell's output takes over the loads of a chain link, and its data input joins that link
        cell, after = fault["cell"], pin_of(fault["after"])
        link = net_of(after)
        output = net_of(pin_of(f"{cell}/{fault['output']}"))
        for pin in [pin for pin in planted.nets[link] if pin != after]:
            join(pin, output)
        join(pin_of(f"{cell}/{fault['input']}"), link)
    else:
        raise LayoutError(f"fault {fault['name']}: no way to plant '{operation}'")
    planted.index()
    return planted


def run_faults(layout, level, faults_path, work, source, change=None):
    with open(faults_path) as handle:
        faults = json.load(handle)
    os.makedirs(work, exist_ok=True)
    baseline = {item.key: set(item.problems) for item in run_checks(layout, level, os.path.join(work, "layout.csv"),
                                                                     source, change)}
    left = sorted(key for key, problems in baseline.items() if problems)
    if left:
        print(f"note the layout as it is fails {' '.join(left)}; only problems that a fault adds count")
    caught = quiet = 0
    for fault in faults:
        # a control is planted like a fault but must add no problem, and is counted apart
        control = fault.get("control", False)
        if control and fault["expect"]:
            raise LayoutError(f"control {fault['name']} expects failures")
        if fault["plant"] == "map":
            if change is None:
                raise LayoutError(f"fault {fault['name']} changes the map, and no map is given")
            planted, changed = layout, change.altered(fault)
        else:
            planted, changed = plant(layout, fault), change
        items = run_checks(planted, level, os.path.join(work, f"{fault['name']}.csv"),
                           f"{source} with fault {fault['name']}", changed)
        with open(os.path.join(work, f"{fault['name']}.txt"), "w") as handle, contextlib.redirect_stdout(handle):
            show(items, level)
        added = {item.key: [p for p in item.problems if p not in baseline[item.key]] for item in items}
        failing = sorted(key for key, problems in added.items() if problems)
        ok = failing == sorted(fault["expect"])
        if control:
            quiet += ok
        else:
            caught += ok
        first = next((f"{key}: {added[key][0]}" for key in failing), "no new problem")
        print(f"{'PASS' if ok else 'FAIL'} {fault['name']}{' (control)' if control else ''}: fails "
              f"{' '.join(failing) or 'nothing'}, expected {' '.join(sorted(fault['expect'])) or 'nothing'} ({first})")
    controls = sum(1 for fault in faults if fault.get("control", False))
    planted_faults = len(faults) - controls
    ok = planted_faults > 0 and caught == planted_faults and quiet == controls
    print(f"{'PASS' if ok else 'FAIL'} spare check {level} faults: "
          f"{caught} of {planted_faults} planted faults fail exactly their items"
          f"{f', {quiet} of {controls} controls add no problem' if controls else ''}")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("tile", "cluster"), required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the final layout")
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's cell LEFs, and the tile's at the cluster")
    parser.add_argument("--table", help="the spare table to write")
    parser.add_argument("--faults", help="planted faults, each of which must fail exactly its items")
    parser.add_argument("--work", default="build/spare_faults")
    parser.add_argument("--change", help="the map of a metal-only change that the layout carries")
    parser.add_argument("--before", help="the final layout that the change starts from")
    parser.add_argument("--earlier", nargs="+", default=[], help="maps of the changes that the start carries")
    args = parser.parse_args()
    if not args.faults and not args.table:
        parser.error("--table is needed without --faults")
    if bool(args.change) != bool(args.before):
        parser.error("--change and --before go together")
    if args.earlier and not args.change:
        parser.error("--earlier needs --change")

    try:
        extra = [path for path in (args.faults, args.change, args.before) if path] + args.earlier
        for path in [args.layout] + args.lef + extra:
            if not os.path.isfile(path):
                raise LayoutError(f"{path} is missing")
        masters = read_lefs(args.lef)
        layout = Layout(args.layout, masters)
        earlier = [Change.read(path, None) for path in args.earlier]
        change = Change.read(args.change, Layout(args.before, masters), earlier) if args.change else None
        if args.faults:
            return 0 if run_faults(layout, args.level, args.faults, args.work, args.layout, change) else 1
        return 0 if show(run_checks(layout, args.level, args.table, args.layout, change), args.level) else 1
    except Exception as error:
        print(f"FAIL spare check {args.level}: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
