#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

CLOCKS = {"cluster": ["fab_clk", "apb_clk"], "tile": ["fab_clk"]}

# final classes, grouped as the specification's section Manufacturing test gives them
DETECTED = ["capture", "chain", "clamp"]
UNDETECTABLE = ["unused", "tied", "redundant", "blocked"]
EXTERNAL = ["external"]
UNTESTABLE = ["aborted", "nonscan"]
MISSED = ["override", "not_detected"]
CLASSES = DETECTED + UNDETECTABLE + EXTERNAL + UNTESTABLE + MISSED
LABELS = {
    "capture": "detected by a capture pattern",
    "chain": "detected by the chain test",
    "clamp": "detected by the clamp pattern",
    "unused": "undetectable, unused",
    "tied": "undetectable, tied",
    "redundant": "undetectable, redundant",
    "blocked": "undetectable, blocked by a test-mode constant",
    "external": "external",
    "aborted": "ATPG untestable, aborted",
    "nonscan": "ATPG untestable, behind a non-scan register",
    "override": "not detected, behind the clamp and band reset overrides",
    "not_detected": "not detected",
}


class CoverageError(Exception):
    pass


def read_faults(path):
    records = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9:
                raise CoverageError(f"{path}:{number}: {len(fields)} fields")
            ident, fpath, cell, pin, value, level, klass, rep, override = fields
            records[int(ident)] = (fpath, cell, pin, int(value), level, klass, int(rep), int(override))
    if not records:
        raise CoverageError(f"{path} holds no fault")
    return records


def read_fault_list(path):
    lines = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or fields[0] != "f":
                raise CoverageError(f"{path}:{number}: not a fault record")
            lines[int(fields[1])] = line
    return lines


def read_status(path, expected):
    states = {}
    with open(path) as handle:
        header = handle.readline().split()
        if len(header) != 3 or header[0] != "status":
            raise CoverageError(f"{path}: no status header")
        for number, line in enumerate(handle, 2):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or fields[1] not in "DUAN":
                raise CoverageError(f"{path}:{number}: not a status record")
            states[int(fields[0])] = (fields[1], int(fields[2]), int(fields[3]))
    if set(states) != set(expected):
        raise CoverageError(f"{path}: {len(states)} faults, {len(expected)} given")
    return states


class Runner:
    def __init__(self, args):
        self.args = args
        self.work = Path(args.work)
        self.work.mkdir(parents=True, exist_ok=True)
        self.models = Path(args.models)
        self.log = []

    def engine(self, name, words):
        command = [self.args.engine] + words + ["--threads", str(self.args.threads)]
        start = time.time()
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=self.args.timeout)
        except subprocess.TimeoutExpired:
            raise CoverageError(f"{name}: the generator timed out after {self.args.timeout} s") from None
        except OSError as error:
            raise CoverageError(f"{name}: the generator did not start: {error}") from None
        seconds = time.time() - start
        (self.work / f"{name}.log").write_text(" ".join(command) + "\n" + result.stdout)
        if result.returncode != 0:
            raise CoverageError(f"{name}: the generator exited with {result.returncode}: "
                                + result.stdout.strip().splitlines()[-1:][0] if result.stdout.strip() else "")
        self.log.append({"run": name, "seconds": round(seconds, 1), "command": " ".join(command[1:])})
        print(f"NOTE {name}: {seconds:.0f} s", flush=True)

    def subset(self, source, idents, name):
        lines = read_fault_list(source)
        path = self.work / name
        with open(path, "w") as handle:
            handle.write("# written by dft/coverage.py\n")
            for ident in sorted(idents):
                if ident in lines:
                    handle.write(lines[ident])
        return path, [i for i in sorted(idents) if i in lines]


