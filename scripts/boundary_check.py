#!/usr/bin/env python3
"""Track timing between neighbouring clusters, from the cluster's timing views: two copies east and
west of the routing channel and two abutted north and south. With --expect-fail it runs on a planted
skew and passes only if the check fails on it."""

import argparse
import math
import os
import re
import subprocess
import sys
import time

RC_FILE = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/setRC.tcl")
CORNERS = ("slow", "fast")
CASES = ("zero", "a_late", "a_early")

# direction: net, driving instance and port, receiving instance and port
DIRECTIONS = {
    "west_to_east": ("eastward", "u_west", "trk_e_out", "u_east", "trk_w_in"),
    "east_to_west": ("westward", "u_east", "trk_w_out", "u_west", "trk_e_in"),
    "north_to_south": ("southward", "u_north", "trk_s_out", "u_south", "trk_n_in"),
    "south_to_north": ("northward", "u_south", "trk_n_out", "u_north", "trk_s_in"),
}
LABELS = {"west_to_east": "W->E", "east_to_west": "E->W", "north_to_south": "N->S", "south_to_north": "S->N"}
CHANNEL = ("west_to_east", "east_to_west")
# each cluster has a clock port of its own, so that each sees its own driver
CLOCK_PORTS = {"u_west": "clk_a_west", "u_north": "clk_a_north", "u_east": "clk_b_east", "u_south": "clk_b_south"}
CASE_NAMES = {"zero": "no skew", "a_late": "clk_a late", "a_early": "clk_a early"}

# setup is judged at the slow corner alone, hold at both
JUDGED = {"slow": ("setup", "hold"), "fast": ("hold",)}


class CheckError(Exception):
    pass


