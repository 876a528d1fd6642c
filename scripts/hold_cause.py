#!/usr/bin/env python3
"""Summary of why the top's inputs carry hold buffers, from the tables that flow/recovery/cause.tcl
writes for two releases and from a flat timing run of each at the fast corner."""

import argparse
import collections
import csv
import math
import os
import re
import statistics
import sys

MARGIN = 5.0
UNCERTAINTY = 10.0
SEGMENT = re.compile(r"^(u_band_\w+)\.g_segment\[(\d)\]\.g_track\[(\d)\]\.(incoming|outgoing)\[\d\]")
SEGMENTS = [(band, segment) for band, count in (("u_band_north", 4), ("u_band_south", 4), ("u_band_west", 2),
                                                ("u_band_east", 2)) for segment in range(count)]


def read_table(path):
    if not os.path.exists(path):
        raise SystemExit(f"hold_cause: {path} is missing")
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.DictReader(lines, delimiter="\t"))
    if not rows:
        raise SystemExit(f"hold_cause: {path} has no rows")
    width = len(rows[0])
    for number, row in enumerate(rows, 2):
        if len(row) != width or None in row.values() or None in row:
            raise SystemExit(f"hold_cause: {path}, row {number} does not match the header")
    return rows


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def segment_of(name):
    match = SEGMENT.match(name)
    return (match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)) if match else None


def segment_name(band, segment):
    return f"{band}[{segment}]"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                       for index, (cell, width) in enumerate(zip(line, widths))) for line in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def placed_buffers(path):
    if not os.path.exists(path):
        raise SystemExit(f"hold_cause: {path} is missing")
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (hold\d+) ", line)
                if match:
                    names.add(match.group(1))
    if not inside:
        raise SystemExit(f"hold_cause: {path} has no components")
    return names


class Release:
    def __init__(self, folder, name, placement):
        self.name = name
        self.placement = placed_buffers(placement)
        self.inputs = read_table(os.path.join(folder, "inputs.tsv"))
        self.cells = {row["cell"]: row for row in read_table(os.path.join(folder, "clock_cells.tsv"))}
        self.sinks = read_table(os.path.join(folder, "clock_sinks.tsv"))
        self.tiles = {row["tile"]: row for row in read_table(os.path.join(folder, "tiles.tsv"))}
        self.means = {row["scene"]: row for row in read_table(os.path.join(folder, "means.tsv"))}
        for row in self.sinks:
            if row["parent"] not in self.cells:
                raise SystemExit(f"hold_cause: {folder}: {row['sink']} hangs from an unknown cell {row['parent']}")
        self.registers = [row for row in self.sinks if row["kind"] == "register"]
        self.mean_ff = float(self.means["fast"]["mean"])
        self.mean_ss = float(self.means["slow"]["mean"])
        self.reference = self.means["fast"]["reference"]
        self.launch_ff = float(self.means["fast"]["reference_early"])
        self.reference_late_ff = float(self.means["fast"]["reference_late"])

    def trail(self, cell):
        cells = []
        while cell != "fab_clk":
            cells.append(cell)
            cell = self.cells[cell]["parent"]
        return cells[::-1]

    def group(self, group):
        if group.startswith("trk_"):
            return [row for row in self.inputs if row["port"].startswith(group)]
        return [row for row in self.inputs if row["group"] == group]

    def buffers(self, rows, placed):
        names = [name for row in rows if row["buffer_names"] != "-" for name in row["buffer_names"].split(",")]
        return sum((name in self.placement) == placed for name in names)


def f(value, digits=1):
    return f"{value:.{digits}f}"


def offset(row, release):
    return (float(row["register_early_ff"]) + float(row["register_late_ff"])) / 2 - release.mean_ff