def run(args):
    runner = Runner(args)
    records = read_faults(runner.models / "faults.tsv")
    representatives = {i for i, r in records.items() if r[6] == i}
    klass = {}
    detail = {}
    seed = args.seed

    # capture sets, fab_clk first, each on what the earlier left
    remaining = {i for i in representatives if records[i][5] in ("target", "chain_target")}
    sets = {}
    for clock in CLOCKS[args.level]:
        fault_file, idents = runner.subset(runner.models / f"{clock}.faults", remaining, f"{clock}.faults")
        if not idents:
            raise CoverageError(f"no fault to target in the {clock} set")
        patterns = runner.work / f"{clock}.patterns"
        status = runner.work / f"{clock}.status"
        runner.engine(f"atpg_{clock}", ["atpg", "--model", str(runner.models / f"{clock}.model"),
                                        "--faults", str(fault_file), "--patterns-out", str(patterns),
                                        "--status-out", str(status), "--seed", str(seed),
                                        "--backtracks", str(args.backtracks)])
        runner.engine(f"sim_{clock}", ["sim", "--model", str(runner.models / f"{clock}.model"),
                                       "--patterns", str(patterns), "--responses-out",
                                       str(runner.work / f"{clock}.responses")])
        states = read_status(status, idents)
        count = int(patterns.read_text().split("\n", 1)[0].split()[2])
        sets[clock] = {"patterns": count, "targeted": len(idents),
                       "detected": sum(1 for s in states.values() if s[0] == "D")}
        for ident, (state, pattern, output) in states.items():
            if state == "D":
                # a fault on the scan path shows in every unload, so it belongs to the chain test even
                # where the model sees it through a register that holds its load
                klass[ident] = "chain" if records[ident][5] == "chain_target" else "capture"
                detail[ident] = f"{clock} {pattern} {output}"
                remaining.discard(ident)
            elif state == "A":
                detail[ident] = f"aborted in {clock}"
        seed += 1

    # what the capture sets leave
    left = set()
    for ident in representatives:
        if ident in klass:
            continue
        fpath, cell, pin, value, level, structural, rep, override = records[ident]
        if structural in ("tied", "unused"):
            klass[ident] = structural
        elif structural in ("chain", "chain_target"):
            klass[ident] = "chain"
        elif detail.get(ident, "").startswith("aborted"):
            klass[ident] = "aborted"
        else:
            left.add(ident)

    # the rest by freeing inputs and observing more, one step at a time
    steps = [("external", "f", "f"), ("nonscan", "f,n", "f,n"), ("blocked", "f,n,t", "f,n")]
    for name, free, observe in steps:
        if not left:
            break
        fault_file, idents = runner.subset(runner.models / "all.faults", left, f"prove_{name}.faults")
        missing = left - set(idents)
        for ident in missing:
            klass[ident] = "unused"
        left -= missing
        if not idents:
            break
        status = runner.work / f"prove_{name}.status"
        runner.engine(f"prove_{name}", ["prove", "--model", str(runner.models / "all.model"), "--faults",
                                        str(fault_file), "--status-out", str(status), "--free", free,
                                        "--observe", observe, "--backtracks", str(args.prove_backtracks)])
        states = read_status(status, idents)
        for ident, (state, _, _) in states.items():
            if state == "D":
                klass[ident] = name
                left.discard(ident)
            elif state == "A":
                klass[ident] = "aborted"
                left.discard(ident)
        # what only the clamp and band reset overrides block stays counted, for the clamp pattern
        if name == "external":
            for ident in [i for i in left if records[i][7]]:
                klass[ident] = "override"
                left.discard(ident)
    for ident in left:
        klass[ident] = "redundant"

    # the clamp pattern on the faults behind the overrides
    clamp = None
    if args.level == "cluster":
        group = {i for i in representatives if klass.get(i) == "override"}
        model = runner.models / "clamp.model"
        bits = clamp_load(model)
        width = len(bits)
        patterns = runner.work / "clamp.patterns"
        patterns.write_text(f"patterns cluster_clamp 1 {width}\np 0 {bits}\n")
        runner.engine("sim_clamp", ["sim", "--model", str(model), "--patterns", str(patterns),
                                    "--responses-out", str(runner.work / "clamp.responses")])
        fault_file, idents = runner.subset(runner.models / "clamp.faults", group, "clamp.faults")
        clamp = {"faults": len(group), "in_model": len(idents), "detected": 0}
        if idents:
            status = runner.work / "clamp.status"
            runner.engine("fsim_clamp", ["fsim", "--model", str(model), "--faults", str(fault_file),
                                         "--patterns", str(patterns), "--status-out", str(status)])
            for ident, (state, pattern, output) in read_status(status, idents).items():
                if state == "D":
                    klass[ident] = "clamp"
                    detail[ident] = f"clamp {pattern} {output}"
                    clamp["detected"] += 1
        # what the pattern would add with the track inputs known; reported, not credited
        rest = {i for i in group if klass[i] == "override"}
        model = runner.models / "clamp_tracks.model"
        fault_file, idents = runner.subset(runner.models / "clamp_tracks.faults", rest, "clamp_tracks.faults")
        clamp["with_track_inputs_at_1"] = 0
        if idents:
            status = runner.work / "clamp_tracks.status"
            tracks = runner.work / "clamp_tracks.patterns"
            tracks.write_text(f"patterns cluster_clamp_tracks 1 {width}\np 0 {bits}\n")
            runner.engine("fsim_clamp_tracks", ["fsim", "--model", str(model), "--faults", str(fault_file),
                                                "--patterns", str(tracks), "--status-out", str(status)])
            clamp["with_track_inputs_at_1"] = sum(1 for s in read_status(status, idents).values() if s[0] == "D")

    report(args, runner, records, klass, detail, sets, clamp)


