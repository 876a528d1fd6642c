#!/usr/bin/env python3
"""Setup and hold arcs of the cluster's track and stream inputs in its timing views, timed as the chip
times them, against the level's sign-off at every corner. Planted cases given by --faults must fail."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

from handoff_liberty import (CheckError, liberty_pins, netlist_ports, parse_ports, read, reader_complaints, run,
                             signoff_matches, write_wrapper)

CORNERS = {"SS": "slow", "FF": "fast", "TT": "typical"}
GROUPS = ["trk_n_in", "trk_e_in", "trk_s_in", "trk_w_in", "cfg_valid", "cfg_data", "cfg_sync"]
PORTS = "trk_*_in[*] cfg_valid cfg_data[*] cfg_sync"
CHECKS = ("setup", "hold")

# The views' setup and hold arcs carry the level's own derates, while their clock to output arcs carry
# none, so the chip derates every cell delay, the views' own too, and none of the views' timing checks.
# Its clock uncertainty, drivers and budgets are those of the level's constraints.
CHIP_RULE = """
# the chip's derates stop at the cluster's timing checks, which hold the level's own
set_timing_derate -early -cell_check 1.0 [get_cells u_view]
set_timing_derate -late -cell_check 1.0 [get_cells u_view]
"""

# largest difference between the layout's session and sign-off in the slack of a port check that
# sign-off lists, in ps: more means that the session does not stand for the sign-off run
BRIDGE_LIMIT = 1.0


def group(port):
    return port.split("[")[0]


def signoff_ends(path):
    """Sign-off's worst slack at every endpoint, with its startpoint, and its fab_clk reference."""
    ends, reference = {}, None
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise CheckError(f"{path}:{number}: unparsed slack line: {line}")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed slack line: {line}") from None
            key = (fields[5], "setup" if fields[1] == "max" else "hold")
            if key not in ends or slack < ends[key][0]:
                ends[key] = (slack, fields[6])
        elif fields[0] == "reference" and fields[1] == "fab_clk":
            try:
                reference = (fields[2], float(fields[3]) * 1000.0)
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number}: unparsed reference line: {line}") from None
            if len(fields) != 4:
                raise CheckError(f"{path}:{number}: unparsed reference line: {line}")
    if not ends:
        raise CheckError(f"{path} has no slack line")
    if reference is None:
        raise CheckError(f"{path} names no fab_clk reference register")
    return ends, reference


def parse_layout(path):
    reference, ports = None, {}
    for line in read(path).splitlines():
        head = re.fullmatch(r"reference (\S+) early (-?[\d.]+) late (-?[\d.]+)", line)
        timed = re.fullmatch(r"port (\S+) (setup|hold) arrival (-?[\d.]+) slack (-?[\d.]+) ends (\S.*)", line)
        untimed = re.fullmatch(r"port (\S+) (setup|hold) untimed", line)
        if head:
            reference = (head.group(1), float(head.group(2)), float(head.group(3)))
        elif timed:
            ports[timed.group(1), timed.group(2)] = (float(timed.group(3)), float(timed.group(4)),
                                                     timed.group(5).split())
        elif untimed:
            ports[untimed.group(1), untimed.group(2)] = None
        else:
            raise CheckError(f"{path}: unparsed line: {line}")
    if reference is None or not ports:
        raise CheckError(f"{path} lacks the reference or the ports")
    return reference, ports


def allowed(check, arrival, slack):
    """Latest (setup) or earliest (hold) arrival at the port that the check allows."""
    return arrival + slack if check == "setup" else arrival - slack


def view_files(folder):
    files = {"netlist": os.path.join(folder, "cluster.v")}
    for corner, name in CORNERS.items():
        files[corner] = os.path.join(folder, f"cluster_{name}.lib")
    return files


