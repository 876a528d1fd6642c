#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "dft"))

from netlist import Design, NetlistError, plain  # noqa: E402
from scan_chains import FLOP  # noqa: E402
import sim_cells  # noqa: E402
import stil  # noqa: E402

PIN = re.compile(r"^(.+)/(\w+)$")


class PathError(Exception):
    pass


def need(*paths):
    for path in paths:
        if not path or not Path(path).is_file():
            raise PathError(f"input {path} is missing")


# worst paths of the capture mode, or the sign-off's func paths standing in for them
def read_capture_paths(path):
    """Rows of a paths table with a header naming start, end, slack, arrival and pins columns."""
    lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines:
        raise PathError(f"{path} is empty")
    header = [name.strip().lower() for name in lines[0].split("\t")]

    def column(*words):
        for number, name in enumerate(header):
            if any(word in name for word in words):
                return number
        raise PathError(f"{path}: no column named {' or '.join(words)} in {', '.join(header)}")

    columns = {"start": column("start"), "end": column("end"), "slack": column("slack"),
               "arrival": column("arrival"), "pins": column("pins", "through", "path")}
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) < len(header):
            raise PathError(f"{path}:{number}: {len(fields)} fields for {len(header)} columns")
        pins = [p for p in re.split(r"[\s,;]+", fields[columns["pins"]]) if p]
        rows.append({"start": instance_of(fields[columns["start"]]), "end": instance_of(fields[columns["end"]]),
                     "slack": float(fields[columns["slack"]]), "arrival": float(fields[columns["arrival"]]),
                     "pins": pins, "source": "capture"})
    return rows


def instance_of(name):
    match = PIN.match(name)
    return match.group(1) if match and match.group(2) in ("QN", "D", "CLK", "SI", "SE") else name


def read_signoff_paths(path):
    """Setup slack rows of the sign-off's timing table (worst path to each endpoint), from a
    flip-flop's QN to a flip-flop's D; the pins are traced in the netlist along the deepest route."""
    rows = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 7 or fields[:3] != ["slack", "max", "setup"]:
            continue
        end, start = PIN.match(fields[5]), PIN.match(fields[6])
        if not end or not start or end.group(2) != "D" or start.group(2) != "QN":
            continue
        rows.append({"start": start.group(1), "end": end.group(1), "slack": float(fields[4]), "arrival": None,
                     "pins": None, "source": "signoff func"})
    rows.sort(key=lambda row: row["slack"])
    return rows


def trace(design, level, start, end):
    """Pins of the deepest combinational route from start's QN to end's D, by cell count."""
    module = design.modules[level]
    instances = {plain(n): i for n, i in module.instances.items()}
    if start not in instances or end not in instances:
        return None
    drivers = design.drivers(module)
    source = instances[start].pins.get("QN", [None])[0]
    depth = {}

    def deepest(bit, seen):
        if bit == source:
            return 0, []
        if bit in depth:
            return depth[bit]
        driver = drivers.get(bit)
        best = (None, [])
        if driver and driver[0] not in ("port", "assign") and not FLOP.match(driver[0].cell) \
                and driver[0].cell not in design.modules and bit not in seen:
            instance = driver[0]
            for pin, bits in instance.pins.items():
                if pin == driver[1] or len(bits) != 1 or bits[0].startswith("1'b"):
                    continue
                found, route = deepest(bits[0], seen | {bit})
                if found is not None and (best[0] is None or found + 1 > best[0]):
                    best = (found + 1, route + [f"{plain(instance.name)}/{pin}", f"{plain(instance.name)}/{driver[1]}"])
        depth[bit] = best
        return best

    sys.setrecursionlimit(20000)
    found, route = deepest(instances[end].pins.get("D", [None])[0], frozenset())
    if found is None:
        return None
    return [f"{start}/QN"] + route + [f"{end}/D"]


# faults of the path's pins and the patterns that carry a transition along it
def fault_index(table):
    """(instance, pin) -> [(value, representative id)]"""
    index = {}
    for line in Path(table).read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 8:
            raise PathError(f"{table}: line not understood: {line[:80]}")
        index.setdefault((fields[1], fields[3]), []).append((fields[4], fields[7]))
    return index


