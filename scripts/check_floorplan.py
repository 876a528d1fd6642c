#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import csv
import glob
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import Def, lef_sizes  # noqa: E402

TOLERANCE = 0.002
SIDES = ("n", "e", "s", "w")
CONTROL_PORTS = re.compile(r"^(fab_clk|rst_n|seq_|cfg_|scan_)")
SHIFT_PERIOD_NS = 10.0
LONGEST_LOAD_US = 50.0
WEST_PORTS = re.compile(r"^(fab_clk|apb_|fab_rst_n|cfg_|pwr_fab_|scan_|test_mode)")


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, ok, what, detail=""):
        if ok:
            self.passes += 1
            print(f"pass {what}")
        else:
            self.failures += 1
            print(f"FAIL {what}{': ' + detail if detail else ''}")


def plan_values(path):
    script = f'source {{{path}}}\nforeach name [info vars] {{ if {{![string match tcl* $name] && [info exists $name] && ![array exists $name]}} {{ puts "$name=[set $name]" }} }}'
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        try:
            values[name] = float(value)
        except ValueError:
            values[name] = value
    return values


def near(a, b, tolerance=TOLERANCE):
    return abs(a - b) <= tolerance


def bit(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    box = pin["box"]
    if near(box[3], y1):
        return "n"
    if near(box[1], y0):
        return "s"
    if near(box[2], x1):
        return "e"
    if near(box[0], x0):
        return "w"
    return None


def check_pins(report, layout, bits, ns_layer, ew_layer, control_edge, keepout=None, control_pattern=CONTROL_PORTS,
               ew_bits=None):
    ew_bits = bits if ew_bits is None else ew_bits
    pins = layout.pins
    signal = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    unplaced = [name for name, pin in signal.items() if not pin["placed"]]
    report.check(not unplaced, "every signal port is placed", ", ".join(unplaced[:5]))
    if unplaced:
        return

    wrong_edge = []
    wrong_layer = []
    for name, pin in signal.items():
        base, _ = bit(name)
        edge = edge_of(pin, layout.die)
        match = re.match(r"^trk_([nesw])_(in|out)$", base)
        if match:
            want = match.group(1)
            layer = ns_layer if want in "ns" else ew_layer
            if pin["layer"] != layer:
                wrong_layer.append(f"{name} on {pin['layer']}")
        elif control_pattern.match(name):
            want = control_edge
        else:
            want = edge
        if edge != want:
            wrong_edge.append(f"{name} on {edge}")
    report.check(not wrong_edge, "every port on its edge", ", ".join(wrong_edge[:5]))
    report.check(not wrong_layer, f"track ports on {ns_layer} (n, s) and {ew_layer} (e, w)", ", ".join(wrong_layer[:5]))

    # partners across the level and in/out pairs one pitch apart
    misaligned = []
    pitches = {"ns": set(), "ew": set()}
    for k in range(max(bits, ew_bits)):
        for first, second, axis in (("n_out", "s_in", "x"), ("n_in", "s_out", "x"),
                                    ("e_out", "w_in", "y"), ("e_in", "w_out", "y")):
            if k >= (bits if axis == "x" else ew_bits):
                continue
            a, b = pins[f"trk_{first}[{k}]"], pins[f"trk_{second}[{k}]"]
            if not near(a[axis], b[axis]):
                misaligned.append(f"trk_{first}[{k}] {a[axis]:.3f} against trk_{second}[{k}] {b[axis]:.3f}")
        for side in SIDES:
            if k >= (bits if side in "ns" else ew_bits):
                continue
            axis = "x" if side in "ns" else "y"
            gap = abs(pins[f"trk_{side}_in[{k}]"][axis] - pins[f"trk_{side}_out[{k}]"][axis])
            pitches["ns" if side in "ns" else "ew"].add(round(gap, 4))
    report.check(not misaligned, "each track port lined up with its partner on the opposite edge",
                 "; ".join(misaligned[:4]))
    for group, layer in (("ns", ns_layer), ("ew", ew_layer)):
        gaps = pitches[group]
        report.check(len(gaps) == 1, f"in/out pairs on {layer} one fixed pitch apart ({sorted(gaps)[:3]} um)")

    if keepout is not None:
        low, high = keepout
        inside = [name for name, pin in signal.items()
                  if edge_of(pin, layout.die) in ("n", "s") and pin["box"][2] > low and pin["box"][0] < high]
        report.check(not inside, f"no n or s port between x {low:.2f} and {high:.2f} um (keep-out column)",
                     ", ".join(inside[:5]))


def check_chain(report, layout, scan_in, scan_out, label, cells):
    # follow scan_in through SI and QN pins to scan_out, across buffers and inverters
    by_pin = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            by_pin[(inst, pin)] = net

    def reach(net):
        flops, ends, queue, passed = set(), False, [net], set()
        while queue:
            current = queue.pop()
            for inst, pin in layout.nets.get(current, []):
                if inst == "PIN" and pin == scan_out:
                    ends = True
                elif pin == "SI":
                    flops.add(inst)
                elif pin == "A" and inst in cells and inst not in passed and \
                        re.match(r"^(BUF|INV|HB|AND2)", cells[inst]["master"]):
                    passed.add(inst)
                    if (inst, "Y") in by_pin:
                        queue.append(by_pin[(inst, "Y")])
        return flops, ends

    net = by_pin.get(("PIN", scan_in))
    visited = []
    seen = set()
    ok = False
    while net is not None:
        flops, ends = reach(net)
        if ends and not flops:
            ok = True
            break
        if len(flops) != 1 or ends or next(iter(flops)) in seen:
            break
        flop = flops.pop()
        seen.add(flop)
        visited.append(flop)
        net = by_pin.get((flop, "QN")) or by_pin.get((flop, "Q"))
    report.check(ok and visited, f"chain {label} runs from {scan_in} to {scan_out} through {len(visited)} flip-flops")
    return set(visited) if ok else set()


def check_tile_chain(report, layout, chain, tile):
    # scan_in[n] through buffers into one tile, and the tile's scan_out through its clamp to scan_out[n]
    by_pin = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            by_pin[(inst, pin)] = net
    cells = layout.components

    def sinks(net):
        found, queue, passed = [], [net], set()
        while queue:
            current = queue.pop()
            for inst, pin in layout.nets.get(current, []):
                if inst != "PIN" and inst in cells and inst not in passed and pin == "A" and \
                        re.match(r"^(BUF|HB)", cells[inst]["master"]):
                    passed.add(inst)
                    if (inst, "Y") in by_pin:
                        queue.append(by_pin[(inst, "Y")])
                elif (inst, pin) != by_pin_driver.get(current):
                    found.append((inst, pin))
        return found

    by_pin_driver = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst != "PIN" and pin in ("Y", "QN", "Q", "scan_out") or (inst == "PIN" and pin.startswith("scan_in")):
                by_pin_driver[net] = (inst, pin)

    entry = sinks(by_pin.get(("PIN", f"scan_in[{chain}]")))
    report.check(entry == [(tile, "scan_in")],
                 f"chain {chain} enters {tile} alone", ", ".join(f"{i}/{p}" for i, p in entry[:4]))
    exit_sinks = sinks(by_pin.get((tile, "scan_out")))
    gates = [inst for inst, pin in exit_sinks if inst in cells and cells[inst]["master"].startswith("AND")]
    ends = []
    for gate in gates:
        ends += [f"{i}/{p}" for i, p in sinks(by_pin.get((gate, "Y")))]
    report.check(len(exit_sinks) == 1 and len(gates) == 1 and ends == [f"PIN/scan_out[{chain}]"],
                 f"chain {chain} leaves {tile} through one clamp gate to scan_out[{chain}]",
                 ", ".join(f"{i}/{p}" for i, p in exit_sinks[:4]) + " then " + ", ".join(ends[:4]))


def tile_check(report, args, plan):
    layout = Def(args.placed)
    x0, y0, x1, y1 = layout.die
    side = plan["tile_side"]
    report.check(near(x1 - x0, y1 - y0), f"tile die is square ({x1 - x0:.3f} x {y1 - y0:.3f} um)")
    report.check(near(x1 - x0, side), f"tile die matches the plan's side of {side} um")

    # utilization of the cells placed at the floorplan, scan flops included, as the floorplan was sized
    sizes = lef_sizes(args.lef)
    floorplan = Def(args.floorplan)
    core = [row for row in floorplan.rows]
    core_area = sum(row["count"] * row["step"] * 0.27 for row in core)
    logic = [entry for entry in floorplan.components.values()
             if not entry["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
    missing = sorted({entry["master"] for entry in logic if entry["master"] not in sizes})
    report.check(not missing, "every cell size is known", ", ".join(missing[:4]))
    area = sum(sizes[e["master"]][0] * sizes[e["master"]][1] for e in logic if e["master"] in sizes)
    utilization = 100 * area / core_area if core_area else 0
    report.check(abs(utilization - 50) <= 5,
                 f"floorplan utilization {utilization:.1f}% of the core (50% planned, 45 to 55 allowed)")
    placed_logic = [e for e in layout.components.values()
                    if not e["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
    placed_area = sum(sizes.get(e["master"], (0, 0))[0] * sizes.get(e["master"], (0, 0))[1] for e in placed_logic)
    unplaced = [name for name, e in layout.components.items() if not e["placed"]]
    report.check(not unplaced, f"every cell is placed ({len(placed_logic)} cells, "
                 f"{100 * placed_area / core_area:.1f}% utilization after placement)", ", ".join(unplaced[:3]))

    keepout_low = plan["keepout_x"] - plan["keepout_size"] / 2 - (plan["band_ew"] + side)
    keepout_high = plan["keepout_x"] + plan["keepout_size"] / 2 - (plan["band_ew"] + side)
    check_pins(report, layout, 64, "M3", "M4", "s", (keepout_low, keepout_high))

    # supply on the planned layers
    for net in ("VDD", "VSS"):
        layers = layout.special_layers.get(net, set())
        report.check(bool(layers) and layers <= {"M1", "M2", "M5", "M6"},
                     f"{net} grid on M1, M2, M5 and M6 only ({', '.join(sorted(layers)) or 'none'})")
        pin = layout.pins.get(net)
        report.check(pin is not None and pin.get("layer") == "M6", f"{net} pin on M6")

    flops = {name for name, e in layout.components.items() if re.match(r"^(SDF|DFF)", e["master"])}
    plain = sorted(name for name in flops if not layout.components[name]["master"].startswith("SDF"))
    report.check(not plain, "every flip-flop is a scan flip-flop", ", ".join(plain[:4]))
    chained = check_chain(report, layout, "scan_in", "scan_out", "tile", layout.components)
    load_us = len(chained) * SHIFT_PERIOD_NS / 1000
    report.check(0 < load_us <= LONGEST_LOAD_US,
                 f"the tile chain loads in {load_us:.1f} us at 100 MHz (at most {LONGEST_LOAD_US} us)")
    left = sorted(flops - chained)
    report.check(not left, f"every flip-flop is on the chain ({len(chained)} of {len(flops)})", ", ".join(left[:4]))

    check_layers(report, args.settings, "M6")


def check_layers(report, settings, top):
    # the flow's routing layer settings
    text = ""
    for path in settings:
        with open(path) as handle:
            text += handle.read()
    found = re.findall(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)", text)
    report.check(bool(found), "the flow sets its signal routing layers")
    for low, high in found:
        report.check(int(low[1:]) >= 1 and high == top, f"signal routing on {low} to {high} (within M1 to {top}, up to {top})")


def cluster_check(report, args, plan):
    layout = Def(args.placed)
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    report.check(near(width % 50, 0) or near(width % 50, 50), f"cluster width {width:.3f} um is a multiple of 50")
    report.check(near(height % 50, 0) or near(height % 50, 50), f"cluster height {height:.3f} um is a multiple of 50")
    report.check(near(width, plan["cluster_width"]) and near(height, plan["cluster_height"]),
                 "cluster outline matches the plan")

    side = plan["tile_side"]
    tiles = {name: e for name, e in layout.components.items() if e["master"] == "tile"}
    report.check(len(tiles) == 8, f"eight tile macros ({len(tiles)} found)")
    wrong = []
    for row in (0, 1):
        for column in range(4):
            name = f"u_tile_{row}_{column}"
            entry = tiles.get(name)
            want_x = plan["band_ew"] + column * side
            want_y = (plan["band_ns"] + side + plan["spine_height"]) if row == 0 else plan["band_ns"]
            want_orient = "N" if row == 0 else "FS"
            # the plan's place, snapped to the placement grid
            if not entry or not entry["placed"]:
                wrong.append(f"{name} missing")
            elif not (near(entry["x"], want_x, 0.06) and near(entry["y"], want_y, 0.06) and entry["orient"] == want_orient):
                wrong.append(f"{name} at {entry['x']:.3f} {entry['y']:.3f} {entry['orient']}")
            elif column and f"u_tile_{row}_{column - 1}" in tiles and \
                    not near(entry["x"] - tiles[f"u_tile_{row}_{column - 1}"]["x"], side):
                wrong.append(f"{name} does not abut its west neighbour")
    report.check(not wrong, "tiles abut east to west, row 0 R0 north of the spine, row 1 MX south of it",
                 "; ".join(wrong[:4]))

    # keep-out
    centre_x = width / 3
    centre_y = plan["band_ns"] + side + plan["spine_height"] / 2
    half = plan["keepout_size"] / 2
    box = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
    report.check(near(plan["keepout_size"], 20.0), "keep-out is 20 x 20 um")

    def covers(blockage):
        b = blockage["box"]
        return b[0] <= box[0] + TOLERANCE and b[1] <= box[1] + TOLERANCE and \
            b[2] >= box[2] - TOLERANCE and b[3] >= box[3] - TOLERANCE

    report.check(any(b["kind"] == "PLACEMENT" and covers(b) for b in layout.blockages),
                 f"placement blockage covers the keep-out at ({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f})")
    routed = {b["layer"] for b in layout.blockages if b["kind"] == "LAYER" and covers(b)}
    needed = {f"M{n}" for n in range(1, 8)}
    report.check(needed <= routed, "routing blockages cover the keep-out on M1 to M7",
                 "missing " + ", ".join(sorted(needed - routed)))
    sizes = lef_sizes(args.lef)
    inside = []
    for name, e in layout.components.items():
        if not e["placed"] or e["master"] == "tile":
            continue
        w, h = sizes.get(e["master"], (0, 0, ""))[:2]
        if e["x"] < box[2] and e["x"] + w > box[0] and e["y"] < box[3] and e["y"] + h > box[1]:
            inside.append(name)
    report.check(not inside, "no cell in the keep-out", ", ".join(inside[:4]))

    # plain channels: any strip without rows between tiles and the outline
    row_boxes = [(r["x"], r["y"], r["x"] + r["count"] * r["step"], r["y"] + 0.27) for r in layout.rows]
    strips = [("south band", y0, plan["band_ns"]), ("spine", plan["band_ns"] + side, plan["band_ns"] + side + plan["spine_height"]),
              ("north band", height - plan["band_ns"], height)]
    for label, low, high in strips:
        covered = sum(1 for r in row_boxes if r[1] >= low - TOLERANCE and r[3] <= high + TOLERANCE)
        plain = (high - low) if covered == 0 else 0
        report.check(plain <= 10.0, f"{label} of {high - low:.2f} um holds rows ({covered}) or is at most 10 um")
    for label, low, high in (("west band", x0, plan["band_ew"]), ("east band", width - plan["band_ew"], width)):
        covered = sum(1 for r in row_boxes if r[0] <= low + TOLERANCE and r[2] >= high - TOLERANCE)
        report.check((high - low) <= 10.0 or covered > 0, f"{label} of {high - low:.2f} um holds rows or is at most 10 um")

    check_pins(report, layout, 256, "M3", "M4", "w", None, WEST_PORTS, ew_bits=128)

    # bumps
    with open(args.bumps) as handle:
        bumps = [row for row in csv.DictReader(line for line in handle if not line.startswith("#"))]
    report.check(bool(bumps), f"bump map has {len(bumps)} bumps")
    off_grid = [b for b in bumps if not (near(float(b["x_um"]) % 50, 0) or near(float(b["x_um"]) % 50, 50)
                                         or near(float(b["x_um"]) % 50, 25))]
    report.check(not off_grid, "every bump on the 50 um grid")
    pitches = {round(float(b["x_um"]) % 50, 3) for b in bumps} | {round(float(b["y_um"]) % 50, 3) for b in bumps}
    report.check(len({round(float(b["x_um"]) % 50, 3) for b in bumps}) == 1 and
                 len({round(float(b["y_um"]) % 50, 3) for b in bumps}) == 1, f"bumps on one 50 um lattice ({sorted(pitches)})")
    spine_low, spine_high = plan["band_ns"] + side, plan["band_ns"] + side + plan["spine_height"]
    aon = [b for b in bumps if b["net"] == "VDD_AON" and spine_low <= float(b["y_um"]) <= spine_high]
    report.check(len(aon) >= 4, f"{len(aon)} VDD_AON bumps over the spine (at least four)")
    nets = {b["net"] for b in bumps}
    report.check({"VDD_FAB", "VDD_AON", "VSS"} <= nets, f"bumps on VDD_FAB, VDD_AON and VSS ({', '.join(sorted(nets))})")

    # tile chains: chain 4r+c through tile r, c alone
    for row in range(2):
        for column in range(4):
            check_tile_chain(report, layout, 4 * row + column, f"u_tile_{row}_{column}")

    # always-on chains: every flip-flop without an asynchronous reset on chain 8 or 9
    flops = {name for name, e in layout.components.items() if re.match(r"^(SDF|DFF)", e["master"])}
    kept = {name for name in flops if layout.components[name]["master"].startswith("DFFASR")}
    plain = sorted(name for name in flops - kept if not layout.components[name]["master"].startswith("SDF"))
    report.check(not plain, f"every always-on flip-flop but the {len(kept)} with asynchronous reset is a scan flip-flop",
                 ", ".join(plain[:4]))
    chained = set()
    for chain in (8, 9):
        chained |= check_chain(report, layout, f"scan_in[{chain}]", f"scan_out[{chain}]", str(chain), layout.components)
    left = sorted(flops - kept - chained)
    report.check(not left, f"every scan flip-flop of the top is on chain 8 or 9 ({len(chained)} of {len(flops - kept)})",
                 ", ".join(left[:4]))

    check_layers(report, args.settings, "M7")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("tile", "cluster"))
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan", help="floorplan DEF (tile)")
    parser.add_argument("--plan", default="flow/plan.tcl")
    parser.add_argument("--bumps", help="bump map (cluster)")
    parser.add_argument("--lef", nargs="+", default=None)
    parser.add_argument("--settings", nargs="+", default=[], help="flow scripts that set routing layers")
    args = parser.parse_args()
    if args.lef is None:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        args.lef = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    for path in [args.placed, args.floorplan, args.bumps, args.plan] + args.settings:
        if path and not os.path.exists(path):
            print(f"FAIL missing input {path}")
            return 1
    plan = plan_values(args.plan)
    report = Report()
    if args.level == "tile":
        tile_check(report, args, plan)
    else:
        cluster_check(report, args, plan)
    print(f"{report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
