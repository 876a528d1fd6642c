#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

FLOP_LINE = re.compile(r"^logic (_s\d+_0);.*//\s+(\S+)\s*$")
TILE_PREFIX = re.compile(r"^(u_tile_\d+_\d+)\.(.+)$")
CELL_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


class CaptureError(Exception):
    pass


def need(path):
    if not Path(path).is_file():
        raise CaptureError(f"{path} is missing")
    return Path(path)


def scan_paths(model):
    """The loaded flip-flops of a test model, in the order of a pattern's bits."""
    paths = []
    for line in need(model).read_text().splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0] == "i" and fields[2] == "s" and fields[3] == "-":
            paths.append(fields[4])
    if not paths:
        raise CaptureError(f"{model} lists no scan flip-flop")
    return paths


def read_patterns(path, width):
    lines = need(path).read_text().splitlines()
    header = lines[0].split() if lines else []
    if len(header) != 4 or header[0] != "patterns" or int(header[3]) != width:
        raise CaptureError(f"{path}: header {lines[:1]} does not give {width} bits a pattern")
    loads = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if not fields or fields[0] == "#":
            continue
        if len(fields) != 3 or fields[0] != "p" or len(fields[2]) != width or set(fields[2]) - set("01"):
            raise CaptureError(f"{path} line {number}: not 'p K BITS' with {width} bits of 0 and 1")
        loads[int(fields[1])] = fields[2]
    if len(loads) != int(header[2]):
        raise CaptureError(f"{path}: {len(loads)} patterns, the header says {header[2]}")
    return loads


