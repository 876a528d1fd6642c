#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from coverage import CLOCKS, CoverageError, Runner, read_faults, read_status  # noqa: E402

# final classes of the at-speed set, grouped as the specification's section Manufacturing test gives them
DETECTED = ["capture", "chain", "stuck_at"]
UNDETECTABLE = ["unused", "tied", "redundant", "blocked"]
EXTERNAL = ["external"]
UNTESTABLE = ["aborted", "nonscan", "no_loc"]
MISSED = ["override", "not_detected"]
CLASSES = DETECTED + UNDETECTABLE + EXTERNAL + UNTESTABLE + MISSED
LABELS = {
    "capture": "detected by an at-speed capture pattern",
    "chain": "detected by the chain test",
    "stuck_at": "detected by the stuck-at set (scan enable)",
    "unused": "undetectable, unused",
    "tied": "undetectable, tied",
    "redundant": "undetectable, redundant",
    "blocked": "undetectable, blocked by a test-mode constant",
    "external": "external",
    "aborted": "ATPG untestable, aborted",
    "nonscan": "ATPG untestable, behind a non-scan register",
    "no_loc": "ATPG untestable, no launch-on-capture test",
    "override": "not detected, behind the clamp and band reset overrides",
    "not_detected": "not detected",
}
# the tiles' context stores and keep stores (Specification, Manufacturing test)
STORES = {"context store": re.compile(r"\.g_context\[\d+\]\.word\["),
          "keep store": re.compile(r"\.g_context\[\d+\]\.keep_bit")}


def stuck_classes(table, classes):
    """Each stuck-at fault's class, through its representative."""
    by_rep = {}
    with open(classes) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            by_rep[int(fields[0])] = fields[2]
    return {ident: by_rep.get(record[6]) for ident, record in read_faults(table).items()}


def run(args):
    runner = Runner(args)
    folder = Path(args.faults)
    models = Path(args.models)
    records = read_faults(folder / "faults.tsv")
    stuck = stuck_classes(models / "faults.tsv", args.stuck_classes)
    shown = set()
    with open(args.enable_rise) as handle:
        for line in handle:
            if not line.startswith("#"):
                shown.add(int(line.split()[0]))
    representatives = {i for i, r in records.items() if r[6] == i}
    klass = {}
    detail = {}
    seed = args.seed
    frames = ["--frames", "2"]

    # the at-speed sets, fab_clk first, each on what the earlier left
    remaining = {i for i in representatives if records[i][5] in ("target", "chain_target")}
    sets = {}
    for clock in CLOCKS[args.level]:
        fault_file, idents = runner.subset(folder / f"{clock}.faults", remaining, f"{clock}.targets")
        if not idents:
            raise CoverageError(f"no fault to target in the {clock} set")
        if args.shuffle:
            shuffle_lines(fault_file, args.seed)
        patterns = runner.work / f"{clock}.patterns"
        status = runner.work / f"{clock}.status"
        given = ["--patterns-in", args.given[1]] if args.given and args.given[0] == clock else []
        runner.engine(f"atpg_{clock}", ["atpg", *frames, "--model", str(models / f"{clock}.model"),
                                        "--faults", str(fault_file), "--patterns-out", str(patterns),
                                        "--status-out", str(status), "--seed", str(seed),
                                        "--backtracks", str(args.backtracks),
                                        "--merge-attempts", str(args.merge_attempts), "--fill", args.fill,
                                        "--random-blocks", str(args.random_blocks), *given])
        # a second pass with more search effort, from the first pass's patterns, where it aborted faults
        if args.topup_backtracks and any(s[0] == "A" for s in read_status(status, idents).values()):
            first = runner.work / f"{clock}.first.patterns"
            patterns.replace(first)
            status.replace(runner.work / f"{clock}.first.status")
            runner.engine(f"atpg_{clock}_topup", ["atpg", *frames, "--model", str(models / f"{clock}.model"),
                                                  "--faults", str(fault_file), "--patterns-out", str(patterns),
                                                  "--status-out", str(status), "--seed", str(seed),
                                                  "--backtracks", str(args.topup_backtracks), "--random-blocks", "0",
                                                  "--merge-attempts", str(args.merge_attempts), "--fill", args.fill,
                                                  "--patterns-in", str(first)])
        runner.engine(f"sim_{clock}", ["sim", *frames, "--model", str(models / f"{clock}.model"),
                                       "--patterns", str(patterns), "--responses-out",
                                       str(runner.work / f"{clock}.responses"),
                                       "--toggles-out", str(runner.work / f"{clock}.toggles")])
        states = read_status(status, idents)
        count = int(patterns.read_text().split("\n", 1)[0].split()[2])
        sets[clock] = {"patterns": count, "targeted": len(idents),
                       "detected": sum(1 for s in states.values() if s[0] == "D")}
        for ident, (state, pattern, output) in states.items():
            if state == "D":
                klass[ident] = "capture"
                detail[ident] = f"{clock} {pattern} {output}"
                remaining.discard(ident)
            elif state == "A":
                detail[ident] = f"aborted in {clock}"
        seed += 1

    # what the sets leave, by the rule for scan path, scan enable and clock faults
    left = set()
    for ident in representatives:
        if ident in klass:
            continue
        structural = records[ident][5]
        if structural in ("tied", "unused"):
            klass[ident] = structural
        elif structural in ("chain", "chain_target"):
            klass[ident] = "chain"
        elif structural == "enable_fall":
            klass[ident] = "stuck_at" if stuck.get(ident) == "capture" else "no_loc"
        elif structural == "enable_rise":
            klass[ident] = "stuck_at" if ident in shown else "no_loc"
        elif detail.get(ident, "").startswith("aborted"):
            klass[ident] = "aborted"
        else:
            left.add(ident)

    # The rest by freeing inputs and observing more in both frames, one step at a time, in each
    # clock's model. Then in one frame, on the stuck-at fault at the value before the launch, which
    # the capture frame must detect: with no test even with a test pin freed, no two patterns detect
    # the transition; with a test only so freed, it is blocked. Where it has a test in test mode, only
    # the launch is missing, unless both frames with a test pin freed give a test (blocked).
    placed = set()

    def step(name, free, observe, extra, faults_left, backtracks):
        found, aborted = set(), set()
        for clock in CLOCKS[args.level]:
            fault_file, idents = runner.subset(folder / f"{clock}_all.faults", faults_left - found,
                                               f"prove_{name}_{clock}.targets")
            placed.update(idents)
            if not idents:
                continue
            status = runner.work / f"prove_{name}_{clock}.status"
            runner.engine(f"prove_{name}_{clock}", ["prove", *extra, "--model", str(models / f"{clock}.model"),
                                                    "--faults", str(fault_file), "--status-out", str(status),
                                                    "--free", free, "--observe", observe,
                                                    "--backtracks", str(backtracks)])
            for ident, (state, _, _) in read_status(status, idents).items():
                if state == "D":
                    found.add(ident)
                elif state == "A":
                    aborted.add(ident)
        return found, aborted - found

    for name, free, observe in (("external", "f", "f"), ("nonscan", "f,n", "f,n")):
        if not left:
            break
        found, aborted = step(name, free, observe, frames, left, args.prove_backtracks)
        for ident in left - placed:
            klass[ident] = "unused"
        left &= placed
        for ident in found:
            klass[ident] = name
        for ident in aborted:
            klass[ident] = "aborted"
        left -= found | aborted
        if name == "external":
            for ident in [i for i in left if records[i][7]]:
                klass[ident] = "override"
                left.discard(ident)
    candidates = set()
    if left:
        found, aborted = step("one_frame", "f,n", "f,n", [], left, args.prove_backtracks)
        candidates = found
        for ident in aborted:
            klass[ident] = "aborted"
        left -= found | aborted
    if left:
        found, aborted = step("one_frame_free", "f,n,t", "f,n", [], left, args.prove_backtracks)
        for ident in found:
            klass[ident] = "blocked"
        for ident in aborted:
            klass[ident] = "aborted"
        left -= found | aborted
    if candidates:
        found, _ = step("blocked", "f,n,t", "f,n", frames, candidates, args.blocked_backtracks)
        for ident in candidates:
            klass[ident] = "blocked" if ident in found else "no_loc"
    for ident in left:
        klass[ident] = "redundant"

    report(args, runner, records, klass, detail, sets)