def clamp_load(model):
    """The clamp pattern's load as QN bits over the model's scan inputs, from its description."""
    description = json.loads((Path(__file__).resolve().parent / "clamp.json").read_text())
    rules = [(re.compile(rule["registers"]), int(rule["value"])) for rule in description["load"]]
    fill = int(description["fill"])
    bits = []
    with open(model) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["i"] and fields[2] == "s":
                value = next((v for pattern, v in rules if pattern.search(fields[4])), fill)
                bits.append(str(1 - value))
    return "".join(bits)


def coverage(counts):
    total = sum(counts.values())
    detected = sum(counts.get(c, 0) for c in DETECTED)
    excluded = sum(counts.get(c, 0) for c in UNDETECTABLE + EXTERNAL)
    test = 100.0 * detected / (total - excluded) if total > excluded else 0.0
    fault = 100.0 * detected / total if total else 0.0
    return total, detected, test, fault


def report(args, runner, records, klass, detail, sets, clamp):
    collapsed = defaultdict(Counter)
    full = defaultdict(Counter)
    with open(runner.work / "classes.tsv", "w") as handle:
        handle.write("# written by dft/coverage.py: id level class detail\n")
        for ident, record in records.items():
            rep = record[6]
            if rep not in klass:
                raise CoverageError(f"fault {ident}: its representative {rep} has no class")
            name = klass[rep]
            full[record[4]][name] += 1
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
               "clamp": clamp, "runs": runner.log, "levels": {}}
    lines = ["Coverage by class (collapsed faults; uncollapsed in parentheses)", ""]
    header = f"{'class':58s}" + "".join(f"{level:>22s}" for level in levels)
    lines.append(header)
    for name in CLASSES:
        cells = "".join(f"{collapsed[level].get(name, 0):>11d} ({full[level].get(name, 0):>8d})" for level in levels)
        lines.append(f"{LABELS[name]:58s}{cells}")
    for label, table in (("total", collapsed), ("total, uncollapsed", full)):
        lines.append(f"{label:58s}" + "".join(f"{sum(table[level].values()):>22d}" for level in levels))
    for level in levels:
        total, detected, test, fault = coverage(collapsed[level])
        total_full, detected_full, test_full, fault_full = coverage(full[level])
        summary["levels"][level] = {
            "collapsed": dict(collapsed[level]), "uncollapsed": dict(full[level]),
            "total": total, "detected": detected, "test_coverage": round(test, 3),
            "fault_coverage": round(fault, 3), "test_coverage_uncollapsed": round(test_full, 3),
            "fault_coverage_uncollapsed": round(fault_full, 3)}
    lines.append("")
    for level in levels:
        entry = summary["levels"][level]
        lines.append(f"{level}: test coverage {entry['test_coverage']:.2f}%, fault coverage "
                     f"{entry['fault_coverage']:.2f}% (uncollapsed {entry['test_coverage_uncollapsed']:.2f}%, "
                     f"{entry['fault_coverage_uncollapsed']:.2f}%)")
    for clock, entry in sets.items():
        lines.append(f"{clock} set: {entry['patterns']} patterns, {entry['detected']} of {entry['targeted']} "
                     f"targeted faults detected")
    if clamp:
        lines.append(f"clamp pattern: {clamp['detected']} of {clamp['faults']} faults behind the overrides detected; "
                     f"{clamp['with_track_inputs_at_1']} more with every track input at 1 (not credited)")
    lines.append("The chain test class counts only where the chain flush passes on the routed netlist.")
    text = "\n".join(lines) + "\n"
    (runner.work / "coverage.txt").write_text(text)
    (runner.work / "coverage.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(text, end="")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "cluster"], required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--engine", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--backtracks", type=int, default=200)
    parser.add_argument("--prove-backtracks", type=int, default=20000)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()
    try:
        run(args)
    except (CoverageError, OSError) as error:
        sys.exit(f"coverage: {error}")


if __name__ == "__main__":
    main()