def input_summary(releases):
    lines = ["Hold on the inputs at FF and SS, as routed and with every hold buffer of the input's path taken out",
             f"(slack in ps; the repair margin is {MARGIN:.0f} ps)", ""]
    rows = []
    for release in releases:
        for group in ("track", "trk_n", "trk_s", "trk_e", "trk_w", "stream", "scan"):
            inputs = release.group(group)
            bare_ff = [float(row["slack_bare_ff"]) for row in inputs]
            bare_ss = [float(row["slack_bare_ss"]) for row in inputs]
            rows.append([release.name, group, len(inputs), sum(int(row["hold_buffers"]) > 0 for row in inputs),
                         sum(int(row["hold_buffers"]) for row in inputs), release.buffers(inputs, True),
                         release.buffers(inputs, False),
                         f(min(float(row["slack_routed_ff"]) for row in inputs)),
                         f(min(float(row["slack_routed_ss"]) for row in inputs)),
                         f(min(bare_ff)), f(percentile(bare_ff, 0.05)), f(percentile(bare_ff, 0.5)),
                         f(percentile(bare_ff, 0.95)), sum(value < 0 for value in bare_ff),
                         sum(value < MARGIN for value in bare_ff), f(min(bare_ss)), f(percentile(bare_ss, 0.5)),
                         sum(value < MARGIN for value in bare_ss)])
    lines += table(["release", "group", "inputs", "buffered", "buffers", "placement", "routed", "routed FF min", "routed SS min",
                    "bare FF min", "p5", "p50", "p95", "<0", f"<{MARGIN:.0f}", "bare SS min", "p50", f"<{MARGIN:.0f}"],
                   rows)
    lines.append("")
    for release in releases:
        for group in ("track", "stream"):
            inputs = release.group(group)
            worst = min(inputs, key=lambda row: float(row["slack_bare_ff"]))
            buffered = [row for row in inputs if int(row["hold_buffers"])]
            delay = sum(float(row["slack_routed_ff"]) - float(row["slack_bare_ff"]) for row in buffered)
            count = sum(int(row["hold_buffers"]) for row in buffered)
            per_buffer = delay / count if count else 0.0
            needed = sum(math.ceil((MARGIN - float(row["slack_bare_ff"])) / per_buffer) for row in inputs
                         if float(row["slack_bare_ff"]) < MARGIN) if per_buffer else 0
            short = MARGIN - float(worst["slack_bare_ff"])
            against = f"{f(short, 2)} ps short of" if short > 0 else f"{f(-short, 2)} ps above"
            lines.append(f"{release.name} {group}: worst without buffers {worst['port']} at {f(float(worst['slack_bare_ff']), 2)} ps "
                         f"FF, {against} the margin; the buffers add "
                         f"{f(per_buffer, 2)} ps each at FF on average, so about {needed} would bring every input to "
                         f"the margin, against {count} placed")
    return lines


def budgets(releases):
    lines = ["Hold budget of the track inputs at FF (ps): the launch is the early arrival at the register nearest the "
             "mean, which the input delays count from, and the capture the late arrival at the incoming register; "
             f"bare slack = data path - library hold - (capture - launch) - {UNCERTAINTY:.0f} ps uncertainty", ""]
    rows = []
    for release in releases:
        for edge in ("trk_n", "trk_s", "trk_e", "trk_w"):
            inputs = release.group(edge)
            capture = [float(row["register_late_ff"]) for row in inputs]
            data = [float(row["slack_bare_ff"]) + float(row["register_late_ff"]) - release.launch_ff + UNCERTAINTY
                    for row in inputs]
            rows.append([release.name, edge, f(release.mean_ff), f(release.launch_ff),
                         f(release.reference_late_ff - release.launch_ff), f(statistics.mean(capture)),
                         f(statistics.mean(capture) - release.launch_ff), f(statistics.mean(data)),
                         f(statistics.mean(float(row["slack_bare_ff"]) for row in inputs))])
    lines += table(["release", "edge", "mean", "launch", "reference late - early", "capture mean",
                    "capture - launch", "data - hold", "bare mean"], rows)
    lines.append("")
    lines.append(f"reference register: " + ", ".join(f"{release.name} {release.reference}" for release in releases))
    return lines