def check(args, views, report=print):
    verdicts, times, rows, bridges = [], {}, [], {}
    os.makedirs(args.work, exist_ok=True)
    signoff = {corner: (os.path.join(args.signoff, "timing", "func", corner, "sta.tsv"),
                        os.path.join(args.signoff, "parasitics", f"{corner}.spef")) for corner in CORNERS}
    tile = {corner: os.path.join(args.tile, f"tile_{name}.lib") for corner, name in CORNERS.items()}
    for path in [views["netlist"], args.odb, args.sdc] + [views[corner] for corner in CORNERS] + \
            [path for corner in CORNERS for path in (*signoff[corner], tile[corner])]:
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")

    names, declarations, bits = netlist_ports(views["netlist"], "cluster")
    inputs = sorted(port for port, direction in bits.items() if direction == "input" and group(port) in GROUPS)
    missing_groups = [name for name in GROUPS if not any(group(port) == name for port in inputs)]
    if missing_groups:
        raise CheckError(f"{views['netlist']} has no input {', '.join(missing_groups)}")
    wrapper = os.path.join(args.work, "cluster_wrapper.v")
    write_wrapper(wrapper, "cluster", names, declarations)
    chip_sdc = os.path.join(args.work, "chip_func.sdc")
    with open(chip_sdc, "w") as handle:
        handle.write(f"# written by scripts/view_bounds.py from {args.sdc}\n" + read(args.sdc) + CHIP_RULE)
    verdicts.append(signoff_matches(args.signoff, args.odb))

    for corner, name in CORNERS.items():
        liberty = views[corner]
        pins, _supplies = liberty_pins(liberty, "cluster")
        arcless = [port for port in inputs if port not in pins or not {"setup_rising", "hold_rising"} <= pins[port][1]]
        verdicts.append((not arcless, f"{corner} {liberty}: inputs without setup and hold arcs: {len(arcless)}"
                                      f"{' (' + ', '.join(arcless[:4]) + ')' if arcless else ''}"))

        # the view as the chip times it
        report_path = os.path.join(args.work, f"view_{corner}.txt")
        log = os.path.join(args.work, f"view_{corner}.log")
        times[f"view {corner}"] = run(args.pnr, "flow/handoff/view_ports.tcl",
                                      {"HANDOFF_CORNER": corner, "HANDOFF_LIBERTY": liberty,
                                       "HANDOFF_WRAPPER": wrapper, "HANDOFF_TOP": "handoff_cluster",
                                       "HANDOFF_SDC": chip_sdc, "HANDOFF_REPORT": report_path,
                                       "HANDOFF_PORTS": PORTS}, log, report_path)
        constant = sorted(pin for pin, (_direction, types) in pins.items() if not types)
        complaints = reader_complaints(log, liberty, constant)
        verdicts.append((not complaints, f"{corner} {liberty}: read and timed with {len(complaints)} errors or "
                                         f"warnings{' (' + complaints[0] + ')' if complaints else ''}"))
        view = parse_ports(report_path)

        # the sign-off's slacks, and the launch at each port from the layout with sign-off's parasitics
        ends, (reference_pin, reference_mean) = signoff_ends(signoff[corner][0])
        report_path = os.path.join(args.work, f"layout_{corner}.txt")
        times[f"layout {corner}"] = run(args.pnr, "flow/recovery/signoff_inputs.tcl",
                                        {"BOUND_CORNER": corner, "BOUND_TILE_LIBERTY": tile[corner],
                                         "BOUND_ODB": args.odb, "BOUND_SPEF": signoff[corner][1],
                                         "BOUND_SDC": args.sdc, "BOUND_REFERENCE": reference_pin,
                                         "BOUND_REPORT": report_path, "BOUND_PORTS": PORTS},
                                        os.path.join(args.work, f"layout_{corner}.log"), report_path)
        (_pin, early, late), layout = parse_layout(report_path)
        # The session's clock tree differs from sign-off's by a fraction of a ps, so every launch
        # moves by the difference of their mean arrivals at the reference register.
        shift = reference_mean - (early + late) / 2

        compared, differences = [], []
        for port in inputs:
            for check_name in CHECKS:
                theirs, own = view.get((port, check_name)), layout.get((port, check_name))
                if theirs is None or theirs[1] is None or own is None:
                    verdicts.append((False, f"{corner} {port} {check_name}: missing or untimed in the "
                                            f"{'view' if theirs is None or theirs[1] is None else 'layout'}"))
                    continue
                arrival, own_slack, end_pins = own
                listed = [(ends[pin, check_name], pin) for pin in end_pins if (pin, check_name) in ends]
                if len(listed) != len(end_pins):
                    verdicts.append((False, f"{corner} {port} {check_name}: sign-off reports no slack at "
                                            f"{len(end_pins) - len(listed)} of its {len(end_pins)} registers"))
                    continue
                (slack, start), _pin = min(listed)
                if start == port:
                    differences.append(own_slack - slack)
                    compared.append((port, check_name, arrival, slack, theirs, True))
                else:
                    compared.append((port, check_name, arrival, own_slack, theirs, False))

        # Where sign-off lists another startpoint as the worst at the port's register, the port's own
        # slack is the session's, less the most by which the session exceeds sign-off elsewhere.
        excess = max([0.0] + differences)
        for port, check_name, arrival, slack, theirs, exact in compared:
            if not exact:
                slack -= excess
            bound = allowed(check_name, arrival + shift, slack)
            chip = allowed(check_name, theirs[1], theirs[2])
            optimism = chip - bound if check_name == "setup" else bound - chip
            rows.append((corner, group(port), check_name, port, optimism, slack, theirs[2], exact))
        bridges[corner] = (shift, differences)
        worst = max((abs(value) for value in differences), default=None)
        verdicts.append((worst is not None and worst <= BRIDGE_LIMIT,
                         f"{corner}: the layout's session differs from sign-off by "
                         f"{'-' if worst is None else f'{worst:.2f}'} ps at most in the slack of "
                         f"{len(differences)} port checks that sign-off lists (limit {BRIDGE_LIMIT:g} ps), "
                         f"launch moved {shift:+.3f} ps to sign-off's mean arrival at {reference_pin}"))

    with open(os.path.join(args.work, "bounds.tsv"), "w") as handle:
        handle.write("# written by scripts/view_bounds.py\ncorner\tgroup\tcheck\tport\tview_minus_signoff_ps\t"
                     "signoff_slack_ps\tview_slack_ps\tlisted\n")
        for row in rows:
            handle.write("\t".join(f"{value:.3f}" if isinstance(value, float) else str(value) for value in row) + "\n")

    # a positive difference is an arrival that the view allows and the sign-off does not
    report(f"\n{'group':<11}{'corner':<8}{'check':<7}{'ports':>6}{'session':>9}{'view - sign-off (ps)':>22}"
           f"{'worst slack (ps)':>19}")
    report(f"{'':<32}{'':>9}{'least':>11}{'worst':>11}{'sign-off':>10}{'view':>9}")
    for corner in CORNERS:
        for check_name in CHECKS:
            for name in GROUPS:
                selected = [row for row in rows if row[:3] == (corner, name, check_name)]
                expected = sum(1 for port in inputs if group(port) == name)
                if len(selected) != expected:
                    verdicts.append((False, f"{corner} {name} {check_name}: {len(selected)} of {expected} ports "
                                            f"compared"))
                if not selected:
                    continue
                optimism = [row[4] for row in selected]
                worst_row = max(selected, key=lambda row: row[4])
                report(f"{name:<11}{corner:<8}{check_name:<7}{len(selected):>6}"
                       f"{sum(1 for row in selected if not row[7]):>9}{min(optimism):>+11.1f}{max(optimism):>+11.1f}"
                       f"{min(row[5] for row in selected):>10.1f}{min(row[6] for row in selected):>9.1f}")
                verdicts.append((max(optimism) <= 0.0,
                                 f"{corner} {name} {check_name}: the view allows {max(optimism):+.1f} ps against "
                                 f"the sign-off at worst (limit 0, at {worst_row[3]})"))
    report("\nlayout session against sign-off: " + ", ".join(
        f"{corner} launch {shift:+.3f} ps, slack {min(values, default=0):+.2f} to {max(values, default=0):+.2f} ps "
        f"on {len(values)} port checks" for corner, (shift, values) in bridges.items()))
    report("timing sessions: " + ", ".join(f"{name} {seconds:.0f} s" for name, seconds in times.items()))
    return verdicts


