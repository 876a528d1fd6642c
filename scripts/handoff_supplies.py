#!/usr/bin/env python3
"""Supply connections of the routed tile and cluster against the power domains of the cluster's UPF.
Planted cases given by --faults must fail."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

UPF_READER = "flow/handoff/upf_domains.tcl"


class CheckError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def read_upf(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    result = subprocess.run(["tclsh", UPF_READER, path], capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise CheckError(f"{path} could not be read: {result.stderr.strip()}")
    nets, domains, statements = set(), {}, 0
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] == "version":
            continue
        elif words[0] == "supply_net":
            nets.add(words[1])
        elif words[0] in ("supply_port", "connect"):
            continue
        elif words[0] == "domain" and words[2] == "scope":
            domains.setdefault(words[1], {})
            domains[words[1]].update(scope=words[3] == "1", elements=words[5:])
        elif words[0] == "domain_supply" and len(words) == 6:
            domains.setdefault(words[1], {})
            domains[words[1]].update(power=words[3], ground=words[5])
        elif words[0] == "statement":
            statements += 1
        else:
            raise CheckError(f"{path}: unparsed line from the UPF reader: {line}")
    if not domains:
        raise CheckError(f"{path} has no power domain")
    for name, domain in domains.items():
        if "scope" not in domain or not domain.get("power") or not domain.get("ground"):
            raise CheckError(f"{path}: domain {name} lacks its elements or its primary supplies")
        for net in (domain["power"], domain["ground"]):
            if net not in nets:
                raise CheckError(f"{path}: domain {name} names {net}, which is no supply net")
    scoped = [name for name, domain in domains.items() if domain["scope"]]
    if len(scoped) != 1:
        raise CheckError(f"{path}: {len(scoped)} domains include the scope, one is needed")
    return {"nets": nets, "domains": domains, "default": scoped[0], "statements": statements}


def read_lef(paths):
    """Class and supply pins of every macro."""
    macros = {}
    for path in paths:
        text = read(path)
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S):
            body = match.group(2)
            kind = re.search(r"^\s*CLASS ([A-Z ]+?)\s*;", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
                use = re.search(r"^\s*USE (\w+)\s*;", pin.group(2), re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    pins[pin.group(1)] = use.group(1)
            macros[match.group(1)] = {"class": kind.group(1) if kind else "", "supplies": pins}
    if not macros:
        raise CheckError("the LEF files hold no macro")
    return macros


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no {name} section")
    return match.group(1)


def read_def(path):
    text = read(path)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not design:
        raise CheckError(f"{path} has no DESIGN line")
    components = {}
    for line in section(text, "COMPONENTS", path).splitlines():
        match = re.match(r"\s*- (\S+) (\S+)", line)
        if match:
            components[match.group(1)] = match.group(2)
        elif line.strip() and not line.lstrip().startswith(("+", ";")):
            raise CheckError(f"{path}: unparsed component line: {line.strip()}")
    if not components:
        raise CheckError(f"{path} has no components")
    nets = {}
    for statement in re.split(r"^\s*(?=- )", section(text, "SPECIALNETS", path), flags=re.M):
        if not statement.strip():
            continue
        name = re.match(r"- (\S+)", statement)
        if not name:
            raise CheckError(f"{path}: unparsed special net: {statement[:80]}")
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        use = re.search(r"\+ USE (\w+)", statement)
        nets[name.group(1)] = {"use": use.group(1) if use else "",
                               "connections": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)}
    if not nets:
        raise CheckError(f"{path} has no special nets")
    return {"design": design.group(1), "components": components, "nets": nets}


def pin_nets(layout):
    """The special nets that each (component, pin) is on, and the nets that reach every component's pin."""
    explicit, every = {}, {}
    for name, net in layout["nets"].items():
        for component, pin in net["connections"]:
            if component == "PIN":
                continue
            if component == "*":
                every.setdefault(pin, []).append(name)
            else:
                explicit.setdefault((component, pin), []).append(name)
    return explicit, every


def in_element(instance, element):
    """An instance of the element or of its hierarchy, flattened with / or ."""
    plain = instance.replace("\\", "")
    return plain == element or plain.startswith((element + "/", element + "."))


def domain_of(instance, upf):
    for name, domain in upf["domains"].items():
        if any(in_element(instance, element) for element in domain["elements"]):
            return name
    return upf["default"]