def shuffle_lines(path, seed):
    """The generator targets faults in file order and merges tests of faults close in that order, so
    faults of independent logic (other tracks, other tiles) are spread through the list."""
    lines = Path(path).read_text().splitlines(keepends=True)
    head = [line for line in lines if line.startswith("#")]
    body = [line for line in lines if not line.startswith("#")]
    random.Random(seed).shuffle(body)
    Path(path).write_text("".join(head + body))


def toggle_summary(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().split()
        if len(header) != 3 or header[0] != "toggles":
            raise CoverageError(f"{path}: no toggles header")
        for line in handle:
            fields = line.split()
            if len(fields) != 5 or fields[0] != "t":
                raise CoverageError(f"{path}: line not understood: {line.strip()}")
            rows.append([int(f) for f in fields[1:]])
    if len(rows) != int(header[2]):
        raise CoverageError(f"{path}: {len(rows)} lines, the header gives {header[2]}")
    launch = [r[1] for r in rows]
    capture = [r[2] for r in rows]
    both = sorted(((r[1] + r[2], r[0]) for r in rows), reverse=True)
    return {"patterns": len(rows), "launch_flops_max": max(launch), "launch_flops_mean": round(sum(launch) / len(rows), 1),
            "capture_flops_max": max(capture), "capture_flops_mean": round(sum(capture) / len(rows), 1),
            "launch_nodes_max": max(r[3] for r in rows), "worst": [index for _, index in both[:20]]}


def report(args, runner, records, klass, detail, sets):
    collapsed = defaultdict(Counter)
    full = defaultdict(Counter)
    stores = defaultdict(Counter)
    with open(runner.work / "classes.tsv", "w") as handle:
        handle.write("# written by dft/transition_coverage.py: id level class detail\n")
        for ident, record in records.items():
            rep = record[6]
            if rep not in klass:
                raise CoverageError(f"fault {ident}: its representative {rep} has no class")
            name = klass[rep]
            full[record[4]][name] += 1
            for store, pattern in STORES.items():
                if pattern.search(record[0]):
                    stores[store][name] += 1
            if rep == ident:
                collapsed[record[4]][name] += 1
                handle.write(f"{ident}\t{record[4]}\t{name}\t{detail.get(ident, '')}\n")
    levels = sorted(collapsed)
    if len(levels) > 1:
        for table in (collapsed, full):
            table["cluster"] = sum((table[level] for level in levels), Counter())
        levels.append("cluster")
    summary = {"level": args.level, "seed": args.seed, "backtracks": args.backtracks,
               "prove_backtracks": args.prove_backtracks, "threads": args.threads, "sets": sets,
               "runs": runner.log, "levels": {}, "stores": {k: dict(v) for k, v in stores.items()}}
    lines = ["Transition coverage by class (collapsed faults; uncollapsed in parentheses)", ""]
    lines.append(f"{'class':58s}" + "".join(f"{level:>22s}" for level in levels))
    for name in CLASSES:
        cells = "".join(f"{collapsed[level].get(name, 0):>11d} ({full[level].get(name, 0):>8d})" for level in levels)
        lines.append(f"{LABELS[name]:58s}{cells}")
    for label, table in (("total", collapsed), ("total, uncollapsed", full)):
        lines.append(f"{label:58s}" + "".join(f"{sum(table[level].values()):>22d}" for level in levels))
    for level in levels:
        total, detected, test, fault = coverage_of(collapsed[level])
        total_full, detected_full, test_full, fault_full = coverage_of(full[level])
        summary["levels"][level] = {
            "collapsed": dict(collapsed[level]), "uncollapsed": dict(full[level]),
            "total": total, "detected": detected, "test_coverage": round(test, 3),
            "fault_coverage": round(fault, 3), "test_coverage_uncollapsed": round(test_full, 3),
            "fault_coverage_uncollapsed": round(fault_full, 3)}
    lines.append("")
    for level in levels:
        entry = summary["levels"][level]
        lines.append(f"{level}: transition test coverage {entry['test_coverage']:.2f}%, fault coverage "
                     f"{entry['fault_coverage']:.2f}% (uncollapsed {entry['test_coverage_uncollapsed']:.2f}%, "
                     f"{entry['fault_coverage_uncollapsed']:.2f}%)")
    for clock, entry in sets.items():
        entry["toggles"] = toggle_summary(runner.work / f"{clock}.toggles")
        lines.append(f"{clock} set: {entry['patterns']} patterns, {entry['detected']} of {entry['targeted']} "
                     f"targeted faults detected; flip-flops switching at launch up to "
                     f"{entry['toggles']['launch_flops_max']}, at capture up to {entry['toggles']['capture_flops_max']}")
    for store, counts in stores.items():
        total = sum(counts.values())
        lines.append(f"{store} faults (uncollapsed, {total}): " +
                     ", ".join(f"{name} {counts[name]}" for name in CLASSES if counts.get(name)))
    lines.append("The chain test class counts only where the chain flush passes on the routed netlist.")
    text = "\n".join(lines) + "\n"
    (runner.work / "coverage.txt").write_text(text)
    (runner.work / "coverage.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(text, end="")


def coverage_of(counts):
    total = sum(counts.values())
    detected = sum(counts.get(c, 0) for c in DETECTED)
    excluded = sum(counts.get(c, 0) for c in UNDETECTABLE + EXTERNAL)
    test = 100.0 * detected / (total - excluded) if total > excluded else 0.0
    fault = 100.0 * detected / total if total else 0.0
    return total, detected, test, fault


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "cluster"], required=True)
    parser.add_argument("--models", required=True, help="the test models' folder")
    parser.add_argument("--faults", required=True, help="the transition fault folder")
    parser.add_argument("--stuck-classes", required=True, help="the stuck-at run's classes.tsv")
    parser.add_argument("--enable-rise", required=True,
                        help="slow rises on the scan enable tree that the stuck-at set shows")
    parser.add_argument("--engine", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--backtracks", type=int, default=200)
    parser.add_argument("--prove-backtracks", type=int, default=20000)
    parser.add_argument("--merge-attempts", type=int, default=100)
    parser.add_argument("--shuffle", action="store_true", help="target the faults in a seeded random order")
    parser.add_argument("--blocked-backtracks", type=int, default=200,
                        help="limit of the two-frame search with test pins free; where it stops, the fault "
                             "counts as having no launch-on-capture test")
    parser.add_argument("--fill", default="random", choices=["random", "0", "1"])
    parser.add_argument("--random-blocks", type=int, default=64)
    parser.add_argument("--topup-backtracks", type=int, default=0,
                        help="a second pass at this limit on what the first pass aborted")
    parser.add_argument("--given", nargs=2, metavar=("CLOCK", "PATTERNS"),
                        help="patterns that the set of this clock starts from")
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()
    try:
        run(args)
    except (CoverageError, OSError, KeyError) as error:
        sys.exit(f"transition coverage: {error}")


if __name__ == "__main__":
    main()