def read_toggles(path):
    counts = {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "t" and len(fields) == 5 and all(field.isdigit() for field in fields[1:]):
            counts[int(fields[1])] = tuple(int(field) for field in fields[2:])
        elif fields[0] != "toggles":
            raise CaptureError(f"{path} line {number}: not 't K LAUNCH_FLOPS CAPTURE_FLOPS LAUNCH_NODES'")
    if not counts:
        raise CaptureError(f"{path} holds no pattern")
    return counts


def flat_flops(path):
    """{instance: (state variable, whether its QN is the variable inverted)} of a netlist that the sign-off flattened."""
    flops = {}
    for line in need(path).read_text().splitlines():
        match = FLOP_LINE.match(line)
        if not match or "always @(posedge" not in line:
            continue
        state, name = match.groups()
        outputs = re.findall(rf"assign \S+ = (~?){state};", line)
        if len(outputs) != 1:
            raise CaptureError(f"{path}: {name} drives {len(outputs)} outputs straight from its state, one expected")
        flops[name] = (state, outputs[0] == "~")
    if not flops:
        raise CaptureError(f"{path} holds no flip-flop")
    return flops


def packed_dimensions(files):
    """{name: widths of its inner packed dimensions} of what the RTL declares with two packed dimensions or more."""
    names = {}
    for path in files:
        for match in re.finditer(r"\blogic\s*((?:\[[^\]]+\]\s*){2,})(\w+)", need(path).read_text()):
            ranges = re.findall(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", match.group(1))
            if len(ranges) != match.group(1).count("["):
                names[match.group(2)] = None
                continue
            names[match.group(2)] = [abs(int(high) - int(low)) + 1 for high, low in ranges[1:]]
    return names


def rtl_name(path, packed):
    """The RTL's name of one register bit from the synthesized instance name, or None. Synthesis numbers the
    bits of a packed array as one vector, so an index into one is split into the array's own indices."""
    plain = CELL_SUFFIX.sub("", path)
    if plain == path:
        return None
    match = re.match(r"^(.*?)(\w+)\[(\d+)\]$", plain)
    if not match or match.group(2) not in packed:
        return plain
    widths = packed[match.group(2)]
    if widths is None:
        return None
    flat, indices = int(match.group(3)), []
    for width in reversed(widths):
        indices.insert(0, flat % width)
        flat //= width
    return f"{match.group(1)}{match.group(2)}[{flat}]" + "".join(f"[{index}]" for index in indices)


def select(loads, toggles, count):
    if toggles is None:
        chosen = sorted(loads)[:count]
        return chosen, "the first patterns of the set, since it has no switching counts"
    missing = sorted(set(loads) - set(toggles))
    if missing:
        raise CaptureError(f"the switching counts lack patterns {missing[:5]}")
    chosen = sorted(loads, key=lambda k: (-(toggles[k][0] + toggles[k][1]), k))[:count]
    return chosen, "the patterns with the most launch and capture flip-flop toggles"


def bench(args):
    paths = scan_paths(args.model)
    loads = read_patterns(args.patterns, len(paths))
    toggles = read_toggles(args.toggles) if args.toggles else None
    chosen, rule = select(loads, toggles, args.count)

    # each loaded bit's target in the simulated netlist
    flops = flat_flops(args.flat)
    tile_flops = flat_flops(args.tile_flat) if args.tile_flat else {}
    packed = packed_dimensions(args.tile_rtl)
    targets, skipped = [], []
    for index, path in enumerate(paths):
        inside = TILE_PREFIX.match(path) if args.level == "cluster" else None
        if path in flops:
            state, inverted = flops[path]
            targets.append((index, f"dut.{state}", inverted))
        elif inside and inside.group(2) in tile_flops:
            name = rtl_name(inside.group(2), packed)
            if name is None:
                skipped.append(path)
                continue
            targets.append((index, f"dut.\\u_{inside.group(1)} .{name}", tile_flops[inside.group(2)][1]))
        else:
            raise CaptureError(f"{path} is in no flattened netlist given")

    # QN is what a pattern loads; the state variable holds Q where QN is its inverse. Each body stands
    # once, in a process of its own, since the sign-off's simulator copies a task's body into every
    # caller and the top's copies then take the C++ compiler most of an hour.
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    memory = out / "loads.mem"
    memory.write_text("".join(loads[k][::-1] + "\n" for k in chosen))
    lines = ["// generated by dft/capture_power.py",
             f"localparam int FLOPS = {len(paths)};",
             f"localparam int PATTERNS = {len(chosen)};",
             f'localparam string LOADS = "{memory}";',
             "bit [FLOPS-1:0] deposit_bits, sample_bits;",
             "event deposit_start, deposit_done, sample_start, sample_done;",
             "always @(deposit_start) begin"]
    lines += [f"  {target} = {'~' if inverted else ''}deposit_bits[{index}];" for index, target, inverted in targets]
    lines += ["  -> deposit_done;", "end", "always @(sample_start) begin"]
    lines += [f"  sample_bits[{index}] = {'~' if inverted else ''}{target};" for index, target, inverted in targets]
    lines += ["  -> sample_done;", "end", ""]
    (out / "capture_power_deposit.svh").write_text("\n".join(lines))

    summary = {"level": args.level, "patterns": str(args.patterns), "rule": rule, "chosen": chosen,
               "toggles": {str(k): toggles[k] for k in chosen} if toggles else None,
               "flops": len(paths), "deposited": len(targets), "not_deposited": skipped, "flat": str(args.flat),
               "mapping": {path: flops[path][0] for path in paths if path in flops}}
    (out / "selection.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"{len(chosen)} patterns of {len(loads)} ({rule}): {' '.join(map(str, chosen))}")
    print(f"{len(targets)} of {len(paths)} loaded flip-flops set by deposit, {len(skipped)} left to their own function")


def verify(args):
    """The run flattened the netlist with the same state names that the deposit task writes."""
    selection = json.loads(need(args.selection).read_text())
    flops = flat_flops(args.flat)
    wrong = [path for path, state in selection["mapping"].items() if flops.get(path, (None,))[0] != state]
    if wrong:
        raise CaptureError(f"{len(wrong)} flip-flops have other state names in {args.flat} than the deposit task uses, "
                           f"first {wrong[0]}; rebuild the bench from this file")
    print(f"PASS {len(selection['mapping'])} deposited flip-flops keep their state names in {args.flat}")


def figures(args):
    verify(args)
    report = json.loads(need(args.report).read_text())
    result = {"name": report["name"], "verdict": report["verdict"]}
    for check in ("power", "ir"):
        entry = report["checks"].get(check)
        if not entry or entry["status"] not in ("pass", "fail") or check == "power" and entry["status"] != "pass":
            raise CaptureError(f"{args.report}: the {check} check " + (f"ended {entry['status']}: {entry['items'][:2]}" if entry else "did not run"))
        result[check] = {"status": entry["status"], "figures": {key: value["value"] for key, value in entry["figures"].items()},
                         "items": {item["name"]: item["text"] for item in entry["items"]}, "notes": entry.get("notes", [])}
    result["ir_drop_pct"], result["ir_limit_pct"] = drops(report)

    # the bench's own count of flip-flop toggles beside the generator's
    log = need(args.run_log).read_text()
    result["bench"] = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", log, re.M)}
    for name in ("capture_from_ns", "capture_to_ns", "setup_flop_toggles", "launch_flop_toggles", "capture_flop_toggles"):
        if name not in result["bench"]:
            raise CaptureError(f"{args.run_log} gives no FIGURE {name}")
    selection = json.loads(need(args.selection).read_text())
    result["selection"] = {key: selection[key] for key in ("patterns", "rule", "chosen", "flops", "deposited")}
    result["selection"]["not_deposited"] = len(selection["not_deposited"])
    patterns = re.findall(r"^pattern (\d+) launch (\d+) capture (\d+)$", log, re.M)
    result["patterns"] = []
    for number, launch, capture in patterns:
        chosen = selection["chosen"][int(number)]
        row = {"pattern": chosen, "launch_flops": int(launch), "capture_flops": int(capture)}
        if selection["toggles"]:
            row["generator_launch_flops"], row["generator_capture_flops"] = selection["toggles"][str(chosen)][:2]
        result["patterns"].append(row)
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")

    power = result["power"]["figures"]
    print(f"{report['name']}: {power['power_mw']:.3f} mW (internal {power['internal_power_mw']:.3f}, switching "
          f"{power['switching_power_mw']:.3f}, leakage {power['leakage_power_mw']:.4f}, macros {power['macro_power_mw']:.3f})")
    for net, pct in sorted(result["ir_drop_pct"].items()):
        print(f"  {net}: {pct:.3f} % (at most {result['ir_limit_pct'][net]:g})")


def drops(report):
    """{supply net: static drop in %} and {supply net: the limit} of a run's ir check."""
    found, limits = {}, {}
    for item in report["checks"]["ir"]["items"]:
        net = re.fullmatch(r"drop/(\S+)", item["name"])
        value = re.match(r"([\d.]+) % \(at most ([\d.]+)\)", item["text"])
        if net and value:
            found[net.group(1)], limits[net.group(1)] = float(value.group(1)), float(value.group(2))
    if not found:
        raise CaptureError(f"{report['name']}: the ir check gives no drop per supply net")
    return found, limits


def macro(args):
    power = json.loads(need(args.figures).read_text())["power"]["figures"]["power_mw"]
    Path(args.out).write_text(f"# generated by dft/capture_power.py from {args.figures}\n"
                              f"[power]\nmacro_mw.{args.macro} = {power:.6g}\n")
    print(f"each {args.macro} counts with {power:.4g} mW")


def judge(args):
    work = Path(args.work)
    peaks = {level: json.loads(need(path).read_text()) for level, path in zip(("tile", "cluster"), args.peak)}
    lines = ["| run | level | figure | peak run | capture | share | within |", "|---|---|---|---|---|---|---|"]
    added_rows, failed = [], []
    for run in args.runs:
        found = {}
        for level in ("tile", "cluster"):
            figures = found[level] = json.loads(need(work / level / f"{run}.json").read_text())
            status = need(work / level / f"{run}.status").read_text().strip()
            power, peak = figures["power"]["figures"], peaks[level]["checks"]["power"]["figures"]
            lines.append(f"| {run} | {level} | power (mW) | {peak['power_mw']['value']:.3f} | {power['power_mw']:.3f} | | "
                         f"internal {power['internal_power_mw']:.3f}, switching {power['switching_power_mw']:.3f}, "
                         f"leakage {power['leakage_power_mw']:.4f}, macros {power['macro_power_mw']:.3f} |")
            peak_drops, _ = drops(peaks[level])
            for net, value in sorted(figures["ir_drop_pct"].items()):
                limit = figures["ir_limit_pct"][net]
                lines.append(f"| {run} | {level} | {net} (%) | {peak_drops.get(net, float('nan')):.3f} | {value:.3f} | "
                             f"{limit:g} | " + ("yes" if value <= limit else f"no, {value - limit:.3f} over") + " |")
                if value > limit and run in args.judged:
                    failed.append(f"{run}: {level} {net} {value:.3f} % over its {limit:g} %")
            if status != "0" and all(value <= figures["ir_limit_pct"][net] for net, value in figures["ir_drop_pct"].items()):
                failed.append(f"{run}: the {level} run exited with {status}")

        # both levels added at 1.25 times, the tile's VDD being VDD_FAB at the top
        tile, top = found["tile"]["ir_drop_pct"], found["cluster"]["ir_drop_pct"]
        for net in sorted(top):
            added = 1.25 * (top[net] + tile.get("VDD" if net == "VDD_FAB" else net, 0.0))
            added_rows.append(f"| {run} | {net} | {added:.3f} | " + ("yes" if added <= 3.0 else "no") + " |")
    lines += ["", "| run | supply net | both levels at 1.25 times (%) | within 3% |", "|---|---|---|---|", *added_rows, ""]
    others = [run for run in args.runs if run not in args.judged]
    if others:
        lines.append(f"Judged: {', '.join(args.judged)}; {', '.join(others)} reported beside them.")
    lines.append("FAIL " + "; ".join(failed) if failed else "PASS every judged drop is within its level's share")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    one = commands.add_parser("bench", help="pick the patterns and write the deposit task and load memory")
    one.add_argument("--level", choices=["tile", "cluster"], required=True)
    one.add_argument("--model", required=True)
    one.add_argument("--patterns", required=True)
    one.add_argument("--toggles")
    one.add_argument("--count", type=int, default=20)
    one.add_argument("--flat", required=True, help="the level's netlist as the sign-off flattens it")
    one.add_argument("--tile-flat", help="the tile's flattened netlist, for the polarity of its registers")
    one.add_argument("--tile-rtl", nargs="*", default=[])
    one.add_argument("--out", required=True)
    one.set_defaults(run=bench)

    two = commands.add_parser("verify", help="compare the state names of a run's flattened netlist")
    two.add_argument("--selection", required=True)
    two.add_argument("--flat", required=True)
    two.set_defaults(run=verify)

    three = commands.add_parser("figures", help="power and IR drop of a run")
    three.add_argument("--report", required=True)
    three.add_argument("--run-log", required=True)
    three.add_argument("--selection", required=True)
    three.add_argument("--flat", required=True)
    three.add_argument("--out", required=True)
    three.set_defaults(run=figures)

    four = commands.add_parser("macro", help="a hardened block's capture power for the level above")
    four.add_argument("--figures", required=True)
    four.add_argument("--macro", default="tile")
    four.add_argument("--out", required=True)
    four.set_defaults(run=macro)

    five = commands.add_parser("judge", help="the drops of both levels against their shares")
    five.add_argument("--work", required=True)
    five.add_argument("--runs", nargs="+", required=True)
    five.add_argument("--judged", nargs="+", required=True, help="the runs whose drops must be within the shares")
    five.add_argument("--peak", nargs=2, required=True)
    five.add_argument("--out", required=True)
    five.set_defaults(run=judge)

    args = parser.parse_args()
    try:
        args.run(args)
    except (CaptureError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