def plant(case, source, target):
    """The view with every value of one input's setup or hold tables moved by an offset, in ps."""
    text = read(source)
    start = re.search(rf'pin\("{re.escape(case["pin"])}"\) \{{', text)
    if not start:
        raise CheckError(f"{case['name']}: no pin {case['pin']} in {source}")
    end = text.find("\n    pin(", start.end())
    end = len(text) if end < 0 else end
    body = text[start.start():end]
    arc = re.search(rf'timing\(\) \{{\s*related_pin : "fab_clk";\s*timing_type : {case["arc"]};.*?\n      \}}', body,
                    re.S)
    if not arc:
        raise CheckError(f"{case['name']}: no {case['arc']} arc on {case['pin']} in {source}")
    moved = re.sub(r"values\((.*?)\);", lambda table: re.sub(
        r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + case['offset']:.2f}", table.group(0)),
        arc.group(0), flags=re.S)
    body = body[:arc.start()] + moved + body[arc.end():]
    with open(target, "w") as handle:
        handle.write(text[:start.start()] + body + text[end:])


def run_faults(args, views):
    with open(args.faults) as handle:
        cases = json.load(handle)
    passed = failed = 0
    for case in cases:
        folder = os.path.join(args.work, case["name"])
        os.makedirs(folder, exist_ok=True)
        planted = dict(views)
        try:
            planted[case["corner"]] = os.path.join(folder, os.path.basename(views[case["corner"]]))
            plant(case, views[case["corner"]], planted[case["corner"]])
            planted_args = argparse.Namespace(**dict(vars(args), work=folder))
            messages = [text for ok, text in check(planted_args, planted, report=lambda *lines: None) if not ok]
        except (CheckError, subprocess.TimeoutExpired, OSError, ValueError) as error:
            messages = [str(error)]
        # the planted input itself must be the worst of its group
        expected = [text for text in messages if all(part in text for part in case["expect"])]
        caught = bool(expected)
        print(f"{'pass' if caught else 'FAIL'} {case['name']}: the check "
              f"{'fails' if messages else 'passes'}{' on ' + ', '.join(case['expect']) if caught else ''}")
        for text in (expected or messages)[:2]:
            print(f"    {text}")
        passed += caught
        failed += not caught
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--views", required=True, help="folder of the cluster's views, as the flow writes them")
    parser.add_argument("--tile", required=True, help="folder of the tile's views")
    parser.add_argument("--odb", required=True, help="the cluster's routed database")
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--sdc", required=True, help="the level's functional constraints")
    parser.add_argument("--work", required=True)
    parser.add_argument("--faults", help="cases to plant in the views, each of which must fail")
    args = parser.parse_args()
    start = time.time()
    views = view_files(args.views)
    try:
        if args.faults:
            return run_faults(args, views)
        verdicts = check(args, views)
    except (CheckError, subprocess.TimeoutExpired, OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        return 1
    print()
    for ok, text in verdicts:
        print(f"{'pass' if ok else 'FAIL'} {text}")
    failed = sum(1 for ok, _ in verdicts if not ok)
    print(f"\nrun time {time.time() - start:.0f} s")
    print(f"{len(verdicts) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