def worst_inputs(release, count=12):
    inputs = sorted(release.group("track"), key=lambda row: float(row["slack_bare_ff"]))[:count]
    rows = [[row["port"], row["register"].replace("$_DFF_P_", ""), row["hold_buffers"], f(float(row["slack_routed_ff"])),
             f(float(row["slack_bare_ff"])), f(float(row["slack_bare_ss"])),
             f(offset(row, release))] for row in inputs]
    return [f"Worst track inputs without buffers, release {release.name}", ""] + table(
        ["port", "incoming register", "buffers", "routed FF", "bare FF", "bare SS", "FF arrival - mean"], rows)


def segment_inputs(release):
    by_segment = collections.defaultdict(list)
    by_track = collections.defaultdict(list)
    for row in release.group("track"):
        band, segment, track, _ = segment_of(row["register"])
        by_segment[(band, segment)].append(row)
        by_track[(band, segment, track)].append(row)
    rows = []
    for key in SEGMENTS:
        inputs = by_segment[key]
        bare = [float(row["slack_bare_ff"]) for row in inputs]
        offsets = [offset(row, release) for row in inputs]
        worst = min(inputs, key=lambda row: float(row["slack_bare_ff"]))
        rows.append([segment_name(*key), len(inputs), sum(int(row["hold_buffers"]) for row in inputs), f(min(bare)),
                     f(statistics.median(bare)), sum(value < MARGIN for value in bare), f(statistics.mean(offsets)),
                     f(max(offsets)), segment_of(worst["register"])[2]])
    lines = [f"Track inputs by band segment, release {release.name} (bare FF slack; arrival at the incoming "
             "register, midway between early and late, less the mean at FF)", ""]
    lines += table(["segment", "inputs", "buffers", "bare min", "bare p50", f"<{MARGIN:.0f}", "arrival - mean",
                    "max", "worst track"], rows)

    tracks = sorted(by_track.items(), key=lambda item: min(float(row["slack_bare_ff"]) for row in item[1]))[:10]
    rows = [[f"{segment_name(band, segment)} track {track}", f(min(float(row["slack_bare_ff"]) for row in inputs)),
             f(statistics.mean(offset(row, release) for row in inputs)),
             sum(int(row["hold_buffers"]) for row in inputs)] for (band, segment, track), inputs in tracks]
    lines += ["", "Worst tracks (eight inputs each)", ""]
    lines += table(["track", "bare FF min", "arrival - mean", "buffers"], rows)

    rows = []
    for edge in ("trk_n", "trk_s", "trk_e", "trk_w"):
        inputs = release.group(edge)
        bare = [float(row["slack_bare_ff"]) for row in inputs]
        offsets = [offset(row, release) for row in inputs]
        slope, intercept = statistics.linear_regression(offsets, bare)
        rows.append([edge, f"{statistics.correlation(offsets, bare):.2f}", f"{slope:.2f}", f(intercept),
                     f(min(offsets)), f(max(offsets))])
    lines += ["", "Bare FF slack against the incoming register's arrival less the mean, by edge (a straight line "
                  "fitted to the edge's inputs)", ""]
    lines += table(["edge", "r", "ps per ps", "slack at the mean", "arrival - mean min", "max"], rows)
    return lines


def segment_clocks(release):
    arrivals = collections.defaultdict(lambda: collections.defaultdict(list))
    for row in release.registers:
        found = segment_of(row["sink"])
        if found:
            band, segment, _, kind = found
            for column in ("early_ff", "late_ff", "early_ss", "late_ss"):
                arrivals[(band, segment, kind)][column].append(float(row[column]))
    lines = [f"Clock arrival of the band registers by segment, release {release.name} (ps, min to max over the "
             "segment's eight tracks)", ""]
    for corner, label, mean in (("ff", "FF", release.mean_ff), ("ss", "SS", release.mean_ss)):
        rows = []
        for band, segment in SEGMENTS:
            row = [segment_name(band, segment)]
            for kind in ("incoming", "outgoing"):
                times = arrivals[(band, segment, kind)]
                if not times:
                    raise SystemExit(f"hold_cause: no {kind} registers of {segment_name(band, segment)}")
                early, late = times[f"early_{corner}"], times[f"late_{corner}"]
                row += [f"{f(min(early))}-{f(max(early))}", f"{f(min(late))}-{f(max(late))}",
                        f((statistics.mean(early) + statistics.mean(late)) / 2 - mean)]
            rows.append(row)
        lines += [f"{label}: mean of all {len(release.registers)} fab_clk registers {f(mean, 2)} ps "
                  f"(midway between early and late)", ""]
        lines += table(["segment", "in early", "in late", "mid-mean", "out early", "out late", "mid-mean"], rows)
        lines.append("")
    return lines


