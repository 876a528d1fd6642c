#!/usr/bin/env python3
"""Holds the hand-off bump map to the bump array of the floorplan and to the feed points of the drop analysis."""

import argparse
import difflib
import os
import re
import subprocess
import sys
import tempfile
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Report  # noqa: E402
from handoff_lef import read_lef  # noqa: E402

NETS = ("VDD_FAB", "VDD_AON", "VSS")
HEADER = "bump,x_um,y_um,net,pad_um"
TOLERANCE = 1e-6
SETTINGS = ("flow/kit.tcl", "flow/plan.tcl", "flow/cluster/mesh.tcl")


def tcl_values(paths):
    script = "".join(f"source {{{path}}}\n" for path in paths)
    script += "foreach name [info vars] {\n"
    script += '  if {[info exists $name] && ![array exists $name]} { puts "$name=[set $name]" }\n}\n'
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        try:
            values[name] = float(value)
        except ValueError:
            values[name] = value
    return values


def read_bumps(path):
    bumps = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    rows = [(number, line) for number, line in enumerate(lines, 1) if line.strip() and not line.startswith("#")]
    if not rows or rows[0][1] != HEADER:
        raise ValueError(f"{path}: the first line after the comments is not '{HEADER}'")
    for number, line in rows[1:]:
        match = re.fullmatch(r"(\w+),(-?[\d.]+),(-?[\d.]+),(\w+),([\d.]+)", line)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        name, x, y, net, pad = match.groups()
        bumps.append({"name": name, "x": float(x), "y": float(y), "net": net, "pad": float(pad)})
    return bumps


def read_sources(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    sources = data.get("power", {}).get("sources")
    if not isinstance(sources, dict) or not sources:
        raise ValueError(f"{path}: no [power] sources")
    points = {}
    for net, entries in sources.items():
        for entry in entries:
            if not (isinstance(entry, list) and len(entry) == 3 and isinstance(entry[0], str)
                    and all(isinstance(value, (int, float)) for value in entry[1:])):
                raise ValueError(f"{path}: unparsed feed point {entry!r} of {net}")
            points.setdefault(net, []).append((entry[0], float(entry[1]), float(entry[2])))
    return points


def on_lattice(value, phase, pitch):
    offset = (value - phase) % pitch
    return min(offset, pitch - offset) <= TOLERANCE


def check_map(report, bumps, values):
    pitch = values["bump_pitch"]
    pad = values["bump_pad"]
    width, height = values["cluster_width"], values["cluster_height"]
    spine_low = values["band_ns"] + values["tile_side"]
    spine_high = spine_low + values["spine_height"]
    spine_middle = (spine_low + spine_high) / 2

    names = [bump["name"] for bump in bumps]
    twice = sorted({name for name in names if names.count(name) > 1})
    report.check(bumps and not twice, f"bump map holds {len(bumps)} bumps with names of their own",
                 ", ".join(twice[:5]))

    # lattice
    phases_x = {round(bump["x"] % pitch, 3) for bump in bumps}
    phases_y = {round(bump["y"] % pitch, 3) for bump in bumps}
    report.check(len(phases_x) == 1 and len(phases_y) == 1,
                 f"bumps on one {pitch:g} um lattice (x phases {sorted(phases_x)}, y phases {sorted(phases_y)})")
    off_column = [bump["name"] for bump in bumps if not on_lattice(bump["x"], pitch / 2, pitch)]
    report.check(not off_column, f"every bump column centred in a {pitch:g} um square "
                 f"(x = {pitch / 2:g} + k {pitch:g})",
                 ", ".join(off_column[:5]))
    off_row = [bump["name"] for bump in bumps if not on_lattice(bump["y"], spine_middle, pitch)]
    report.check(not off_row, f"every bump row on the lattice through the spine's middle (y = {spine_middle:g} + k "
                 f"{pitch:g})", ", ".join(off_row[:5]))
    columns = [pitch / 2 + k * pitch for k in range(int(round(width / pitch)))]
    first_row = spine_middle % pitch
    rows = [first_row + k * pitch for k in range(int((height - first_row) / pitch + TOLERANCE) + 1)]
    places = {(round(x, 3), round(y, 3)) for x in columns for y in rows}
    taken = [(round(bump["x"], 3), round(bump["y"], 3)) for bump in bumps]
    empty = sorted(places - set(taken))
    stacked = sorted({place for place in taken if taken.count(place) > 1})
    report.check(not empty and not stacked and len(taken) == len(places),
                 f"one bump on each of the {len(places)} places of the array over {width:g} x {height:g} um",
                 f"empty {empty[:3]}, twice {stacked[:3]}")
    wrong_pad = [bump["name"] for bump in bumps if abs(bump["pad"] - pad) > TOLERANCE]
    report.check(not wrong_pad, f"every pad {pad:g} um, as the mesh plans", ", ".join(wrong_pad[:5]))

    # nets
    nets = sorted({bump["net"] for bump in bumps})
    report.check(set(nets) == set(NETS), f"bump nets are exactly {', '.join(NETS)} ({', '.join(nets)})")
    aon = [bump for bump in bumps if bump["net"] == "VDD_AON"]
    over_spine = [bump for bump in bumps if spine_low <= bump["y"] <= spine_high]
    report.check(len(aon) >= 4, f"{len(aon)} VDD_AON bumps (at least four)")
    stray = [bump["name"] for bump in aon if not spine_low <= bump["y"] <= spine_high]
    other = [bump["name"] for bump in over_spine if bump["net"] != "VDD_AON"]
    report.check(not stray and not other, f"VDD_AON on exactly the bumps over the spine, y {spine_low:.2f} to "
                 f"{spine_high:.2f} um", ", ".join((stray + other)[:5]))
    at = {(round(bump["x"], 3), round(bump["y"], 3)): bump["net"] for bump in bumps}
    same = []
    for (x, y), net in at.items():
        for neighbour in ((round(x + pitch, 3), y), (x, round(y + pitch, 3))):
            if net != "VDD_AON" and at.get(neighbour) == net:
                same.append(f"{net} at {x:g}, {y:g} and {neighbour[0]:g}, {neighbour[1]:g}")
    report.check(not same, "VDD_FAB and VSS alternate between neighbouring bumps", "; ".join(same[:3]))


def check_sources(report, bumps, points, straps):
    # every feed point under the pad of a bump of its net, on an M9 strap of that net in the LEF
    layers = sorted({point[0] for found in points.values() for point in found})
    report.check(set(points) == set(NETS) and layers == ["M9"],
                 f"feed points of {', '.join(sorted(points))} on {', '.join(layers)}")
    unfed = []
    stray = []
    off_strap = []
    count = sum(len(found) for found in points.values())
    for net, found in points.items():
        for _, x, y in found:
            under = [bump for bump in bumps if bump["net"] == net and abs(x - bump["x"]) < bump["pad"] / 2
                     and abs(y - bump["y"]) <= bump["pad"] / 2 + TOLERANCE]
            if not under:
                stray.append(f"{net} {x:.3f}, {y:.3f}")
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in straps.get(net, [])):
                off_strap.append(f"{net} {x:.3f}, {y:.3f}")
    for bump in bumps:
        fed = {x for _, x, y in points.get(bump["net"], [])
               if abs(x - bump["x"]) < bump["pad"] / 2 and abs(y - bump["y"]) <= bump["pad"] / 2 + TOLERANCE}
        if len(fed) < 2:
            unfed.append(f"{bump['name']} {bump['net']} on {len(fed)} straps")
    report.check(not stray, f"every feed point ({count}) under the pad of a bump of its net in the bump map",
                 f"{len(stray)} not: " + ", ".join(stray[:4]))
    report.check(not unfed, f"every bump ({len(bumps)}) fed on at least two M9 straps of its net",
                 ", ".join(unfed[:4]))
    report.check(not off_strap, f"every feed point on an M9 strap of its net in the cluster's LEF",
                 f"{len(off_strap)} not: " + ", ".join(off_strap[:4]))


