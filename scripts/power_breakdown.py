#!/usr/bin/env python3

import argparse
import collections
import glob
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import tomllib

# the table shows mW to four places, so the parts must meet the sign-off's figures within half of the last one
TOLERANCE_MW = 0.5e-4
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

UPF_READER = r"""
proc option {arguments name} {
    set index [lsearch -exact $arguments $name]
    if {$index < 0} { return "" }
    return [lindex $arguments [expr {$index + 1}]]
}
proc say {args} { puts [join $args \t] }
proc upf_version {args} {}
proc create_supply_port {name args} {}
proc create_supply_net {name args} { say net $name }
proc connect_supply_net {net args} { foreach port [option $args -ports] { say connect $net $port } }
proc create_power_domain {name args} {
    say domain $name [expr {"-include_scope" in $args}] [join [option $args -elements] " "]
}
proc set_domain_supply_net {domain args} {
    say supply $domain [option $args -primary_power_net] [option $args -primary_ground_net]
}
proc add_port_state {port args} {
    foreach {key value} $args {
        if {$key ne "-state"} { error "add_port_state $port: option $key is not read" }
        say port_state $port [lindex $value 0] [lindex $value 1]
    }
}
proc create_pst {name args} { say pst $name [join [option $args -supplies] " "] }
proc add_pst_state {name args} { say pst_state $name [option $args -pst] [join [option $args -state] " "] }
# clamps sit in the parent, so they are cells of the always-on domain like any other
proc set_isolation {args} {}
if {[catch { source $::env(POWER_UPF) } message]} {
    puts stderr $message
    exit 1
}
"""


class CheckError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    return path


def read_text(path):
    with open(need(path)) as handle:
        return handle.read()