def check_nets(layout, path, wanted, verdicts):
    """Each wanted supply net is a special net of the right use with a pin of its own, and no other is."""
    for net, use in sorted(wanted.items()):
        entry = layout["nets"].get(net)
        if not entry:
            verdicts.append((False, f"{path}: supply net {net} is not in the layout"))
            continue
        has_pin = ("PIN", net) in entry["connections"]
        verdicts.append((entry["use"] == use and has_pin,
                         f"{path}: {net} is a {(entry['use'] or 'plain').lower()} net "
                         f"with{'' if has_pin else 'out'} a pin of its own ({use.lower()} and a pin expected)"))
    extra = sorted(set(layout["nets"]) - set(wanted))
    verdicts.append((not extra, f"{path}: special nets beyond the supplies: {', '.join(extra) or 'none'}"))


def check_cells(layout, path, macros, supply_of, verdicts):
    """Every supply pin of every component on exactly the net that its domain gives; counts by net."""
    explicit, every = pin_nets(layout)
    counts, wrong, unknown = {}, [], []
    for instance, master in layout["components"].items():
        macro = macros.get(master)
        if macro is None:
            unknown.append(f"{instance} ({master})")
            continue
        if not macro["supplies"]:
            wrong.append(f"{instance} ({master}) has no supply pin")
            continue
        domain, power, ground = supply_of(instance)
        for pin, use in sorted(macro["supplies"].items()):
            on = every.get(pin, []) + explicit.get((instance, pin), [])
            expected = power if use == "POWER" else ground
            if on != [expected]:
                wrong.append(f"{instance} ({master}) pin {pin} on {', '.join(on) or 'no net'}, "
                             f"its domain {domain} gives {expected}")
            for net in on:
                counts.setdefault(net, {}).setdefault(macro["class"], 0)
                counts[net][macro["class"]] += 1
    stray = sorted(f"{component} {pin}" for component, pin in explicit if component not in layout["components"])
    verdicts.append((not unknown, f"{path}: components of a master that no LEF gives: "
                                  f"{len(unknown)}{' (' + ', '.join(unknown[:3]) + ')' if unknown else ''}"))
    verdicts.append((not stray, f"{path}: supply connections to no component: {len(stray)}"
                                f"{' (' + ', '.join(stray[:3]) + ')' if stray else ''}"))
    for text in wrong[:20]:
        verdicts.append((False, f"{path}: {text}"))
    if len(wrong) > 20:
        verdicts.append((False, f"{path}: {len(wrong) - 20} more supply pins on the wrong net"))
    verdicts.append((not wrong, f"{path}: every supply pin of {len(layout['components'])} components on its "
                                f"domain's net ({len(wrong)} not)"))
    return counts


def check(args, report=print):
    upf = read_upf(args.upf)
    macros = read_lef(args.lef)
    cluster = read_def(args.cluster_def)
    tile = read_def(args.tile_def)
    verdicts = []

    report(f"UPF {args.upf}: supply nets {', '.join(sorted(upf['nets']))}; {upf['statements']} statements on "
           "power states and isolation not used here")
    for name, domain in sorted(upf["domains"].items()):
        members = "the rest of the top" if domain["scope"] else f"{len(domain['elements'])} instances"
        report(f"  {name}: {members}, power {domain['power']}, ground {domain['ground']}")

    # cluster: supply nets and every cell on its domain's supplies
    wanted = {}
    for domain in upf["domains"].values():
        wanted[domain["power"]] = "POWER"
        wanted[domain["ground"]] = "GROUND"
    check_nets(cluster, args.cluster_def, wanted, verdicts)
    for name, domain in sorted(upf["domains"].items()):
        for element in domain["elements"]:
            found = any(in_element(instance, element) for instance in cluster["components"])
            verdicts.append((found, f"{args.cluster_def}: element {element} of {name} is "
                                    f"{'placed' if found else 'not in the layout'}"))

    def cluster_supply(instance):
        name = domain_of(instance, upf)
        return name, upf["domains"][name]["power"], upf["domains"][name]["ground"]

    cluster_counts = check_cells(cluster, args.cluster_def, macros, cluster_supply, verdicts)

    # tile: one power and one ground net, each on a pin of the tile, and its cells on them
    tile_power = [net for net, entry in tile["nets"].items() if entry["use"] == "POWER"]
    tile_ground = [net for net, entry in tile["nets"].items() if entry["use"] == "GROUND"]
    if len(tile_power) != 1 or len(tile_ground) != 1:
        raise CheckError(f"{args.tile_def}: {len(tile_power)} power and {len(tile_ground)} ground nets, "
                         "one of each expected")
    power, ground = tile_power[0], tile_ground[0]
    check_nets(tile, args.tile_def, {power: "POWER", ground: "GROUND"}, verdicts)
    tile_counts = check_cells(tile, args.tile_def, macros, lambda instance: (tile["design"], power, ground), verdicts)

    # the tile's supply pins as the cluster sees them
    abstract = macros.get(tile["design"])
    if abstract is None:
        raise CheckError(f"no LEF gives the macro {tile['design']}")
    pins = {pin: use for pin, use in abstract["supplies"].items()}
    verdicts.append((pins == {power: "POWER", ground: "GROUND"},
                     f"{tile['design']} LEF supply pins {sorted(pins.items())} match the tile's own nets "
                     f"{power} and {ground}"))
    explicit, every = pin_nets(cluster)
    tiles = [instance for instance, master in cluster["components"].items() if master == tile["design"]]
    mapped = {}
    for instance in tiles:
        for pin in (power, ground):
            for net in every.get(pin, []) + explicit.get((instance, pin), []):
                mapped.setdefault(pin, set()).add(net)
    fab = {upf["domains"][domain_of(instance, upf)]["power"] for instance in tiles}
    verdicts.append((bool(tiles) and len(fab) == 1 and mapped.get(power) == fab,
                     f"the tile's {power} is on {', '.join(sorted(mapped.get(power, []))) or 'no net'} in "
                     f"{len(tiles)} instances, the UPF gives {', '.join(sorted(fab)) or 'nothing'}"))

    # cells per supply
    kinds = ("CORE", "CORE WELLTAP", "CORE SPACER", "BLOCK")
    report(f"\n{'level':<9}{'supply':<10}{'at the cluster':<16}" + "".join(f"{kind:>14}" for kind in kinds) +
           f"{'all':>10}")
    for level, counts, rename in (("cluster", cluster_counts, {}),
                                  ("tile", tile_counts, {power: ", ".join(sorted(fab)), ground: ground})):
        for net in sorted(counts):
            row = counts[net]
            report(f"{level:<9}{net:<10}{rename.get(net, net):<16}" +
                   "".join(f"{row.get(kind, 0):>14}" for kind in kinds) + f"{sum(row.values()):>10}")
    return verdicts


