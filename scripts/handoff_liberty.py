#!/usr/bin/env python3
"""The hand-off timing views read by the timer as a chip would read them, and the cluster's track
ports compared with its routed layout and its sign-off. Planted cases given by --faults must fail."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

LEVELS = ("tile", "cluster")
CORNERS = {"SS": "ss", "FF": "ff", "TT": "tt"}
COMPARED = ("SS", "FF")
GROUPS = [f"trk_{side}_{way}" for way in ("out", "in") for side in "nesw"]

# optimism allowed to the view at a track port, in ps, for the interpolation of its tables and the
# pin loads that stand in for the wires
OPTIMISM_LIMIT = 5.0

# with the chip's derates the view may be more optimistic, by at most the slack that the boundary
# check keeps for it at each corner
MARGIN_FILE = "flow/boundary/skew.tcl"


def view_margins(path=MARGIN_FILE):
    with open(path) as handle:
        match = re.search(r"^set view_margin \{slow ([\d.]+) fast ([\d.]+)\}", handle.read(), re.M)
    if not match:
        raise CheckError(f"{path} sets no view_margin for slow and fast")
    return {"SS": float(match.group(1)), "FF": float(match.group(2))}


class CheckError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def netlist_ports(path, top):
    """Bits of every port of the top module, with their directions, and the declarations."""
    text = read(path)
    module = re.search(rf"^module\s+{top}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise CheckError(f"{path}: no module {top}")
    names = [name.strip() for name in module.group(1).split(",")]
    declarations, bits = {}, {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;",
                                             module.group(2), re.M):
        declarations[name] = (direction, width.strip())
        if width:
            high, low = (int(value) for value in width.strip()[1:-1].split(":"))
            for k in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{k}]"] = direction
        else:
            bits[name] = direction
    if sorted(names) != sorted(declarations):
        raise CheckError(f"{path}: the header of {top} and its declarations differ")
    return names, declarations, bits


def write_wrapper(path, top, names, declarations):
    lines = [f"module handoff_{top} ({', '.join(names)});"]
    lines += [f"  {declarations[name][0]} {declarations[name][1] + ' ' if declarations[name][1] else ''}{name};"
              for name in names]
    lines.append(f"  {top} u_view ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def liberty_pins(path, top):
    """Direction and timing types of every pin of the view's cell, and its supply pins."""
    text = read(path)
    if not re.search(rf'\bcell\s*\(\s*"?{top}"?\s*\)', text):
        raise CheckError(f"{path} has no cell {top}")
    pins = {}
    starts = [match for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        if not direction:
            raise CheckError(f"{path}: pin {match.group(1)} has no direction")
        pins[match.group(1)] = (direction.group(1), set(re.findall(r"\btiming_type\s*:\s*(\w+)", body)))
    supplies = set(re.findall(r'\bpg_pin\s*\(\s*"?(\w+)"?\s*\)', text))
    return pins, supplies


def lef_supplies(path):
    """Supply pins of the abstract."""
    return {match.group(1) for match in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", read(path), re.M | re.S)
            if re.search(r"^\s*USE (POWER|GROUND)\s*;", match.group(2), re.M)}


def upf_ports(path):
    result = subprocess.run(["tclsh", "flow/handoff/upf_domains.tcl", path], capture_output=True, text=True,
                            timeout=60)
    if result.returncode != 0:
        raise CheckError(f"{path} could not be read: {result.stderr.strip()}")
    return {line.split()[1] for line in result.stdout.splitlines() if line.startswith("supply_port ")}


def run(pnr, script, environment, log, report):
    if os.path.exists(report):
        os.remove(report)
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(pnr.split() + [script], env=dict(os.environ, **environment), stdout=handle,
                                stderr=subprocess.STDOUT, timeout=900)
    if result.returncode != 0 or not os.path.exists(report):
        raise CheckError(f"{script} failed (exit {result.returncode}), see {log}")
    return time.time() - start


def reader_complaints(log, liberty, untimed):
    """Errors of the session, and warnings that name the view, but for those on a pin that the check
    itself lists as having no timing group."""
    complaints = []
    for line in read(log).splitlines():
        if re.search(r"\bERROR\b|\bError\b", line):
            complaints.append(line.strip())
        elif "WARNING" in line and liberty in line and not any(f"pin {pin} " in line for pin in untimed):
            complaints.append(line.strip())
    return complaints


def compact(pins):
    """Pin names with the bits of each bus run together: scan_out[0-9]."""
    buses = {}
    for pin in pins:
        name, _, bit = pin.partition("[")
        buses.setdefault(name, []).append(int(bit[:-1]) if bit else None)
    parts = []
    for name, bits in sorted(buses.items()):
        if bits == [None]:
            parts.append(name)
            continue
        bits = sorted(bit for bit in bits if bit is not None)
        runs, first = [], bits[0]
        for previous, bit in zip(bits, bits[1:] + [None]):
            if bit != previous + 1 if bit is not None else True:
                runs.append(f"{first}" if first == previous else f"{first}-{previous}")
                first = bit
        parts.append(f"{name}[{','.join(runs)}]")
    return ", ".join(parts)


def parse_ports(path):
    ports = {}
    for line in read(path).splitlines():
        timed = re.fullmatch(r"port (\S+) (input|output) (setup|hold) arrival (-?[\d.]+) slack (-?[\d.]+)", line)
        untimed = re.fullmatch(r"port (\S+) (input|output) (setup|hold) untimed", line)
        if timed:
            ports[timed.group(1), timed.group(3)] = (timed.group(2), float(timed.group(4)), float(timed.group(5)))
        elif untimed:
            ports[untimed.group(1), untimed.group(3)] = (untimed.group(2), None, None)
        else:
            raise CheckError(f"{path}: unparsed line: {line}")
    if not ports:
        raise CheckError(f"{path} reports no port")
    return ports


def signoff_slacks(path):
    """Worst sign-off slack through each port: outputs as endpoints, inputs as startpoints, in ps."""
    slacks, reference = {}, None
    for line in read(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "sdc" and fields[1] == "set_output_delay" and "-reference_pin" in fields and \
                fields[-1].startswith("ports:trk_"):
            pin = fields[fields.index("-reference_pin") + 1]
            reference = pin[len("pins:"):]
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise CheckError(f"{path}: unparsed slack line: {line}")
        check = "setup" if fields[1] == "max" else "hold"
        slack = float(fields[4]) * 1000.0
        if fields[2].startswith("output"):
            port = fields[5]
        elif fields[2] in ("setup", "hold") and fields[6].startswith("trk_"):
            port = fields[6]
        else:
            continue
        if port.startswith("trk_"):
            slacks[port, check] = min(slack, slacks.get((port, check), slack))
    if not slacks:
        raise CheckError(f"{path} has no slack through a track port")
    return slacks, reference


def signoff_matches(folder, odb):
    """The sign-off passed on the layout beside the database, so that its slacks belong to it."""
    report = json.loads(read(os.path.join(folder, "report.json")))
    layout = os.path.splitext(odb)[0] + ".def"
    with open(layout, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    signed = [value for name, value in report.get("inputs", {}).items()
              if os.path.normpath(name) == os.path.normpath(layout)]
    return report.get("verdict") == "PASS" and signed == [digest], \
        f"{folder}: verdict {report.get('verdict')}, on {layout} {'as' if signed == [digest] else 'not as'} it is now"


def optimism(check, direction, view, layout):
    """How far the view is more optimistic than the layout, in ps, from arrival and slack at the port."""
    _, view_arrival, view_slack = view
    _, layout_arrival, layout_slack = layout
    if direction == "output":
        return layout_arrival - view_arrival if check == "setup" else view_arrival - layout_arrival
    # an input's latest (setup) or earliest (hold) allowed arrival at the port
    if check == "setup":
        return (view_arrival + view_slack) - (layout_arrival + layout_slack)
    return (layout_arrival - layout_slack) - (view_arrival - view_slack)


def group(port):
    return port.split("[")[0]


def span(values):
    return f"{min(values):+7.1f} {max(values):+7.1f}" if values else f"{'-':>7} {'-':>7}"


def check(args, views, report=print):
    verdicts, times = [], {}
    os.makedirs(args.work, exist_ok=True)
    supplies = upf_ports(views["upf"])

    # every view read at every corner, its pins against the netlist, every port timed
    timing = {}
    for level in LEVELS:
        names, declarations, bits = netlist_ports(views[level, "netlist"], level)
        wrapper = os.path.join(args.work, f"{level}_wrapper.v")
        write_wrapper(wrapper, level, names, declarations)
        abstract = lef_supplies(views[level, "lef"])
        if level == "cluster" and abstract != supplies:
            verdicts.append((False, f"{views[level, 'lef']}: supply pins {', '.join(sorted(abstract))}, "
                                    f"the UPF's ports {', '.join(sorted(supplies))}"))
        for corner in CORNERS:
            liberty = views[level, corner]
            pins, pg_pins = liberty_pins(liberty, level)
            same = {pin: direction for pin, (direction, _types) in pins.items()} == bits
            verdicts.append((same, f"{liberty}: {len(pins)} pins, {'the same as' if same else 'not those of'} "
                                   f"the netlist's {len(bits)} port bits"))
            verdicts.append((pg_pins == abstract, f"{liberty}: supply pins {', '.join(sorted(pg_pins))}, "
                                                  f"the LEF's {', '.join(sorted(abstract))}"))
            arcless = sorted(pin for pin, (direction, types) in pins.items() if pin.startswith("trk_") and (
                not types & {"rising_edge"} if direction == "output" else not {"setup_rising", "hold_rising"} <= types))
            verdicts.append((not arcless, f"{liberty}: track pins without their clock arcs: {len(arcless)}"
                                          f"{' (' + ', '.join(arcless[:4]) + ')' if arcless else ''}"))

            name = f"view_{level}_{corner}"
            report_path = os.path.join(args.work, name + ".txt")
            log = os.path.join(args.work, name + ".log")
            times[name] = run(args.pnr, "flow/handoff/view_ports.tcl",
                              {"HANDOFF_CORNER": corner, "HANDOFF_LIBERTY": liberty, "HANDOFF_WRAPPER": wrapper,
                               "HANDOFF_TOP": f"handoff_{level}", "HANDOFF_SDC": views[level, "sdc"],
                               "HANDOFF_REPORT": report_path, "HANDOFF_PORTS": "*"}, log, report_path)
            constant = sorted(pin for pin, (_direction, types) in pins.items() if not types)
            complaints = reader_complaints(log, liberty, constant)
            report(f"{liberty}: pins without a timing group: {compact(constant) or 'none'}")
            verdicts.append((not complaints, f"{liberty}: read and timed with {len(complaints)} errors or warnings"
                                             f"{' (' + complaints[0] + ')' if complaints else ''}"))
            timing[level, corner] = parse_ports(report_path)
            untimed = sorted({port for (port, _check), entry in timing[level, corner].items()
                              if entry[1] is None and port.startswith("trk_")})
            timed = sum(1 for entry in timing[level, corner].values() if entry[1] is not None)
            verdicts.append((not untimed, f"{liberty}: {timed} port checks timed, untimed track ports "
                                          f"{len(untimed)}{' (' + ', '.join(untimed[:4]) + ')' if untimed else ''}"))

    # the cluster's track ports against the layout and the sign-off
    # Timing checks in a view take no derate, while the layout derates the clock and data paths that
    # they fold in, so the view is compared with the layout once without the derates (the model alone)
    # and once with them (as sign-off and a consumer time it).
    plain_sdc = os.path.join(args.work, "cluster_func_plain.sdc")
    with open(plain_sdc, "w") as handle:
        handle.writelines(line for line in read(views["cluster", "sdc"]).splitlines(True)
                          if not line.lstrip().startswith("set_timing_derate"))
    verdicts.append(signoff_matches(args.signoff, args.odb))
    rows = []
    for corner in COMPARED:
        signoff, reference = signoff_slacks(os.path.join(args.signoff, "timing", "func", corner, "sta.tsv"))
        sessions = {}
        for variant, sdc in (("derated", views["cluster", "sdc"]), ("plain", plain_sdc)):
            name = f"layout_cluster_{corner}_{variant}"
            report_path = os.path.join(args.work, name + ".txt")
            environment = {"HANDOFF_CORNER": corner, "HANDOFF_TILE_LIBERTY": views["tile", corner],
                           "HANDOFF_ODB": args.odb, "HANDOFF_SPEF": views["cluster", corner, "spef"],
                           "HANDOFF_SDC": sdc, "HANDOFF_REPORT": report_path, "HANDOFF_PORTS": "trk_*"}
            if reference:
                environment["HANDOFF_REFERENCE"] = reference
            times[name] = run(args.pnr, "flow/handoff/layout_ports.tcl", environment,
                              os.path.join(args.work, name + ".log"), report_path)
            layout = parse_ports(report_path)
            if variant == "derated":
                view = timing["cluster", corner]
            else:
                name = f"view_cluster_{corner}_{variant}"
                report_path = os.path.join(args.work, name + ".txt")
                times[name] = run(args.pnr, "flow/handoff/view_ports.tcl",
                                  {"HANDOFF_CORNER": corner, "HANDOFF_LIBERTY": views["cluster", corner],
                                   "HANDOFF_WRAPPER": os.path.join(args.work, "cluster_wrapper.v"),
                                   "HANDOFF_TOP": "handoff_cluster", "HANDOFF_SDC": sdc, "HANDOFF_REPORT": report_path,
                                   "HANDOFF_PORTS": "trk_*"}, os.path.join(args.work, name + ".log"), report_path)
                view = parse_ports(report_path)
            sessions[variant] = (layout, view)
        layout, view = sessions["derated"]
        for (port, check_name), entry in sorted(layout.items()):
            differences = []
            for variant in ("plain", "derated"):
                own, theirs = sessions[variant][0].get((port, check_name)), sessions[variant][1].get((port, check_name))
                if own is None or own[1] is None or theirs is None or theirs[1] is None:
                    verdicts.append((False, f"{corner} {port} {check_name}: untimed in the layout or the view "
                                            f"({variant})"))
                    break
                differences.append(optimism(check_name, own[0], theirs, own))
            else:
                rows.append((corner, group(port), check_name, port, *differences, entry[2],
                             signoff.get((port, check_name))))
        report(f"{corner}: fab_clk budgets from {reference or 'the layout own mean arrival'}; "
               f"{sum(1 for key in layout if key in signoff)} of {len(layout)} port checks in the sign-off report")

    # a positive difference is slack that the view gives and the layout or sign-off does not
    report(f"\n{'':<27}{'ports':>6}  {'view - layout (ps)':>19}{'view - layout':>17}{'layout - sign-off':>19}"
           f"{'view - sign-off':>17}{'worst slack (ps)':>19}")
    report(f"{'group':<12}{'corner':<8}{'check':<7}{'':>6}  {'without derates':>19}{'derated':>17}{'derated':>19}"
           f"{'derated':>17}{'sign-off   view':>19}")
    for corner in COMPARED:
        for check_name in ("setup", "hold"):
            for name in GROUPS:
                selected = [row for row in rows if row[:3] == (corner, name, check_name)]
                if not selected:
                    verdicts.append((False, f"{corner} {name} {check_name}: no port compared"))
                    continue
                model = [row[4] for row in selected]
                derated = [row[5] for row in selected]
                signed = [row for row in selected if row[7] is not None]
                bridge = [row[6] - row[7] for row in signed]
                total = [row[6] + row[5] - row[7] for row in signed]
                worst_view = min(row[6] + row[5] for row in selected)
                worst_signoff = f"{min(row[7] for row in signed):8.1f}" if signed else f"{'-':>8}"
                report(f"{name:<12}{corner:<8}{check_name:<7}{len(selected):>6}  {span(model):>19}{span(derated):>17}"
                       f"{span(bridge):>19}{span(total):>17}{worst_signoff}{worst_view:8.1f}")
                at = max(selected, key=lambda row: row[4])[3]
                verdicts.append((max(model) <= OPTIMISM_LIMIT,
                                 f"{corner} {name} {check_name} without derates: the view is {max(model):+.1f} ps "
                                 f"at most against the layout (limit +{OPTIMISM_LIMIT:g} ps, at {at})"))
                if signed:
                    at = max(signed, key=lambda row: row[6] + row[5] - row[7])[3]
                    limit = view_margins()[corner]
                    verdicts.append((max(total) <= limit,
                                     f"{corner} {name} {check_name} derated: the view is {max(total):+.1f} ps at most "
                                     f"against the sign-off (limit +{limit:g} ps, the boundary check's margin, "
                                     f"at {at})"))
                else:
                    verdicts.append((False, f"{corner} {name} {check_name}: no port in the sign-off report"))
    report("\ntiming sessions: " + ", ".join(f"{name} {seconds:.0f} s" for name, seconds in times.items()))
    return verdicts


def hand_off(folder):
    views = {"upf": os.path.join(folder, "cluster", "cluster.upf")}
    for level in LEVELS:
        views[level, "netlist"] = os.path.join(folder, level, f"{level}.v")
        views[level, "sdc"] = os.path.join(folder, level, f"{level}_func.sdc")
        views[level, "lef"] = os.path.join(folder, level, f"{level}.lef")
        for corner, suffix in CORNERS.items():
            views[level, corner] = os.path.join(folder, level, f"{level}_{suffix}.lib")
            views[level, corner, "spef"] = os.path.join(folder, level, f"{level}_{suffix}.spef")
    return views


def plant(case, source, target):
    text = read(source)
    match = re.search(case["find"], text, re.S)
    if not match:
        raise CheckError(f"{case['name']}: pattern not found in {source}")
    if "scale" in case:
        # every table within the match
        scaled = re.sub(r"values\s*\((.*?)\)", lambda table: re.sub(
            r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) * case['scale']:.2f}",
            table.group(0)), match.group(0), flags=re.S)
        text = text[:match.start()] + scaled + text[match.end():]
    else:
        text = text[:match.start()] + match.expand(case["replace"]) + text[match.end():]
    with open(target, "w") as handle:
        handle.write(text)


def run_faults(args, views):
    with open(args.faults) as handle:
        cases = json.load(handle)
    passed = failed = 0
    for case in cases:
        folder = os.path.join(args.work, case["name"])
        os.makedirs(folder, exist_ok=True)
        key = (case["level"], case["corner"])
        planted = dict(views)
        planted[key] = os.path.join(folder, os.path.basename(views[key]))
        plant(case, views[key], planted[key])
        planted_args = argparse.Namespace(**dict(vars(args), work=folder))
        try:
            messages = [text for ok, text in check(planted_args, planted, report=lambda *lines: None) if not ok]
        except (CheckError, subprocess.TimeoutExpired) as error:
            messages = [str(error)]
        caught = any(case["expect"] in text for text in messages)
        print(f"{'pass' if caught else 'FAIL'} {case['name']}: the check "
              f"{'fails' if messages else 'passes'}{' on ' + repr(case['expect']) if caught else ''}")
        for text in ([text for text in messages if case["expect"] in text] or messages)[:2]:
            print(f"    {text}")
        passed += caught
        failed += not caught
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--odb", default="build/cluster/final.odb")
    parser.add_argument("--signoff", default="build/signoff/cluster", help="the cluster's sign-off folder")
    parser.add_argument("--work", default="build/handoff_liberty")
    parser.add_argument("--faults", help="cases to plant in the views, each of which must fail")
    args = parser.parse_args()
    start = time.time()
    views = hand_off(args.handoff)
    try:
        if not os.path.isfile(args.odb):
            raise CheckError(f"{args.odb} is missing")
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