def stage_shares(release):
    shares = collections.defaultdict(float)
    for row in release.registers:
        before = 0.0
        for cell in release.trail(row["parent"]):
            entry = release.cells[cell]
            key = "gate" if entry["kind"] == "gate" else int(entry["level"])
            shares[key] += float(entry["late_ss"]) - before
            before = float(entry["late_ss"])
        shares["pin"] += float(row["late_ss"]) - before
    return {key: value / len(release.registers) for key, value in shares.items()}


def chains(release):
    found = {}
    for row in release.sinks:
        if row["kind"] != "tile":
            continue
        gate = release.cells[row["parent"]]
        buffers = []
        cell = gate["parent"]
        while release.cells[cell]["kind"] == "chain":
            buffers.append(release.cells[cell])
            cell = release.cells[cell]["parent"]
        source = float(release.cells[cell]["late_ss"])
        delay = float(buffers[0]["late_ss"]) - source if buffers else 0.0
        tile = row["sink"].split("/")[0]
        found[tile] = (buffers, delay, float(row["late_ss"]), float(release.tiles[tile]["first_ss"]))
    return found


def tree_summary(old, new):
    lines = [f"fab_clk tree, release {old.name} against {new.name}, at SS unless named", ""]
    rows = []
    for label, pick in (("top registers", lambda release: len(release.registers)),
                        ("insertion late min", lambda release: f(min(float(r["late_ss"]) for r in release.registers))),
                        ("insertion late mean", lambda release: f(statistics.mean(float(r["late_ss"]) for r in release.registers))),
                        ("insertion late max", lambda release: f(max(float(r["late_ss"]) for r in release.registers))),
                        ("insertion early min", lambda release: f(min(float(r["early_ss"]) for r in release.registers))),
                        ("mean (port budgets)", lambda release: f(release.mean_ss)),
                        ("mean at FF", lambda release: f(release.mean_ff)),
                        ("tile pins late, mean", lambda release: f(statistics.mean(float(r["pin_late_ss"]) for r in release.tiles.values()))),
                        ("tile first registers, mean", lambda release: f(statistics.mean(float(r["first_ss"]) for r in release.tiles.values()))),
                        ("register depth, mean", lambda release: f(statistics.mean(int(r["depth"]) for r in release.registers), 2)),
                        ("register depth, range", lambda release: "{}-{}".format(min(int(r["depth"]) for r in release.registers), max(int(r["depth"]) for r in release.registers))),
                        ("tree buffers", lambda release: sum(c["kind"] == "tree" for c in release.cells.values())),
                        ("leaf buffers", lambda release: len(leaves(release))),
                        ("leaf fanout, mean", lambda release: f(statistics.mean(int(c["fanout"]) for c in leaves(release)))),
                        ("clock gates", lambda release: sum(c["kind"] == "gate" for c in release.cells.values())),
                        ("ungated registers", lambda release: sum(release.cells[r["parent"]]["kind"] != "gate" for r in release.registers)),
                        ("wire of tree nets, um", lambda release: f(wire(release, "tree"), 0)),
                        ("wire of gated nets, um", lambda release: f(wire(release, "gate"), 0)),
                        ("wire of chain nets, um", lambda release: f(wire(release, "chain"), 0)),
                        ("wire from the port, um", lambda release: f(wire(release, "port"))),
                        ("chain buffers", lambda release: sum(c["kind"] == "chain" for c in release.cells.values()))):
        values = [pick(old), pick(new)]
        change = ""
        if all(re.fullmatch(r"-?[\d.]+", str(value)) for value in values):
            change = f"{float(values[1]) - float(values[0]):+.1f}"
        rows.append([label, values[0], values[1], change])
    lines += table(["", old.name, new.name, "change"], rows)

    old_shares, new_shares = stage_shares(old), stage_shares(new)
    keys = sorted({key for key in list(old_shares) + list(new_shares) if isinstance(key, int)}) + ["gate", "pin"]
    rows = []
    for key in keys:
        counts = []
        for release in (old, new):
            cells = [c for c in release.cells.values() if c["kind"] == "tree" and str(key) == c["level"]]
            masters = collections.Counter(c["master"].split("_")[0] for c in cells)
            counts.append(f"{len(cells)} " + " ".join(f"{name}:{n}" for name, n in sorted(masters.items())) if cells else "-")
        rows.append([key, counts[0], counts[1], f(old_shares.get(key, 0.0)), f(new_shares.get(key, 0.0)),
                     f"{new_shares.get(key, 0.0) - old_shares.get(key, 0.0):+.1f}"])
    rows.append(["sum", "", "", f(sum(old_shares.values())), f(sum(new_shares.values())),
                 f"{sum(new_shares.values()) - sum(old_shares.values()):+.1f}"])
    lines += ["", "Late arrival at the top registers by level: tree buffers at the level, and the stage delay that "
                  "the level adds, averaged over all top registers (a register with no buffer at a level counts 0)", ""]
    lines += table(["level", f"buffers {old.name}", f"buffers {new.name}", f"ps {old.name}", f"ps {new.name}",
                    "change"], rows)

    rows = []
    for release in (old, new):
        for cell in sorted((c for c in release.cells.values() if c["kind"] in ("port", "tree") and int(c["level"]) <= 4),
                           key=lambda c: (int(c["level"]), c["cell"])):
            rows.append([release.name, cell["level"], cell["cell"], cell["master"].split("_")[0], cell["x_um"],
                         cell["y_um"], cell["wire_um"], cell["fanout"], cell["late_ss"]])
    lines += ["", "Trunk, the levels that the tiles and the top registers share", ""]
    lines += table(["release", "level", "cell", "cell type", "x", "y", "wire um", "fanout", "late SS"], rows)

    old_chains, new_chains = chains(old), chains(new)
    rows = []
    for tile in sorted(old_chains):
        row = [tile]
        for found in (old_chains[tile], new_chains[tile]):
            buffers, delay, pin, first = found
            row += [" ".join(c["master"].split("_")[-1] for c in buffers) or "-", f(delay), f(pin), f(first)]
        rows.append(row)
    lines += ["", "Tile delay chains (flavours of the BUFx2 cells from the gate back), chain delay, tile pin and "
                  "first tile register, late at SS", ""]
    lines += table(["tile", f"chain {old.name}", "delay", "pin", "first", f"chain {new.name}", "delay", "pin", "first"],
                   rows)

    rows = []
    for release in (old, new):
        classes = collections.defaultdict(list)
        for row in release.registers:
            name = row["sink"]
            found = segment_of(name)
            if found:
                kind = f"band {found[3]}"
            elif name.startswith("spare_"):
                kind = "spare" + (" in bands" if re.match(r"spare_band", name) else " elsewhere")
            else:
                kind = "other"
            classes[kind].append(row)
        for kind, members in sorted(classes.items()):
            depths = collections.Counter(int(row["depth"]) for row in members)
            rows.append([release.name, kind, len(members), f(statistics.mean(int(row["depth"]) for row in members), 2),
                         " ".join(f"{depth}:{count}" for depth, count in sorted(depths.items())),
                         f(statistics.mean(float(row["late_ss"]) for row in members)),
                         "{}-{}".format(f(min(float(row["y_um"]) for row in members), 0),
                                        f(max(float(row["y_um"]) for row in members), 0))])
    lines += ["", "Top registers by kind", ""]
    lines += table(["release", "kind", "registers", "depth", "depth:count", "late SS mean", "y um"], rows)
    return lines