def read(path):
    if not os.path.exists(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def tcl_setting(path, name):
    match = re.search(rf"^set {name} (\S+)\s*$", read(path), re.M)
    if not match:
        raise CheckError(f"no {name} in {path}")
    return float(match.group(1))


def layer_rc(path):
    layers = {}
    for match in re.finditer(r"^set_layer_rc -layer (\w+) -resistance (\S+) -capacitance (\S+)", read(path), re.M):
        layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not layers:
        raise CheckError(f"no layer values in {path}")
    return layers


def pin_layers(lef):
    layers = {}
    for match in re.finditer(r"^\s*PIN (trk_\w+\[\d+\])\s.*?\bPORT\s+LAYER (\w+) ;", read(lef), re.M | re.S):
        layers[match.group(1)] = match.group(2)
    return layers


def liberty_pins(path):
    """Capacitance range of every track pin of the cluster's view."""
    text = read(path)
    if not re.search(r'\bcell\s*\(\s*"?cluster"?\s*\)', text):
        raise CheckError(f"{path} has no cell cluster")
    pins = {}
    header = re.compile(r'\bpin\s*\(\s*"?(trk_\w+\[\d+\])"?\s*\)\s*\{(.*?)(?=\btiming\s*\(|\bpin\s*\()', re.S)
    for match in header.finditer(text):
        body = match.group(2)
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        values = [float(v) for v in re.findall(r"\b(?:rise_|fall_)?capacitance\s*:\s*([\d.eE+-]+)", body)]
        for low, high in re.findall(r"capacitance_range\s*\(\s*([\d.eE+-]+)\s*,\s*([\d.eE+-]+)\s*\)", body):
            values += [float(low), float(high)]
        if not direction or not values:
            raise CheckError(f"{path}: pin {match.group(1)} has no direction or capacitance")
        pins[match.group(1)] = (direction.group(1), min(values), max(values))
    return pins


def bus_width(pins, port):
    bits = sorted(int(name.split("[")[1][:-1]) for name in pins if name.split("[")[0] == port)
    if not bits or bits != list(range(len(bits))):
        raise CheckError(f"the view's {port} bits are not 0 to {len(bits) - 1}")
    return len(bits)


def write_netlist(path, widths):
    lines = [f"module boundary_pairs ({', '.join(CLOCK_PORTS.values())});"]
    lines += [f"  input {port};" for port in CLOCK_PORTS.values()]
    for direction, (net, *_rest) in DIRECTIONS.items():
        lines.append(f"  wire [{widths[direction] - 1}:0] {net};")
    for instance, clock in CLOCK_PORTS.items():
        pins = [f".fab_clk({clock})"]
        for net, driver, out_port, receiver, in_port in DIRECTIONS.values():
            if instance == driver:
                pins.append(f".{out_port}({net})")
            if instance == receiver:
                pins.append(f".{in_port}({net})")
        lines.append(f"  cluster {instance} ({', '.join(pins)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_channel(path, wires):
    """One pi section per east-west track: half the wire's capacitance at each pin."""
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "boundary_pairs"', f'*DATE "{time.asctime()}"',
             '*VENDOR "none"', '*PROGRAM "boundary_check.py"', '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"',
             "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF",
             "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", ""]
    for net, driver, receiver, resistance, capacitance in wires:
        lines += [f"*D_NET {net} {capacitance:.5f}", "*CONN", f"*I {driver} O", f"*I {receiver} I", "*CAP",
                  f"1 {driver} {capacitance / 2:.5f}", f"2 {receiver} {capacitance / 2:.5f}", "*RES",
                  f"1 {driver} {receiver} {resistance:.5f}", "*END", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run(pnr, script, environment, log, report):
    if os.path.exists(report):
        os.remove(report)
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(pnr.split() + [script], env=dict(os.environ, **environment), stdout=handle,
                                stderr=subprocess.STDOUT, timeout=900)
    if result.returncode != 0 or not os.path.exists(report):
        raise CheckError(f"{script} failed (exit {result.returncode}), see {log}")
    return read(report), time.time() - start


def view_margins(path):
    # slack that each judged path must keep for the timing views' own optimism, per corner
    with open(path) as handle:
        match = re.search(r"^set view_margin \{slow ([\d.]+) fast ([\d.]+)\}", handle.read(), re.M)
    if not match:
        raise CheckError(f"{path} sets no view_margin for slow and fast")
    return {"slow": float(match.group(1)), "fast": float(match.group(2))}


def parse_pairs(text, corner, widths):
    """Slacks by (case, direction) and slews by direction, from a report that must be complete."""
    lines = text.splitlines()
    header = re.fullmatch(r"corner (\w+) skew ([\d.]+)", lines[0]) if lines else None
    if not header or header.group(1) != corner:
        raise CheckError(f"{corner}: the report does not start with its corner and skew")
    slacks, slews = {}, {}
    for line in lines[1:]:
        case = re.fullmatch(r"case (\w+) direction (\w+) setup (-?[\d.]+) hold (-?[\d.]+) timed (\d+) (\d+) pins (\d+)",
                            line)
        slew = re.fullmatch(r"slew direction (\w+) largest ([\d.]+) smallest ([\d.]+)", line)
        if case:
            name, direction = case.group(1), case.group(2)
            timed = (int(case.group(5)), int(case.group(6)), int(case.group(7)))
            if direction not in DIRECTIONS or name not in CASES:
                raise CheckError(f"{corner}: unknown case in report line: {line}")
            if timed != (widths[direction],) * 3:
                raise CheckError(f"{corner}: {direction} has {timed[0]} and {timed[1]} of {widths[direction]} "
                                 f"receiving pins timed for setup and hold")
            slacks[name, direction] = {"setup": float(case.group(3)), "hold": float(case.group(4))}
        elif slew:
            slews[slew.group(1)] = (float(slew.group(2)), float(slew.group(3)))
        else:
            raise CheckError(f"{corner}: unparsed report line: {line}")
    missing = [f"{c} {d}" for c in CASES for d in DIRECTIONS if (c, d) not in slacks]
    missing += [f"slew {d}" for d in DIRECTIONS if d not in slews]
    if missing:
        raise CheckError(f"{corner}: the report lacks {', '.join(missing)}")
    return float(header.group(2)), slacks, slews


def parse_drivers(text, corner, widths):
    drivers = {}
    for line in text.splitlines():
        match = re.fullmatch(r"driver (trk_\w+)\[(\d+)\] cell (\S+) slew ([\d.]+) ([\d.]+)", line)
        if not match:
            raise CheckError(f"{corner}: unparsed driver line: {line}")
        drivers[f"{match.group(1)}[{match.group(2)}]"] = (match.group(3), float(match.group(4)), float(match.group(5)))
    for direction, (_net, _driver, port, *_rest) in DIRECTIONS.items():
        count = sum(1 for name in drivers if name.split("[")[0] == port)
        if count != widths[direction]:
            raise CheckError(f"{corner}: {count} of {widths[direction]} {port} drivers reported")
    return drivers


def view_paths(args):
    """The cluster's views as the flow writes them, or as the hand-off names them."""
    if args.handoff:
        cluster, tile, names = f"{args.handoff}/cluster", f"{args.handoff}/tile", {"slow": "ss", "fast": "ff"}
    else:
        cluster, tile, names = args.cluster, args.tile, {corner: corner for corner in CORNERS}
    views = {"lef": f"{cluster}/cluster.lef", "netlist": f"{cluster}/cluster.v"}
    for corner in CORNERS:
        views[corner, "lib"] = f"{cluster}/cluster_{names[corner]}.lib"
        views[corner, "spef"] = f"{cluster}/cluster_{names[corner]}.spef"
        views[corner, "tile"] = f"{tile}/tile_{names[corner]}.lib"
    return views


def clock_period(path):
    match = re.search(r"^create_clock -name fab_clk -period ([\d.]+) ", read(path), re.M)
    if not match:
        raise CheckError(f"{path} creates no fab_clk")
    return float(match.group(1))


def check(args):
    os.makedirs(args.work, exist_ok=True)
    views = view_paths(args)
    sdc = os.path.join(args.constraints, "views.sdc")
    for path in [views["lef"], views["netlist"], args.skew, sdc, "flow/boundary/channel.tcl", RC_FILE] + \
            [views[corner, kind] for corner in CORNERS for kind in ("lib", "spef", "tile")]:
        if not os.path.exists(path):
            raise CheckError(f"{path} is missing")
    period = clock_period(sdc)
    print(f"fab_clk period {period:g} ps from {sdc}")

    # channel wire on the layer of the east and west pins
    width = tcl_setting("flow/boundary/channel.tcl", "channel_width")
    layers = pin_layers(views["lef"])
    rc = layer_rc(RC_FILE)
    pins = {corner: liberty_pins(views[corner, "lib"]) for corner in CORNERS}
    widths = {direction: bus_width(pins["slow"], ports[2]) for direction, ports in DIRECTIONS.items()}
    for direction, (_net, _driver, out_port, _receiver, in_port) in DIRECTIONS.items():
        for port in (out_port, in_port):
            if bus_width(pins["fast"], port) != widths[direction] or \
                    sum(1 for name in layers if name.split("[")[0] == port) != widths[direction]:
                raise CheckError(f"{port} differs in width between the views and the LEF")
    wires, channel_layers, wire_caps = [], set(), {}
    for direction in CHANNEL:
        net, driver, out_port, receiver, in_port = DIRECTIONS[direction]
        for k in range(widths[direction]):
            layer = layers[f"{out_port}[{k}]"]
            if layers[f"{in_port}[{k}]"] != layer:
                raise CheckError(f"{out_port}[{k}] and {in_port}[{k}] are on different layers")
            if layer not in rc:
                raise CheckError(f"{RC_FILE} has no values for {layer}")
            channel_layers.add(layer)
            resistance, capacitance = (value * width for value in rc[layer])
            wire_caps[direction, k] = capacitance
            wires.append((f"{net}[{k}]", f"{driver}:{out_port}[{k}]", f"{receiver}:{in_port}[{k}]",
                          resistance, capacitance))
    write_netlist(os.path.join(args.work, "pairs.v"), widths)
    write_channel(os.path.join(args.work, "channel.spef"), wires)
    for layer in sorted(channel_layers):
        resistance, capacitance = rc[layer]
        print(f"channel: {width:g} um of {layer} at {resistance * 1000:.2f} ohm/um and {capacitance:.4f} fF/um "
              f"(platform setRC), {resistance * width * 1000:.1f} ohm and {capacitance * width:.2f} fF a track")

    # loads of the outputs, each the wire and the receiving pin
    # The netlist run puts the largest of each bit on its output, so that its slews are the worst.
    loads = {}
    for corner in CORNERS:
        lines = []
        for direction, (_net, _driver, out_port, _receiver, in_port) in DIRECTIONS.items():
            bits = range(widths[direction])
            low = [pins[corner][f"{in_port}[{k}]"][1] + wire_caps.get((direction, k), 0.0) for k in bits]
            high = [pins[corner][f"{in_port}[{k}]"][2] + wire_caps.get((direction, k), 0.0) for k in bits]
            loads[corner, direction] = (min(low), max(high))
            lines += [f"set_load {high[k]:.4f} [get_ports {{{out_port}[{k}]}}]" for k in bits]
        with open(os.path.join(args.work, f"loads_{corner}.tcl"), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    # timing sessions
    results, drivers, skews, times = {}, {}, {}, {}
    for corner in CORNERS:
        report = os.path.join(args.work, f"pairs_{corner}.txt")
        text, times["pairs", corner] = run(args.pnr, "flow/boundary/pairs.tcl",
                                           {"BOUNDARY_CORNER": corner, "BOUNDARY_WORK": args.work,
                                            "BOUNDARY_LIBERTY": views[corner, "lib"], "BOUNDARY_PERIOD": f"{period:g}",
                                            "BOUNDARY_SKEW": args.skew, "BOUNDARY_REPORT": report},
                                           os.path.join(args.work, f"pairs_{corner}.log"), report)
        skews[corner], slacks, slews = parse_pairs(text, corner, widths)
        results[corner] = (slacks, slews)
        report = os.path.join(args.work, f"drivers_{corner}.txt")
        text, times["drivers", corner] = run(args.pnr, "flow/boundary/drivers.tcl",
                                             {"BOUNDARY_CORNER": corner, "BOUNDARY_REPORT": report,
                                              "BOUNDARY_TILE_LIBERTY": views[corner, "tile"],
                                              "BOUNDARY_NETLIST": views["netlist"],
                                              "BOUNDARY_SPEF": views[corner, "spef"], "BOUNDARY_SDC": sdc,
                                              "BOUNDARY_LOADS": os.path.join(args.work, f"loads_{corner}.tcl")},
                                             os.path.join(args.work, f"drivers_{corner}.log"), report)
        drivers[corner] = parse_drivers(text, corner, widths)
    print("skew bound from " + args.skew + ": " + ", ".join(f"{c} {skews[c]:g} ps" for c in CORNERS))
    margins = view_margins(args.skew)
    print("slack kept for the views' optimism: " + ", ".join(f"{c} {margins[c]:g} ps" for c in CORNERS))
    print("timing sessions: " + ", ".join(f"{kind} {corner} {seconds:.0f} s"
                                         for (kind, corner), seconds in times.items()))

    # slack table and verdicts
    verdicts = []
    print(f"\n{'worst slack (ps)':<18}{'corner':<8}{'case':<14}" + "".join(f"{LABELS[d]:>10}" for d in DIRECTIONS))
    for corner in CORNERS:
        slacks = results[corner][0]
        for kind in ("setup", "hold"):
            for case in CASES:
                shift = "" if case == "zero" else f" {skews[corner]:g}"
                row = "".join(f"{slacks[case, d][kind]:>10.1f}" for d in DIRECTIONS)
                note = "" if kind in JUDGED[corner] else "  (not judged)"
                print(f"{kind:<18}{corner:<8}{CASE_NAMES[case] + shift:<14}{row}{note}")
                if kind not in JUDGED[corner]:
                    continue
                for direction in DIRECTIONS:
                    slack = slacks[case, direction][kind]
                    verdicts.append((slack >= margins[corner],
                                     f"{kind} {corner} {CASE_NAMES[case]}{shift} {LABELS[direction]}: "
                                     f"{slack:+.1f} ps (at least {margins[corner]:g})"))

    # largest skew
    # A late clk_a takes the skew from the setup slack of the paths that it launches and from the
    # hold slack of those that it captures, and an early one does the reverse, so the bound is the
    # least judged slack without skew.
    print("\nlargest skew either way with the views' margin kept, from the run without skew")
    for corner in CORNERS:
        slacks = results[corner][0]
        limit, kind, direction = min((slacks["zero", d][k], k, d) for k in JUDGED[corner] for d in DIRECTIONS)
        limit -= margins[corner]
        rounded = f"{math.floor(limit)} ps, {5 * math.floor(limit / 5)} ps in steps of 5" if limit >= 0 else "none"
        print(f"  {corner}: {limit:.1f} ps, set by {kind} {LABELS[direction]}; bound {rounded}")

    # loads and slews per edge
    print(f"\n{'output to input':<24}{'corner':<8}{'load (fF)':<16}{'driver slew (ps)':<18}{'input slew (ps)':<18}"
          "driving cells")
    for direction, (_net, _driver, out_port, _receiver, in_port) in DIRECTIONS.items():
        for corner in CORNERS:
            ports = [drivers[corner][f"{out_port}[{k}]"] for k in range(widths[direction])]
            cells = {}
            for cell, _late, _early in ports:
                cells[cell] = cells.get(cell, 0) + 1
            load = "{:.2f} to {:.2f}".format(*loads[corner, direction])
            driver_slew = f"{min(p[2] for p in ports):.1f} to {max(p[1] for p in ports):.1f}"
            largest, smallest = results[corner][1][direction]
            print(f"{out_port + ' to ' + in_port:<24}{corner:<8}{load:<16}{driver_slew:<18}"
                  f"{f'{smallest:.1f} to {largest:.1f}':<18}" + ", ".join(f"{c} {n}" for c, n in sorted(cells.items())))
    return verdicts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--work", default="build/boundary")
    parser.add_argument("--handoff", help="hand-off folder to take the views from, in place of the flow's")
    parser.add_argument("--cluster", default="build/cluster/views", help="folder of the cluster's views")
    parser.add_argument("--tile", default="build/tile/views", help="folder of the tile's views")
    parser.add_argument("--constraints", default="constraints/cluster",
                        help="folder of the cluster's constraints, whose views.sdc gives fab_clk")
    parser.add_argument("--skew", "--settings", dest="skew", default="flow/boundary/skew.tcl",
                        help="skew bound and views' margin per corner")
    parser.add_argument("--expect-fail", action="store_true", help="planted input: pass only if the check fails")
    args = parser.parse_args()
    start = time.time()
    try:
        verdicts = check(args)
    except (CheckError, subprocess.TimeoutExpired, OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        return 1
    failed = sum(1 for ok, _ in verdicts if not ok)
    print(f"\nrun time {time.time() - start:.0f} s")
    if args.expect_fail:
        caught = failed > 0
        print(f"{'pass' if caught else 'FAIL'} the planted {args.skew} "
              f"{'fails' if caught else 'passes'} the check ({failed} of {len(verdicts)} checks fail)")
        print(f"{int(caught)} passed, {int(not caught)} failed")
        return 0 if caught else 1
    for ok, text in verdicts:
        if not ok:
            print(f"FAIL {text}")
    print(f"{len(verdicts) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