def engine(command, what):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise PathError(f"{what} failed: {result.stdout.strip()[-300:]}")


def read_status(path, observed):
    detected = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "status":
            continue
        if len(fields) != 4:
            raise PathError(f"{path}:{number}: status line not understood")
        if fields[1] == "D":
            detected[fields[0]] = (int(fields[2]), observed[int(fields[3])])
    return detected


def write_patterns(path, model, rows, indices):
    lines = [f"patterns {model.name} {len(indices)} {len(model.inputs)}"]
    lines += [f"p {k} {rows[index]}" for k, index in enumerate(indices)]
    Path(path).write_text("\n".join(lines) + "\n")


def candidates(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    need(args.model, args.model_faults, args.fault_table, args.patterns, args.tile)
    netlists = [args.tile] if args.level == "tile" else [args.cluster, args.tile]
    need(*netlists)
    design = Design(netlists, sim_cells.kit_modules(args.flow_home))
    model = stil.Model(args.model)
    rows = stil.read_bits(args.patterns, "patterns", model, len(model.inputs), "01")
    loaded = set(model.inputs)
    observed = set(model.outputs)

    # Worst paths with scan flip-flops of this set's clock at both ends. The capture mode's table
    # holds the worst paths of the level whatever their clock, so a set that has none there takes the
    # sign-off's func paths of its clock instead.
    def usable(paths):
        return [p for p in paths if p["start"] in loaded and p["end"] in observed][:args.paths]

    considered = []
    if args.capture_paths and Path(args.capture_paths).is_file():
        paths = read_capture_paths(args.capture_paths)
        considered = usable(paths)
        print(f"{len(paths)} paths in {args.capture_paths}, {len(considered)} with scan flip-flops of {model.name} "
              "at both ends", flush=True)
    if not considered:
        need(args.signoff_timing)
        paths = read_signoff_paths(args.signoff_timing)
        considered = usable(paths)
        print(f"{len(paths)} paths in {args.signoff_timing}, standing in for the capture mode's, "
              f"{len(considered)} of the worst with scan flip-flops of {model.name} at both ends taken", flush=True)
    for path in considered:
        if path["pins"] is None:
            path["pins"] = trace(design, args.level, path["start"], path["end"]) or []
    considered = [p for p in considered if p["pins"]]
    if not considered:
        raise PathError("no path with scan flip-flops of this set at both ends")

    # transition faults of every pin on each path, as the model's representatives
    index = fault_index(args.fault_table)
    records = {}
    for line in Path(args.model_faults).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "f":
            records[fields[1]] = line
    for path in considered:
        ids = set()
        for pin in path["pins"]:
            match = PIN.match(pin)
            if match:
                ids.update(rep for _, rep in index.get((match.group(1), match.group(2)), []) if rep in records)
        path["faults"] = sorted(ids, key=int)
    faults = sorted({f for p in considered for f in p["faults"]}, key=int)
    fault_file = work / "path.faults"
    fault_file.write_text("".join(records[f] + "\n" for f in faults))

    # the launch: the start flip-flop's QN after the first pulse differs from its load
    first = work / "first_pulse.responses"
    engine(shlex.split(args.engine) + ["sim", "--model", args.model, "--patterns", args.patterns,
                                       "--responses-out", str(first)], "single-pulse simulation")
    after = stil.read_bits(first, "responses", model, len(model.outputs), "01X")
    first.unlink()
    input_position = {name: k for k, name in enumerate(model.inputs)}
    output_position = {name: k for k, name in enumerate(model.outputs)}

    def launches(path, pattern):
        start = path["start"]
        if start not in output_position:
            return False
        before = rows[pattern][input_position[start]]
        return after[pattern][output_position[start]] in "01" and after[pattern][output_position[start]] != before

    # each round drops the patterns found so far, so that later detections show
    # the status names an observing output by its place among all the model's outputs
    observed_order = [line.split()[3] for line in Path(args.model).read_text().splitlines() if line.startswith("o ")]
    remaining = list(range(len(rows)))
    for path in considered:
        path["patterns"] = []
    for round_number in range(args.rounds):
        if not remaining or not faults:
            break
        subset = work / f"round{round_number}.patterns"
        write_patterns(subset, model, rows, remaining)
        status = work / f"round{round_number}.status"
        engine(shlex.split(args.engine) + ["fsim", "--model", args.model, "--faults", str(fault_file), "--patterns",
                                           str(subset), "--status-out", str(status), "--threads", str(args.threads),
                                           "--frames", "2"], "two-frame fault simulation")
        subset.unlink()
        detected = read_status(status, observed_order)
        found = set()
        for path in considered:
            for fault in path["faults"]:
                if fault not in detected:
                    continue
                pattern, flop = detected[fault]
                pattern = remaining[pattern]
                if flop == path["end"] and launches(path, pattern) and pattern not in path["patterns"]:
                    path["patterns"].append(pattern)
                    found.add(pattern)
        print(f"round {round_number}: {len(detected)} of {len(faults)} path faults detected, {len(found)} patterns "
              f"along a path to its end", flush=True)
        if not found:
            break
        remaining = [k for k in remaining if k not in found]

    # the table of paths and the patterns to simulate
    sensitized = [p for p in considered if p["patterns"]]
    lines = ["rank\tstart\tend\tslack\tarrival\tsource\tfaults\tpatterns\tpins"]
    for rank, path in enumerate(considered):
        arrival = "-" if path["arrival"] is None else f"{path['arrival']:.4f}"
        lines.append(f"{rank}\t{path['start']}\t{path['end']}\t{path['slack']:.4f}\t{arrival}\t{path['source']}\t"
                     f"{len(path['faults'])}\t{','.join(map(str, path['patterns'])) or '-'}\t{' '.join(path['pins'])}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    chosen = []
    for path in sensitized:
        for pattern in path["patterns"][:args.per_path]:
            if pattern not in chosen:
                chosen.append(pattern)
    topped = [k for k in range(len(rows)) if k not in chosen][:max(0, args.minimum - len(chosen))]
    Path(args.select).write_text(f"# {len(chosen)} patterns along {len(sensitized)} paths, {len(topped)} more "
                                 "from the start of the set\n" + "".join(f"{k}\n" for k in sorted(chosen + topped)))
    print(f"{len(sensitized)} of {len(considered)} paths sensitized in test mode; {len(chosen)} patterns along them, "
          f"{len(topped)} more to reach {args.minimum}", flush=True)
    if not sensitized:
        raise PathError("no pattern carries a transition along any of the paths")


def read_table(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line.strip()]


def choose(args):
    """The pattern with the latest data arrival at each path's end, and the path for the early capture.
    An arrival counts where the end's data differs at its capture edge from its value at the launch,
    so that a glitch which settles back is not taken for the path's transition."""
    need(args.candidates, args.arrivals)
    paths = read_table(args.candidates)
    # margins of the elements that the responses expect, and of every element for the early record
    times = {}
    margins = {}
    settled = {}
    for row in read_table(args.arrivals):
        if row["data_ps"] == "-" or row["margin_ps"] == "-":
            continue
        pattern = int(row["pattern"])
        settled.setdefault(pattern, []).append((float(row["margin_ps"]), row["flop"]))
        if row["expected"] == "1":
            margins.setdefault(pattern, []).append((float(row["margin_ps"]), row["flop"]))
        moved = row["data_at_launch"] in "01" and row["data_at_capture"] in "01" and \
            row["data_at_launch"] != row["data_at_capture"]
        if row["expected"] == "1" and moved:
            times[(pattern, row["flop"])] = row
    lines = ["rank\tstart\tend\tpattern\tdata_ps\tcapture_clock_ps\tmargin_ps\tnext_margin_ps\tnext_flop\tcandidates"]
    picks = []
    for path in paths:
        if path["patterns"] == "-":
            continue
        measured = [(float(times[(int(k), path["end"])]["data_ps"]), int(k)) for k in path["patterns"].split(",")
                    if (int(k), path["end"]) in times]
        if not measured:
            lines.append(f"{path['rank']}\t{path['start']}\t{path['end']}\t-\t-\t-\t-\t-\t-\t{path['patterns']}")
            continue
        data, pattern = max(measured)
        row = times[(pattern, path["end"])]
        margin = float(row["margin_ps"])
        others = sorted(m for m in margins.get(pattern, []) if m[1] != path["end"])
        following = others[0] if others else (None, "-")
        picks.append({"rank": int(path["rank"]), "start": path["start"], "end": path["end"], "pattern": pattern,
                      "data_ps": data, "margin_ps": margin,
                      "capture_clock_ps": float(row["capture_clock_ps"]),
                      "next_margin_ps": following[0], "next_flop": following[1], "pins": path["pins"]})
        lines.append(f"{path['rank']}\t{path['start']}\t{path['end']}\t{pattern}\t{data:.1f}\t{row['capture_clock_ps']}"
                     f"\t{row['margin_ps']}\t{'-' if following[0] is None else f'{following[0]:.1f}'}\t{following[1]}"
                     f"\t{path['patterns']}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{len(picks)} paths with a measured arrival at their end, table in {args.out}")
    if not picks:
        raise PathError("no path has a measured arrival at its end")

    # The early capture moves the edge to args.early ps before the end's data arrival. Every other
    # flip-flop of the pattern whose data settles within that shift plus a guard would fail with
    # it, so the path whose end leads the next flip-flop by most is taken.
    if args.early_out:
        usable = picks

        def lead(pick):
            return float("inf") if pick["next_margin_ps"] is None else pick["next_margin_ps"] - pick["margin_ps"]

        best = max(usable, key=lambda p: (lead(p), p["data_ps"]))
        shift = best["margin_ps"] + args.early
        spacing = args.period - shift / 1000.0
        record = dict(best, shift_ps=round(shift, 1), spacing_ns=round(spacing, 6), early_ps=args.early,
                      lead_ps=None if lead(best) == float("inf") else round(lead(best), 1),
                      capture_edge_ps=round(best["capture_clock_ps"] - shift, 1),
                      margins=sorted(settled.get(best["pattern"], []))[:5000])
        Path(args.early_out).write_text(json.dumps(record, indent=1) + "\n")
        Path(args.early_out).with_suffix(".select").write_text(f"{best['pattern']}\n")
        print(f"early capture: path {best['rank']} {best['start']} -> {best['end']}, pattern {best['pattern']}, "
              f"data at {best['data_ps']:.1f} ps, capture edge moved {shift:.1f} ps earlier to "
              f"{record['capture_edge_ps']} ps (spacing {spacing:.4f} ns); the end's data settles "
              f"{record['lead_ps']} ps after that of any other element of the pattern")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    find = commands.add_parser("candidates", help="worst scan paths and the patterns that launch along them")
    find.add_argument("--level", choices=["tile", "cluster"], required=True)
    find.add_argument("--tile", required=True)
    find.add_argument("--cluster")
    find.add_argument("--model", required=True)
    find.add_argument("--model-faults", required=True, help="the set's transition fault file")
    find.add_argument("--fault-table", required=True, help="faults.tsv: id, instance, cell, pin, value, ...")
    find.add_argument("--patterns", required=True)
    find.add_argument("--engine", required=True)
    find.add_argument("--capture-paths", help="worst paths of the capture mode, if written")
    find.add_argument("--signoff-timing", help="the sign-off's func timing table, standing in without them")
    find.add_argument("--paths", type=int, default=50, help="worst paths taken")
    find.add_argument("--rounds", type=int, default=4)
    find.add_argument("--per-path", type=int, default=6)
    find.add_argument("--minimum", type=int, default=20)
    find.add_argument("--threads", type=int, default=4)
    find.add_argument("--work", required=True)
    find.add_argument("--out", required=True)
    find.add_argument("--select", required=True)
    find.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    pick = commands.add_parser("choose", help="latest arrival at each path's end from a timed run")
    pick.add_argument("--candidates", required=True)
    pick.add_argument("--arrivals", required=True)
    pick.add_argument("--out", required=True)
    pick.add_argument("--early-out")
    pick.add_argument("--early", type=float, default=20.0, help="ps before the end's data arrival")
    pick.add_argument("--period", type=float, default=0.833)
    args = parser.parse_args()
    try:
        candidates(args) if args.command == "candidates" else choose(args)
    except (PathError, NetlistError, stil.StilError, sim_cells.ModelError, OSError, ValueError) as error:
        sys.exit(f"{args.command}: {error}")


if __name__ == "__main__":
    main()