def leaves(release):
    driving = {row["parent"] for row in release.sinks}
    driving |= {c["parent"] for c in release.cells.values() if c["kind"] == "gate"}
    return [c for c in release.cells.values() if c["kind"] == "tree" and c["cell"] in driving]


def wire(release, kind):
    return sum(float(c["wire_um"]) for c in release.cells.values() if c["kind"] == kind)


def flat_paths(log):
    if not os.path.exists(log):
        raise SystemExit(f"hold_cause: {log} is missing")
    with open(log) as handle:
        text = handle.read()
    match = re.search(r"^inputs hold\n(.*?)^\w+ (?:setup|hold)$", text, re.S | re.M)
    if not match:
        raise SystemExit(f"hold_cause: no inputs hold section in {log}")
    paths = []
    for block in match.group(1).split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        group = re.search(r"Path Group: (\S+)", block)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M)
        launch = re.search(r"^\s*-?[\d.]+\s+(-?[\d.]+) \^ \S+/CLK .*\n.*input external delay", block, re.M)
        capture = re.search(r"^\s*-?[\d.]+\s+(-?[\d.]+) \^ \S+/CLK .*\n.*clock uncertainty", block, re.M)
        if not (end and group and slack and launch and capture):
            raise SystemExit(f"hold_cause: a path from {start} in {log} could not be read")
        buffers = re.findall(r"(hold\d+)/Y \((\S+?)_ASAP7", block)
        paths.append({"start": start, "end": end.group(1), "group": group.group(1), "slack": float(slack.group(1)),
                      "launch": float(launch.group(1)), "capture": float(capture.group(1)), "buffers": buffers})
    return paths