def sha256(path):
    digest = hashlib.sha256()
    with open(need(path), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(folder):
    path = os.path.join(folder, "report.json")
    report = json.loads(read_text(path))
    figures = report.get("figures", {})
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
    if missing := [name for name in wanted if not isinstance(figures.get(name), (int, float))]:
        raise CheckError(f"{path} has no {', '.join(missing)}")
    power = report.get("checks", {}).get("power", {})
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    run = re.match(r"[\d.]+ mW on the run (\S+), mode (\S+), corner (\S+)$", total)
    if not run:
        raise CheckError(f"{path}: unparsed power total: {total!r}")
    copies = {}
    for note in power.get("notes", []):
        if match := re.match(r"each (\S+) counts with the ([\d.]+) mW of its own run$", note):
            copies[match[1]] = float(match[2])
    return {"path": path, "name": report.get("name"), "top": report.get("top"), "figures": figures,
            "run": run[1], "mode": run[2], "corner": run[3], "copies": copies, "inputs": report.get("inputs", {})}


def read_groups(path):
    group_of = {}
    lines = read_text(path).splitlines()
    for number, line in enumerate(lines, 1):
        if match := re.match(r"GROUP (clock|sequential) (\S+)$", line):
            group_of[match[2]] = match[1]
        elif not re.match(r"\[(WARNING|INFO) [A-Z]+-\d+\] |CLOCK \S+ \S+ \d+$|SCRIPT FINISHED$", line):
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if "SCRIPT FINISHED" not in lines:
        raise CheckError(f"{path} does not end its run")
    return group_of


def check_power_log(path):
    finished = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line == "SCRIPT FINISHED":
            finished = True
        elif not re.match(r"\[(WARNING|INFO) [A-Z]+-\d+\] |PINS \d+$", line):
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if not finished:
        raise CheckError(f"{path} does not end its run")


def read_libraries(path):
    text = read_text(path)
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        raise CheckError(f"{path}: no Liberty list")
    return [os.path.basename(name) for name in re.findall(r'"([^"]+)"', match[1])]


def macro_masters(folder):
    masters = set()
    for path in sorted(glob.glob(os.path.join(folder, "macro*.lib"))):
        masters |= set(re.findall(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', read_text(path), re.M))
    return masters


def read_instances(path, plant, errors):
    def parse(source, lines):
        if next(lines, "").rstrip("\n").split("\t") != HEADER:
            raise CheckError(f"{source}: the first line is not {' '.join(HEADER)}")
        rows = {}
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                values = []
            if len(fields) != 6 or len(values) != 4 or any(not value >= 0 for value in values):
                raise CheckError(f"{source}:{number}: unparsed line: {line.rstrip()}")
            internal, switching, leakage, total = values
            # the timer sums an instance's power in single precision, so its total is good to about 1e-7
            if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-18:
                errors.append(f"{source}:{number}: {fields[0]} has internal + switching + leakage = "
                              f"{(internal + switching + leakage) * 1e3:.6g} mW but a total of {total * 1e3:.6g} mW")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
        return rows

    with open(need(path)) as handle:
        instances = parse(path, iter(handle))
    if plant:
        with open(need(plant)) as handle:
            planted = parse(plant, iter(handle))
        if unknown := sorted(set(planted) - set(instances)):
            raise CheckError(f"{plant}: {', '.join(unknown[:3])} are not instances of {path}")
        instances.update(planted)
    return instances


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no {name} section")
    return match[1]


def statements(body):
    for statement in re.split(r"^\s*(?=- )", body, flags=re.M):
        if statement.strip():
            name = re.match(r"- (\S+)", statement)
            if not name:
                raise CheckError(f"unparsed DEF statement: {statement[:80]}")
            head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
            yield name[1], statement, re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def read_def(path):
    text = read_text(path)
    components = {}
    for line in section(text, "COMPONENTS", path).splitlines():
        if match := re.match(r"\s*- (\S+) (\S+)", line):
            components[match[1].replace("\\", "")] = match[2]
        elif line.strip():
            raise CheckError(f"{path}: unparsed component line: {line.strip()}")

    # every power pin is on one special net of use POWER, given by name or by a '*' for all cells
    explicit, every = collections.defaultdict(set), collections.defaultdict(set)
    for net, statement, connections in statements(section(text, "SPECIALNETS", path)):
        if not re.search(r"\+ USE POWER\b", statement):
            continue
        for component, pin in connections:
            if component == "*":
                every[pin].add(net)
            elif component != "PIN":
                explicit[component.replace("\\", "")].add(net)
    supply = {}
    for name in components:
        nets = explicit.get(name) or set().union(*every.values())
        if len(nets) != 1:
            raise CheckError(f"{path}: {name} is on {len(nets)} power nets ({', '.join(sorted(nets)) or 'none'})")
        supply[name] = next(iter(nets))

    at_port = set()
    for _, _, connections in statements(section(text, "NETS", path)):
        if any(component == "PIN" for component, _ in connections):
            at_port |= {component.replace("\\", "") for component, _ in connections if component != "PIN"}
    regions = re.search(r"^REGIONS (\d+) ;", text, re.M)
    return {"components": components, "supply": supply, "at_port": at_port,
            "regions": int(regions[1]) if regions else 0}


def read_upf(path, state):
    result = subprocess.run(["tclsh"], input=UPF_READER, capture_output=True, text=True, timeout=60,
                            env=dict(os.environ, POWER_UPF=need(path)))
    if result.returncode != 0:
        raise CheckError(f"{path} could not be read: {result.stderr.strip()}")
    nets, ports_of, domains, port_states, psts, states = set(), collections.defaultdict(set), {}, {}, {}, {}
    for line in result.stdout.splitlines():
        words = line.split("\t")
        if words[0] == "net" and len(words) == 2:
            nets.add(words[1])
        elif words[0] == "connect" and len(words) == 3:
            ports_of[words[1]].add(words[2])
        elif words[0] == "domain" and len(words) == 4:
            domains.setdefault(words[1], {}).update(scope=words[2] == "1", elements=words[3].split())
        elif words[0] == "supply" and len(words) == 4:
            domains.setdefault(words[1], {}).update(power=words[2], ground=words[3])
        elif words[0] == "port_state" and len(words) == 4:
            port_states[(words[1], words[2])] = words[3]
        elif words[0] == "pst" and len(words) == 3:
            psts[words[1]] = words[2].split()
        elif words[0] == "pst_state" and len(words) == 4:
            states[words[1]] = (words[2], words[3].split())
        else:
            raise CheckError(f"{path}: unparsed line from the UPF reader: {line}")

    scoped = [name for name, domain in domains.items() if domain.get("scope")]
    if len(scoped) != 1 or any("power" not in domain or "elements" not in domain for domain in domains.values()):
        raise CheckError(f"{path}: every domain needs its elements and primary power, and exactly one the scope")
    if state not in states or states[state][0] not in psts:
        raise CheckError(f"{path} has no power state {state} in a power state table")
    table, values = states[state]
    if len(values) != len(psts[table]):
        raise CheckError(f"{path}: the state {state} gives {len(values)} values for {len(psts[table])} supplies")
    off = set()
    for supply, value in zip(psts[table], values):
        level = next((port_states[(port, value)] for port in {supply} | ports_of.get(supply, set())
                      if (port, value) in port_states), None)
        if level is None:
            raise CheckError(f"{path}: the state {value} of {supply} is not defined on its port")
        if level == "off":
            off |= {supply} | {net for net, ports in ports_of.items() if supply in ports}
    for name, domain in domains.items():
        if domain["power"] not in nets:
            raise CheckError(f"{path}: domain {name} names {domain['power']}, which is no supply net")
        domain["on"] = domain["power"] not in off
    return {"domains": domains, "default": scoped[0], "off": sorted(off & nets)}


def domain_of(instance, upf):
    for name, domain in upf["domains"].items():
        if any(instance == element or instance.startswith((element + "/", element + "."))
               for element in domain["elements"]):
            return name
    return upf["default"]


PARTS = ["clock_cells", "clock_gates", "clock_nets", "clock_other", "registers",
         "hold", "ports", "delay", "logic", "physical", "tiles", "leakage"]


def breakdown(folder, def_path, upf_path, state, corner, plant=None):
    power = os.path.join(folder, "power")
    report = read_report(folder)
    if report["corner"] != corner:
        raise CheckError(f"{report['path']}: the power is signed off at corner {report['corner']}, not {corner}")
    check_power_log(os.path.join(power, "power.log"))
    group_of = read_groups(os.path.join(power, "clocks.log"))
    libraries = read_libraries(os.path.join(power, "power.tcl"))
    macros = macro_masters(power)
    errors = []
    instances = read_instances(os.path.join(power, "instances.tsv"), plant, errors)

    config = os.path.join("signoff", f"{report['name']}.toml")
    with open(need(config), "rb") as handle:
        signed = tomllib.load(handle).get("files", {}).get("def")
    if not signed or signed not in report["inputs"]:
        raise CheckError(f"{config} names no DEF that {report['path']} lists among its inputs")
    def_path = def_path or signed
    if sha256(def_path) != report["inputs"][signed]:
        raise CheckError(f"{def_path} is not {signed} as {report['path']} signed it off")
    layout = read_def(def_path)
    upf = read_upf(upf_path or f"upf/{report['top']}.upf", state)

    names = set(instances)
    if names != set(layout["components"]):
        odd = sorted(names ^ set(layout["components"]))
        raise CheckError(f"{def_path} and the instance table differ in {len(odd)} instances ({', '.join(odd[:3])})")
    if wrong := sorted(name for name in names if instances[name][0] != layout["components"][name]):
        raise CheckError(f"{def_path} and the instance table give other cells for {', '.join(wrong[:3])}")

    mw = collections.Counter()
    cells = collections.Counter()
    groups = collections.Counter()
    columns = collections.Counter()
    unclassified = []
    for name, (cell, internal, switching, leakage, total) in instances.items():
        group = "macro" if cell in macros else group_of.get(name, "combinational")
        groups[group] += total * 1e3
        for column, watts in zip(("internal", "switching", "leakage"), (internal, switching, leakage)):
            columns[column] += watts * 1e3
        if group == "macro":
            part = "tiles"
        elif group == "clock":
            if cell.startswith("ICG"):
                part = "clock_gates"
            elif re.match(r"(BUF|INV|CKINV|HB)", cell):
                part = "clock_cells"
            else:
                part = "clock_other"
                unclassified.append(f"{name} ({cell}) drives a clock but is no buffer, inverter or clock gate")
            mw["clock_nets"] += switching * 1e3
            switching = 0.0
        elif group == "sequential":
            part = "registers"
        elif re.match(r"(FILLER|TAPCELL|DECAP)", cell):
            part = "physical"
        elif name.startswith("hold"):
            part = "hold"
        elif re.match(r"(input|output)\d+$", name) and re.match(r"(BUF|HB)", cell):
            part = "ports"
        elif cell.startswith("HB"):
            part = "delay"
        else:
            part = "logic"
        cells[part] += 1
        if part == "tiles":
            continue
        mw[part] += (internal + switching) * 1e3
        mw["leakage"] += leakage * 1e3

    figures = report["figures"]
    copies = [name for name in names if instances[name][0] in macros]
    mw["tiles"] = figures["macro_power_mw"]
    # the sign-off's note gives each copy's power to four significant figures
    for master, each in report["copies"].items():
        count = sum(1 for name in copies if instances[name][0] == master)
        rounding = 0.5 * 10 ** (math.floor(math.log10(each)) - 3)
        if abs(count * each - figures["macro_power_mw"]) > count * rounding:
            errors.append(f"{count} copies of {master} at {each} mW do not give the macro power of "
                          f"{figures['macro_power_mw']:.4f} mW")
    if figures["pad_power_mw"] > TOLERANCE_MW:
        errors.append(f"{figures['pad_power_mw']:.4f} mW of pad power has no part here")

    total = sum(mw[part] for part in PARTS)
    compared = [("the parts add up to", total, "power_mw"),
                ("the clock group comes to", groups["clock"], "clock_power_mw"),
                ("the register group comes to", groups["sequential"], "sequential_power_mw"),
                ("the combinational group comes to", groups["combinational"], "combinational_power_mw"),
                ("internal power comes to", columns["internal"], "internal_power_mw"),
                ("switching power comes to", columns["switching"], "switching_power_mw"),
                ("leakage power comes to", columns["leakage"], "leakage_power_mw")]
    for label, value, figure in compared:
        if abs(value - figures[figure]) > TOLERANCE_MW:
            errors.append(f"{label} {value:.4f} mW, the sign-off's {figure} is {figures[figure]:.4f} mW")

    standby = {name: collections.Counter() for name in upf["domains"]}
    disagree = []
    for name in names:
        domain = domain_of(name, upf)
        power_net = upf["domains"][domain]["power"]
        if power_net != layout["supply"][name]:
            disagree.append(f"{name} ({domain} on {power_net}, layout on {layout['supply'][name]})")
        standby[domain]["cells"] += 1
        standby[domain]["leakage_uw"] += instances[name][3] * 1e6 if upf["domains"][domain]["on"] else 0.0
    if disagree:
        errors.append(f"the UPF and the layout put {len(disagree)} instances on other supplies: "
                      f"{', '.join(disagree[:3])}")

    ports = [name for name in names if re.match(r"(input|output)\d+$", name)]
    return {"folder": folder, "report": report, "mw": mw, "cells": cells, "total": total, "errors": errors,
            "unclassified": unclassified, "standby": standby, "upf": upf, "agree": not disagree,
            "libraries": libraries, "layout": layout, "copies": len(copies), "ports": ports,
            "ports_direct": sum(1 for name in ports if name in layout["at_port"]), "state": state}


ROWS = [("clock network", ["clock_cells", "clock_gates", "clock_nets", "clock_other"]),
        ("  buffers and inverters", ["clock_cells"]),
        ("  clock gates", ["clock_gates"]),
        ("  clock nets", ["clock_nets"]),
        ("  other clock drivers", ["clock_other"]),
        ("registers", ["registers"]),
        ("combinational logic", ["hold", "ports", "delay", "logic", "physical"]),
        ("  hold buffers", ["hold"]),
        ("  port buffers", ["ports"]),
        ("  delay cells", ["delay"]),
        ("  other logic", ["logic"]),
        ("  fillers and tap cells", ["physical"]),
        ("tiles", ["tiles"]),
        ("leakage of the top's cells", ["leakage"])]


def workload_rows(result):
    rows = {}
    for label, parts in ROWS:
        if parts == ["clock_other"] and not result["cells"]["clock_other"]:
            continue
        cells = sum(result["cells"][part] for part in parts)
        rows[label] = (sum(result["mw"][part] for part in parts), cells if cells else None)
    rows["total"] = (result["total"], None)
    rows["sign-off power_mw"] = (result["report"]["figures"]["power_mw"], None)
    return rows


def standby_rows(result):
    rows = {}
    for name, domain in sorted(result["upf"]["domains"].items()):
        counted = result["standby"][name]
        label = f"{name} on {domain['power']}, {'on' if domain['on'] else 'off'}"
        rows[label] = (counted["leakage_uw"], counted["cells"])
    rows["standby leakage"] = (sum(counted["leakage_uw"] for counted in result["standby"].values()), None)
    return rows


def merged(before, after):
    labels = list(before) + [label for label in after if label not in before]
    return [(label, before.get(label, (None, None)), after.get(label, (None, None))) for label in labels]


def number(value, places):
    return "" if value is None else f"{value:.{places}f}"


def print_section(title, unit, places, rows_before, rows_after):
    if rows_before is None:
        print(f"{title:40} {unit:>10} {'cells':>8}")
        for label, (value, cells) in rows_after.items():
            print(f"{label:40} {number(value, places):>10} {cells or '':>8}")
        return
    print(f"{title:40} {'before':>10} {'after':>10} {'change':>10} {'%':>7} {'cells':>8} {'cells':>8}")
    print(f"{'':40} {unit:>10} {unit:>10} {unit:>10} {'':>7} {'before':>8} {'after':>8}")
    for label, (old, old_cells), (new, new_cells) in merged(rows_before, rows_after):
        change = None if old is None or new is None else new - old
        if change is not None and round(change, places) == 0:
            change = 0.0
        percent = f"{100 * change / old:+.1f}" if change is not None and old else ""
        print(f"{label:40} {number(old, places):>10} {number(new, places):>10} {number(change, places):>10} "
              f"{percent:>7} {old_cells or '':>8} {new_cells or '':>8}")


def print_table(after, before=None):
    report = after["report"]
    if before:
        print(f"before: {before['folder']}\nafter:  {after['folder']}")
    print(f"{report['top']}, run {report['run']}, mode {report['mode']}, corner {report['corner']}\n")
    print_section("workload power", "mW", 4, before and workload_rows(before), workload_rows(after))
    print()
    print_section(f"power state {after['state']}, leakage", "uW", 2,
                  before and standby_rows(before), standby_rows(after))

    for result in [before, after] if before else [after]:
        figures = result["report"]["figures"]
        print(f"\n{result['folder']}:")
        print(f"  leakage is power/instances.tsv's leakage_w at corner {result['report']['corner']}, from "
              f"{', '.join(result['libraries'][:2])} and {len(result['libraries']) - 2} more Liberty files")
        if result["agree"]:
            print("  every instance's power pin is on the primary supply of its UPF domain")
        print(f"  tiles: {result['copies']} copies with {figures['macro_power_mw']:.4f} mW from their own "
              f"sign-off run, leakage included")
        print(f"  port buffers: {result['cells']['ports']}, of which {result['ports_direct']} are on a port net and "
              f"the rest reach it through another cell")
        if result["layout"]["regions"]:
            print(f"  the DEF's {result['layout']['regions']} regions are not read: a cell's domain is its power net")
        for line in result["unclassified"][:10]:
            print(f"  unclassified: {line}")


def main():
    parser = argparse.ArgumentParser(description="Workload power of a level's sign-off by part, and its standby "
                                                 "leakage.")
    parser.add_argument("level", help="sign-off folder of the level, such as build/signoff/cluster_metal")
    parser.add_argument("--def", dest="def_path", help="its final DEF (default: the one its sign-off configuration "
                                                        "names)")
    parser.add_argument("--before", help="another level's sign-off folder, for before, after and change columns")
    parser.add_argument("--before-def", help="that level's final DEF")
    parser.add_argument("--upf", help="UPF of the top (default: upf/TOP.upf)")
    parser.add_argument("--corner", default="TT", help="corner that the power must be signed off at")
    parser.add_argument("--standby", default="standby", help="power state of the standby mode in the UPF")
    parser.add_argument("--plant", help="instance rows that replace the level's own, for the planted fault")
    args = parser.parse_args()

    try:
        after = breakdown(args.level, args.def_path, args.upf, args.standby, args.corner, args.plant)
        before = breakdown(args.before, args.before_def, args.upf, args.standby, args.corner) if args.before else None
    except (CheckError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    print_table(after, before)

    errors = [f"{result['folder']}: {error}" for result in (before, after) if result for error in result["errors"]]
    for error in errors:
        print(f"power_breakdown: {error}", file=sys.stderr)
    if errors:
        print(f"power_breakdown: FAIL, {len(errors)} problems", file=sys.stderr)
        return 1
    print("\nthe parts add up to the sign-off's figures within 0.00005 mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