def plant(case, paths, folder):
    source = paths[case["file"]]
    text = read(source)
    if "find" in case:
        text, count = re.subn(case["find"], case["replace"], text, count=1, flags=re.M)
        if count != 1:
            raise CheckError(f"{case['name']}: pattern not found in {source}")
    if "move" in case:
        # the first component on one net goes over to another
        origin, target = case["move"]
        match = re.search(rf"^(\s*- {re.escape(origin)} \( PIN \S+ \) )\( ((?!\*)\S+) (\S+) \) ", text, re.M)
        if not match:
            raise CheckError(f"{case['name']}: {origin} lists no component in {source}")
        text = text[:match.start()] + match.group(1) + text[match.end():]
        text, count = re.subn(rf"^(\s*- {re.escape(target)} \( PIN \S+ \))",
                              rf"\g<1> ( {match.group(2)} {match.group(3)} )", text, count=1, flags=re.M)
        if count != 1:
            raise CheckError(f"{case['name']}: no net {target} in {source}")
    if "add" in case:
        # the first component gets one more supply connection
        net, pin = case["add"]
        first = re.search(r"^COMPONENTS \d+ ;\n\s*- (\S+)", text, re.M)
        if not first:
            raise CheckError(f"{case['name']}: no component in {source}")
        text, count = re.subn(rf"^(\s*- {re.escape(net)} \( PIN \S+ \))", rf"\g<1> ( {first.group(1)} {pin} )",
                              text, count=1, flags=re.M)
        if count != 1:
            raise CheckError(f"{case['name']}: no net {net} in {source}")
    planted = os.path.join(folder, case["name"] + os.path.splitext(source)[1])
    with open(planted, "w") as handle:
        handle.write(text)
    return planted


def run_faults(args):
    with open(args.faults) as handle:
        cases = json.load(handle)
    os.makedirs(args.work, exist_ok=True)
    paths = {"upf": args.upf, "cluster_def": args.cluster_def, "tile_def": args.tile_def}
    passed = failed = 0
    for case in cases:
        planted_args = argparse.Namespace(**vars(args))
        try:
            setattr(planted_args, case["file"], plant(case, paths, args.work))
            verdicts = check(planted_args, report=lambda *lines: None)
            messages = [text for ok, text in verdicts if not ok]
        except CheckError as error:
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
    parser.add_argument("--upf", required=True)
    parser.add_argument("--cluster-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's cell LEF files and the tile's LEF")
    parser.add_argument("--faults", help="cases to plant, each of which must fail")
    parser.add_argument("--work", default="build/handoff_supplies")
    args = parser.parse_args()
    start = time.time()
    if args.faults:
        try:
            return run_faults(args)
        except (CheckError, OSError, ValueError, KeyError) as error:
            print(f"FAIL {error}")
            print("0 passed, 1 failed")
            return 1
    try:
        verdicts = check(args)
    except (CheckError, OSError, ValueError, subprocess.TimeoutExpired) as error:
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