def flat_summary(work, old, new):
    lines = ["Flat timing at FF, inputs hold (the worst path of each path group, tiles included)", ""]
    rows = []
    for release in (old, new):
        report = os.path.join(work, f"flat_{release.name}.txt")
        if not os.path.exists(report):
            raise SystemExit(f"hold_cause: {report} is missing")
        with open(report) as handle:
            figure = re.search(r"^inputs_hold (-?[\d.]+)$", handle.read(), re.M)
        if not figure:
            raise SystemExit(f"hold_cause: no inputs_hold figure in {report}")
        for path in flat_paths(os.path.join(work, f"flat_{release.name}.log")):
            rows.append([release.name, figure.group(1), path["group"], path["start"], path["end"].replace("$_DFF_P_", ""),
                         " ".join(f"{name}({cell})" for name, cell in path["buffers"]) or "-", f(path["launch"]),
                         f(path["capture"]), f(path["slack"], 2)])
    lines += table(["release", "figure", "group", "from", "to", "hold buffers", "launch clock", "capture clock",
                    "slack"], rows)
    lines += ["", "Top level as routed at FF, worst input of each group", ""]
    rows = []
    for release in (old, new):
        for group in ("track", "stream", "scan"):
            row = min(release.group(group), key=lambda row: float(row["slack_routed_ff"]))
            rows.append([release.name, group, row["port"], row["register"].replace("$_DFF_P_", ""), row["hold_buffers"],
                         f(float(row["slack_routed_ff"]), 2), f(float(row["slack_bare_ff"]), 2)])
    lines += table(["release", "group", "port", "register", "buffers", "routed FF", "bare FF"], rows)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/recovery_cause")
    parser.add_argument("--old", default="2.0", help="folder of the earlier release's tables under --work")
    parser.add_argument("--new", default="2.1", help="folder of the release studied under --work")
    parser.add_argument("--old-placement", default="build/cluster_1200/3_2_repair.def",
                        help="the earlier release's layout after the placement's hold repair")
    parser.add_argument("--new-placement", default="build/cluster_spares/3_2_repair.def",
                        help="the studied release's layout after the placement's hold repair")
    parser.add_argument("--out", help="file for the summary; printed as well")
    args = parser.parse_args()
    old = Release(os.path.join(args.work, args.old), args.old, args.old_placement)
    new = Release(os.path.join(args.work, args.new), args.new, args.new_placement)

    lines = [f"written by scripts/hold_cause.py from {args.work}", ""]
    for part in (input_summary([new, old]), budgets([old, new]), worst_inputs(new), segment_inputs(new), segment_clocks(new),
                 tree_summary(old, new), flat_summary(args.work, old, new)):
        lines += part + ["", ""]
    text = "\n".join(lines).rstrip() + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