def regenerate(report, generator, bump_map, sources):
    # the committed generator, run in a scratch folder so that bumps/ stays as it is
    with tempfile.TemporaryDirectory(prefix="handoff_bumps.") as scratch:
        os.symlink(os.path.abspath("flow"), os.path.join(scratch, "flow"))
        result = subprocess.run(["tclsh", generator], cwd=scratch, capture_output=True, text=True)
        report.check(result.returncode == 0, f"{generator} runs in a scratch folder", result.stderr.strip()[-300:])
        if result.returncode:
            return
        for made, given in (("bumps/cluster.csv", bump_map), ("bumps/cluster_sources.toml", sources)):
            with open(os.path.join(scratch, made)) as handle:
                fresh = handle.read().splitlines()
            with open(given) as handle:
                kept = handle.read().splitlines()
            changes = [line for line in difflib.unified_diff(fresh, kept, "generated", given, n=0, lineterm="")
                       if line[:1] in "+-" and not line.startswith(("+++", "---"))]
            report.check(not changes, f"{given} equals the generator's {made}",
                         f"{len(changes)} lines differ: " + " | ".join(changes[:4]))


def run(report, args):
    bump_map = args.bumps or os.path.join(args.handoff, "cluster", "cluster_bumps.csv")
    lef = args.lef or os.path.join(args.handoff, "cluster", "cluster.lef")
    for path in (bump_map, args.sources, lef, args.generator) + SETTINGS:
        if not os.path.isfile(path):
            report.check(False, f"input {path} is there")
            return
    values = tcl_values(SETTINGS)
    bumps = read_bumps(bump_map)
    check_map(report, bumps, values)

    points = read_sources(args.sources)
    macros = read_lef(lef)
    straps = {}
    for name in NETS:
        pin = macros[0].pins.get(name) if len(macros) == 1 else None
        straps[name] = [tuple(float(value) for value in rect) for rect in (pin["shapes"].get("M9", []) if pin else [])]
    report.check(all(straps.values()), f"{lef} gives M9 straps of " + ", ".join(
        f"{name} ({len(found)})" for name, found in straps.items()))
    check_sources(report, bumps, points, straps)
    regenerate(report, args.generator, bump_map, args.sources)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--bumps", help="instead of the hand-off's cluster_bumps.csv")
    parser.add_argument("--lef", help="instead of the hand-off's cluster.lef")
    parser.add_argument("--sources", default="bumps/cluster_sources.toml", help="feed points of the drop analysis")
    parser.add_argument("--generator", default="flow/cluster/bumps.tcl")
    args = parser.parse_args()
    report = Report()
    try:
        run(report, args)
    except Exception as error:
        report.check(False, "the check ran through", f"{type(error).__name__}: {error}")
    print(f"{report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
