#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

X = 2
TIMEOUT = 120
REJECTED = re.compile(r"^# rejected at line (\d+)$")


class Model:
    def __init__(self, name, nodes, inputs, outputs):
        self.name = name
        self.nodes = nodes
        self.inputs = inputs
        self.outputs = outputs

    def text(self):
        lines = [f"model {self.name} {len(self.nodes)}"]
        lines += [" ".join(["n", kind] + [str(f) for f in fanins]) for kind, fanins in self.nodes]
        lines += [f"i {node} {kind} {value} {name}" for node, kind, value, name in self.inputs]
        lines += [f"o {node} {kind} {name}" for node, kind, name in self.outputs]
        return "\n".join(lines) + "\n"


def records(path):
    for line in Path(path).read_text().splitlines():
        if line and not line.startswith("#"):
            yield line.split(" ")


def read_model(path):
    name, nodes, inputs, outputs = None, [], [], []
    for fields in records(path):
        if fields[0] == "model":
            name = fields[1]
        elif fields[0] == "n":
            nodes.append((fields[1], [int(f) for f in fields[2:]]))
        elif fields[0] == "i":
            inputs.append((int(fields[1]), fields[2], fields[3], fields[4]))
        elif fields[0] == "o":
            outputs.append((int(fields[1]), fields[2], fields[3]))
    return Model(name, nodes, inputs, outputs)


def read_faults(path):
    return [(int(f[1]), int(f[2]), int(f[3])) for f in records(path)]


def read_patterns(path):
    rows = list(records(path))
    return [row[2] if len(row) > 2 else "" for row in rows[1:]]


def read_status(path, faults):
    rows = list(records(path))
    if rows[0][0] != "status" or int(rows[0][2]) != len(faults) or len(rows) != len(faults) + 1:
        raise ValueError(f"{path}: header or line count does not match {len(faults)} faults")
    status = []
    for row, fault in zip(rows[1:], faults):
        if int(row[0]) != fault[0]:
            raise ValueError(f"{path}: fault {row[0]} where {fault[0]} was due")
        status.append((row[1], int(row[2]), int(row[3])))
    return status


# scalar evaluation, written from the rules of the format

def gate(kind, values):
    if kind == "C0":
        return 0
    if kind == "C1":
        return 1
    if kind == "B":
        return values[0]
    if kind == "N":
        return X if values[0] == X else 1 - values[0]
    if kind in ("A", "NA", "O", "NO"):
        control = 0 if kind in ("A", "NA") else 1
        if control in values:
            result = control
        elif all(v == 1 - control for v in values):
            result = 1 - control
        else:
            result = X
        if kind in ("NA", "NO") and result != X:
            result = 1 - result
        return result
    if kind in ("X", "XN"):
        if X in values:
            return X
        return (sum(values) + (kind == "XN")) % 2
    if kind == "M":
        select, low, high = values
        if select == 0:
            return low
        if select == 1:
            return high
        return low if low == high and low != X else X
    raise ValueError(kind)


def input_values(model, bits, freed):
    values = {}
    column = 0
    for node, kind, value, _ in model.inputs:
        if kind == "s":
            values[node] = int(bits[column])
            column += 1
        elif kind in freed:
            values[node] = X
        else:
            values[node] = X if value == "X" else int(value)
    return values


def evaluate(model, inputs, fault=None):
    values = []
    for node, (kind, fanins) in enumerate(model.nodes):
        value = inputs[node] if kind == "I" else gate(kind, [values[f] for f in fanins])
        if fault is not None and fault[1] == node:
            value = fault[2]
        values.append(value)
    return values


def active_outputs(model, observe):
    return [index for index, (_, kind, _) in enumerate(model.outputs) if kind == "s" or kind in observe]


def first_detection(model, patterns, fault, freed, observe, good_cache):
    active = active_outputs(model, observe)
    for index, bits in enumerate(patterns):
        good = good_cache[index]
        bad = evaluate(model, input_values(model, bits, freed), fault)
        for output in active:
            node = model.outputs[output][0]
            if good[node] != X and bad[node] != X and good[node] != bad[node]:
                return index, output
    return None


# exhaustive evaluation over every assignment of the assignable inputs, one assignment per bit

def exhaustive(model, freed, observe, faults):
    assignable = [node for node, kind, _, _ in model.inputs if kind == "s" or kind in freed]
    size = 1 << len(assignable)
    full = (1 << size) - 1
    columns = {}
    for j, node in enumerate(assignable):
        ones = 0
        for a in range(size):
            if (a >> j) & 1:
                ones |= 1 << a
        columns[node] = (ones, full ^ ones)
    fixed = {node: value for node, kind, value, _ in model.inputs if node not in columns}

    def run(fault):
        values = []
        for node, (kind, fanins) in enumerate(model.nodes):
            if fault is not None and fault[1] == node:
                values.append((full, 0) if fault[2] else (0, full))
                continue
            if kind == "I":
                if node in columns:
                    values.append(columns[node])
                else:
                    value = fixed[node]
                    values.append((full, 0) if value == "1" else (0, full) if value == "0" else (0, 0))
                continue
            ins = [values[f] for f in fanins]
            if kind == "C0":
                pair = (0, full)
            elif kind == "C1":
                pair = (full, 0)
            elif kind in ("B", "N"):
                pair = ins[0] if kind == "B" else (ins[0][1], ins[0][0])
            elif kind in ("A", "NA"):
                one, zero = full, 0
                for a, b in ins:
                    one &= a
                    zero |= b
                pair = (one, zero) if kind == "A" else (zero, one)
            elif kind in ("O", "NO"):
                one, zero = 0, full
                for a, b in ins:
                    one |= a
                    zero &= b
                pair = (one, zero) if kind == "O" else (zero, one)
            elif kind in ("X", "XN"):
                known, parity = full, 0
                for a, b in ins:
                    known &= a | b
                    parity ^= a
                one, zero = known & parity, known & ~parity & full
                pair = (one, zero) if kind == "X" else (zero, one)
            else:
                (s1, s0), (l1, l0), (h1, h0) = ins
                pair = ((s0 & l1) | (s1 & h1) | (l1 & h1), (s0 & l0) | (s1 & h0) | (l0 & h0))
            values.append(pair)
        return values

    good = run(None)
    nodes = [model.outputs[k][0] for k in active_outputs(model, observe)]
    detect = {}
    for fault in faults:
        bad = run(fault)
        mask = 0
        for node in nodes:
            mask |= (good[node][0] & bad[node][1]) | (good[node][1] & bad[node][0])
        detect[fault[0]] = mask
    return detect, good, assignable


def self_check(model, rng):
    # the two evaluators agree on the good machine
    _, good, assignable = exhaustive(model, "", "", [])
    for _ in range(4):
        a = rng.randrange(1 << len(assignable))
        bits = "".join(str((a >> assignable.index(node)) & 1)
                       for node, kind, _, _ in model.inputs if kind == "s")
        scalar = evaluate(model, input_values(model, bits, ""))
        for node in range(len(model.nodes)):
            one, zero = (good[node][0] >> a) & 1, (good[node][1] >> a) & 1
            if scalar[node] != (1 if one else 0 if zero else X):
                return False
    return True


# the engine

class Engine:
    def __init__(self, path, work):
        self.path = path
        self.work = Path(work)
        self.work.mkdir(parents=True, exist_ok=True)

    def run(self, *arguments):
        command = [str(self.path)] + [str(a) for a in arguments]
        try:
            done = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            return None, "", f"timed out after {TIMEOUT} s: {' '.join(command)}"
        return done.returncode, done.stdout, done.stderr


class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, ok, text):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {text}", flush=True)

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed", flush=True)
        return 1 if self.failed or not self.passed else 0


def kinds_options(freed, observe):
    options = []
    if freed:
        options += ["--free", ",".join(freed)]
    if observe:
        options += ["--observe", ",".join(observe)]
    return options


def verify_result(model, faults, status, command, freed, observe, patterns):
    """Problems that brute force finds in a status file."""
    problems = []
    by_id = {fault[0]: fault for fault in faults}
    detect, _, _ = exhaustive(model, freed, observe, faults)
    good_cache = None
    if patterns is not None:
        good_cache = [evaluate(model, input_values(model, bits, freed)) for bits in patterns]
    for fault, (state, pattern, output) in zip(faults, status):
        fid = fault[0]
        if state == "U":
            if detect[fid]:
                problems.append(f"fault {fid} is U but an assignment detects it")
            if (pattern, output) != (-1, -1):
                problems.append(f"fault {fid} is U with pattern {pattern} output {output}")
        elif state == "D":
            if not detect[fid]:
                problems.append(f"fault {fid} is D but no assignment detects it")
            if patterns is not None:
                first = first_detection(model, patterns, by_id[fid], freed, observe, good_cache)
                if first != (pattern, output):
                    problems.append(f"fault {fid} is D at pattern {pattern} output {output}, brute force gives {first}")
        elif state == "A":
            # a small model is searched to the end well within the proof's limit
            if command in ("fsim", "prove"):
                problems.append(f"fault {fid} is A after {command}")
        elif state == "N":
            if command != "fsim":
                problems.append(f"fault {fid} is N after {command}")
            elif first_detection(model, patterns, by_id[fid], freed, observe, good_cache) is not None:
                problems.append(f"fault {fid} is N but a pattern detects it")
        else:
            problems.append(f"fault {fid} has state {state}")
    return problems


# hand-written cases

def parse_expect(path):
    case = {"options": [], "expect": {}, "patterns": None}
    for fields in records(path):
        if fields[0] == "model":
            case["model"] = fields[1]
        elif fields[0] == "patterns":
            case["patterns"] = fields[1]
        elif fields[0] == "run":
            case["command"] = fields[1]
            case["options"] = fields[2:]
        else:
            case["expect"][int(fields[0])] = fields[1:]
    return case


def option_value(options, name):
    return options[options.index(name) + 1].split(",") if name in options else []


def check_expect(engine, cases, path, verdicts):
    case = parse_expect(path)
    stem = cases / case["model"]
    model_path, faults_path = stem.with_suffix(".model"), stem.with_suffix(".faults")
    work = engine.work / "cases" / path.stem
    work.mkdir(parents=True, exist_ok=True)
    status_path = work / "status"
    command = case["command"]
    freed = option_value(case["options"], "--free")
    observe = option_value(case["options"], "--observe")
    arguments = [command, "--model", model_path, "--faults", faults_path, "--status-out", status_path]
    patterns_path = None
    if command == "fsim":
        patterns_path = cases / f"{case['patterns']}.patterns"
        arguments += ["--patterns", patterns_path]
    elif command == "atpg" and not freed and not observe:
        patterns_path = work / "patterns"
        arguments += ["--patterns-out", patterns_path]
    code, out, err = engine.run(*(arguments + case["options"]))
    if code != 0:
        verdicts.record(False, f"{path.name}: {command} exited {code}: {err.strip()}")
        return
    model, faults = read_model(model_path), read_faults(faults_path)
    status = read_status(status_path, faults)
    problems = []
    for fault, got in zip(faults, status):
        want = case["expect"].get(fault[0])
        if want is None:
            problems.append(f"fault {fault[0]} has no expected state")
        elif want[0] != got[0] or (len(want) == 3 and [int(w) for w in want[1:]] != list(got[1:])):
            problems.append(f"fault {fault[0]}: expected {' '.join(want)}, got {got[0]} {got[1]} {got[2]}")
    if set(case["expect"]) - {fault[0] for fault in faults}:
        problems.append("expected states for faults that are not in the fault file")
    patterns = read_patterns(patterns_path) if patterns_path else None
    problems += verify_result(model, faults, status, command, freed, observe, patterns)
    verdicts.record(not problems, f"{path.name}: {command} {' '.join(case['options'])}".rstrip()
                    + ("" if not problems else ": " + "; ".join(problems[:5])))


def check_rejects(engine, cases, verdicts):
    c17_model, c17_faults = cases / "c17.model", cases / "c17.faults"
    status = engine.work / "rejected.status"
    for path in sorted(cases.glob("bad_*")):
        first = path.read_text().splitlines()[0]
        match = REJECTED.match(first)
        if not match:
            verdicts.record(False, f"{path.name}: first line does not give the rejected line")
            continue
        if path.suffix == ".model":
            arguments = ["prove", "--model", path, "--faults", c17_faults, "--status-out", status]
        elif path.suffix == ".faults":
            arguments = ["prove", "--model", c17_model, "--faults", path, "--status-out", status]
        else:
            arguments = ["fsim", "--model", c17_model, "--faults", c17_faults, "--patterns", path,
                         "--status-out", status]
        code, _, err = engine.run(*arguments)
        where = f"{path}:{match.group(1)}:"
        verdicts.record(code == 1 and where in err,
                        f"{path.name}: rejected at line {match.group(1)} (exit {code}: {err.strip()})")

    missing = engine.work / "no_such.model"
    code, _, err = engine.run("prove", "--model", missing, "--faults", c17_faults, "--status-out", status)
    verdicts.record(code == 1 and str(missing) in err, f"missing model file is rejected (exit {code})")
    missing = engine.work / "no_such.faults"
    code, _, err = engine.run("fsim", "--model", c17_model, "--faults", missing,
                              "--patterns", cases / "observed.patterns", "--status-out", status)
    verdicts.record(code == 1 and str(missing) in err, f"missing fault file is rejected (exit {code})")
    for arguments, text in [
        (["atpg", "--model", c17_model, "--faults", c17_faults, "--status-out", status, "--threads"],
         "option without a value"),
        (["atpg", "--model", c17_model, "--faults", c17_faults, "--status-out", status,
          "--patterns-out", engine.work / "p", "--depth", "3"], "unknown option"),
        (["atpg", "--model", c17_model, "--faults", c17_faults, "--status-out", status,
          "--patterns-out", engine.work / "p", "--free", "f"], "patterns requested with freed inputs"),
        (["atpg", "--model", c17_model, "--faults", c17_faults, "--status-out", status], "no --patterns-out"),
        (["prove", "--model", c17_model, "--faults", c17_faults, "--status-out", status, "--free", "s"],
         "kind s cannot be freed"),
        (["prove", "--model", c17_model, "--faults", c17_faults, "--status-out", status, "--observe", "t"],
         "kind t cannot be observed"),
        (["sim", "--model", c17_model, "--patterns", cases / "observed.patterns",
          "--responses-out", engine.work / "r"], "patterns of another model"),
        (["check"], "unknown command"),
    ]:
        code, _, err = engine.run(*arguments)
        verdicts.record(code == 1 and err.strip() != "", f"command line: {text} (exit {code}: {err.strip().splitlines()[0] if err.strip() else ''})")


# merging on many independent cones must give fewer patterns than one test per target

def check_merging(engine, cases, verdicts):
    model_path, faults_path = cases / "cones.model", cases / "cones.faults"
    model, faults = read_model(model_path), read_faults(faults_path)
    work = engine.work / "merging"
    work.mkdir(parents=True, exist_ok=True)
    counts = {}
    for name, options in [("merged", []), ("merged-threads", ["--threads", 3]), ("unmerged", ["--no-merge"])]:
        patterns_path, status_path = work / f"{name}.patterns", work / f"{name}.status"
        code, _, err = engine.run("atpg", "--model", model_path, "--faults", faults_path, "--patterns-out",
                                  patterns_path, "--status-out", status_path, "--random-blocks", 0, *options)
        if code != 0:
            verdicts.record(False, f"merging {name}: atpg exited {code}: {err.strip()}")
            return
        status = read_status(status_path, faults)
        patterns = read_patterns(patterns_path)
        good_cache = [evaluate(model, input_values(model, bits, "")) for bits in patterns]
        problems = []
        for fault, (state, pattern, output) in zip(faults, status):
            first = first_detection(model, patterns, fault, "", "", good_cache)
            if state != "D" or first != (pattern, output):
                problems.append(f"fault {fault[0]} is {state} {pattern} {output}, brute force gives {first}")
        verdicts.record(not problems, f"merging {name}: {len(patterns)} patterns, every fault D and confirmed"
                        + ("" if not problems else ": " + "; ".join(problems[:5])))
        counts[name] = (len(patterns), patterns_path.read_text(), status_path.read_text())
    verdicts.record(counts["merged"][1:] == counts["merged-threads"][1:],
                    "merging: three threads write the same files as one")
    merged, unmerged = counts["merged"][0], counts["unmerged"][0]
    verdicts.record(merged < unmerged, f"merging: {merged} patterns against {unmerged} without merging")


# random models

def random_model(rng, name):
    nodes, inputs = [], []
    kinds = ["s"] * rng.randint(1, 6) + ["f"] * rng.randint(0, 2) + ["t"] * rng.randint(0, 1) + ["n"] * rng.randint(0, 2)
    rng.shuffle(kinds)
    for kind in kinds:
        node = len(nodes)
        nodes.append(("I", []))
        if kind == "s":
            value = "-"
        elif kind == "t":
            value = rng.choice("01")
        else:
            value = rng.choice("XX01")
        inputs.append((node, kind, value, f"in{node}"))
    rng.shuffle(inputs)
    if rng.random() < 0.3:
        nodes.append((rng.choice(["C0", "C1"]), []))
    for _ in range(rng.randint(3, 22)):
        kind = rng.choice(["B", "N", "A", "A", "NA", "NA", "O", "NO", "NO", "X", "XN", "M", "M"])
        count = 1 if kind in ("B", "N") else 3 if kind == "M" else rng.choice([1, 2, 2, 2, 3, 4])
        fanins = []
        for _ in range(count):
            if rng.random() < 0.6:
                fanins.append(rng.randrange(max(0, len(nodes) - 6), len(nodes)))
            else:
                fanins.append(rng.randrange(len(nodes)))
        nodes.append((kind, fanins))
    outputs = []
    for kind, count in (("s", rng.randint(1, 5)), ("f", rng.randint(0, 2)), ("n", rng.randint(0, 2))):
        for _ in range(count):
            node = rng.randrange(len(nodes)) if rng.random() < 0.4 else rng.randrange(len(nodes) // 2, len(nodes))
            outputs.append((node, kind, f"{kind}{len(outputs)}"))
    rng.shuffle(outputs)
    return Model(name, nodes, inputs, outputs)


def random_faults(rng, model):
    faults = [(0, node, value) for node in range(len(model.nodes)) for value in (0, 1)]
    rng.shuffle(faults)
    faults = faults[: max(1, int(len(faults) * rng.uniform(0.6, 1.0)))]
    ids = rng.sample(range(-100, 100000), len(faults))
    return [(fid, node, value) for fid, (_, node, value) in zip(ids, faults)]


def write_faults(faults, path):
    path.write_text("".join(f"f {fid} {node} {value}\n" for fid, node, value in faults))


def write_patterns(model, patterns, path):
    width = sum(1 for _, kind, _, _ in model.inputs if kind == "s")
    lines = [f"patterns {model.name} {len(patterns)} {width}"]
    lines += [f"p {k} {bits}".rstrip() for k, bits in enumerate(patterns)]
    path.write_text("\n".join(lines) + "\n")


def random_kinds(rng, model):
    present = {kind for _, kind, _, _ in model.inputs}
    freed = [kind for kind in "ftn" if kind in present and rng.random() < 0.5]
    observe = [kind for kind in "fn" if rng.random() < 0.5]
    return freed, observe


def cross_check(engine, count, seed, verdicts):
    rng = random.Random(seed)
    work = engine.work / "random"
    work.mkdir(parents=True, exist_ok=True)
    failures = {}
    totals = {"sim": 0, "fsim": 0, "atpg": 0, "atpg-free": 0, "prove": 0, "threads": 0, "evaluators": 0}
    aborted = 0

    def fail(kind, index, text):
        failures.setdefault(kind, []).append(f"model {index}: {text}")

    for index in range(count):
        model = random_model(rng, f"random{index}")
        faults = random_faults(rng, model)
        stem = work / f"m{index}"
        model_path, faults_path = stem.with_suffix(".model"), stem.with_suffix(".faults")
        model_path.write_text(model.text())
        write_faults(faults, faults_path)
        width = sum(1 for _, kind, _, _ in model.inputs if kind == "s")
        patterns = ["".join(rng.choice("01") for _ in range(width)) for _ in range(rng.randint(1, 70))]
        patterns_path = stem.with_suffix(".patterns")
        write_patterns(model, patterns, patterns_path)

        totals["evaluators"] += 1
        if not self_check(model, rng):
            fail("evaluators", index, "scalar and exhaustive evaluation disagree")

        # good-machine responses
        totals["sim"] += 1
        responses_path = stem.with_suffix(".responses")
        code, _, err = engine.run("sim", "--model", model_path, "--patterns", patterns_path,
                                  "--responses-out", responses_path)
        if code != 0:
            fail("sim", index, f"exit {code}: {err.strip()}")
        else:
            rows = list(records(responses_path))
            observed = [node for node, kind, _ in model.outputs if kind == "s"]
            expected = []
            for bits in patterns:
                values = evaluate(model, input_values(model, bits, ""))
                expected.append("".join("X" if values[n] == X else str(values[n]) for n in observed))
            header = rows[0] == ["responses", model.name, str(len(patterns)), str(len(observed))]
            got = [row[2] if len(row) > 2 else "" for row in rows[1:]]
            indices = [int(row[1]) for row in rows[1:]] == list(range(len(patterns)))
            if not (header and indices and got == expected):
                fail("sim", index, "responses differ from brute force")

        # grading of given patterns, with and without freed kinds
        for freed, observe in [([], []), random_kinds(rng, model)]:
            totals["fsim"] += 1
            status_path = stem.with_suffix(".fsim")
            code, _, err = engine.run("fsim", "--model", model_path, "--faults", faults_path,
                                      "--patterns", patterns_path, "--status-out", status_path,
                                      "--threads", rng.choice([1, 2, 4]), *kinds_options(freed, observe))
            if code != 0:
                fail("fsim", index, f"exit {code}: {err.strip()}")
                continue
            status = read_status(status_path, faults)
            problems = verify_result(model, faults, status, "fsim", freed, observe, patterns)
            if problems:
                fail("fsim", index, f"{' '.join(kinds_options(freed, observe))}: {problems[0]}")

        # generation with written patterns
        totals["atpg"] += 1
        options = ["--seed", rng.randrange(1, 1000), "--random-blocks", rng.choice([0, 0, 1, 64])]
        if rng.random() < 0.3:
            options.append("--no-compact")
        if rng.random() < 0.2:
            options.append("--no-merge")
        if rng.random() < 0.2:
            options += ["--patterns-in", patterns_path]
        if rng.random() < 0.2:
            options += ["--backtracks", rng.choice([0, 3])]
        out_patterns, status_path = stem.with_suffix(".atpg.patterns"), stem.with_suffix(".atpg")
        code, _, err = engine.run("atpg", "--model", model_path, "--faults", faults_path, "--patterns-out",
                                  out_patterns, "--status-out", status_path, *options)
        if code != 0:
            fail("atpg", index, f"exit {code}: {err.strip()}")
        else:
            status = read_status(status_path, faults)
            aborted += sum(1 for state in status if state[0] == "A")
            written = read_patterns(out_patterns)
            problems = verify_result(model, faults, status, "atpg", [], [], written)
            if "--patterns-in" in options and written[: len(patterns)] != patterns and "--no-compact" in options:
                problems.append("given patterns do not come first")
            if problems:
                fail("atpg", index, f"{' '.join(map(str, options))}: {problems[0]}")

            # the same run on more threads writes the same files
            if index % 5 == 0:
                totals["threads"] += 1
                other_patterns, other_status = stem.with_suffix(".t3.patterns"), stem.with_suffix(".t3")
                code, _, err = engine.run("atpg", "--model", model_path, "--faults", faults_path, "--patterns-out",
                                          other_patterns, "--status-out", other_status, "--threads", 3, *options)
                if code != 0 or other_patterns.read_text() != out_patterns.read_text() or \
                        other_status.read_text() != status_path.read_text():
                    fail("threads", index, "three threads give other results than one")

        # generation and proof with freed kinds, status alone
        freed, observe = random_kinds(rng, model)
        if not freed and not observe:
            observe = ["f"]
        for command in ("atpg", "prove"):
            kind = "atpg-free" if command == "atpg" else "prove"
            totals[kind] += 1
            status_path = stem.with_suffix(f".{command}.free")
            extra = ["--random-blocks", rng.choice([0, 64])] if command == "atpg" else []
            code, _, err = engine.run(command, "--model", model_path, "--faults", faults_path, "--status-out",
                                      status_path, *kinds_options(freed, observe), *extra)
            if code != 0:
                fail(kind, index, f"exit {code}: {err.strip()}")
                continue
            status = read_status(status_path, faults)
            if command == "atpg":
                aborted += sum(1 for state in status if state[0] == "A")
            problems = verify_result(model, faults, status, command, freed, observe, None)
            if problems:
                fail(kind, index, f"{' '.join(kinds_options(freed, observe))}: {problems[0]}")

    meaning = {
        "evaluators": "scalar and exhaustive evaluation of the test agree",
        "sim": "responses equal brute force",
        "fsim": "first detections equal brute force",
        "atpg": "D confirmed on the written pattern and output, U by exhaustion",
        "atpg-free": "D and U confirmed by exhaustion with freed kinds",
        "prove": "D and U confirmed by exhaustion, no A",
        "threads": "three threads write the same files as one",
    }
    for kind, total in totals.items():
        bad = failures.get(kind, [])
        for text in bad[:10]:
            verdicts.record(False, f"random {kind}: {text}")
        if len(bad) > 10:
            print(f"NOTE random {kind}: {len(bad) - 10} more failures")
        if not bad:
            verdicts.record(True, f"random {kind}: {total} runs, {meaning[kind]}")
    print(f"NOTE random models: {aborted} faults aborted by atpg (left unchecked)")


# two frames: the launch frame from the load, the capture frame from its captures, transition faults

def pair_gate(kind, ins, full):
    if kind == "C0":
        return (0, full)
    if kind == "C1":
        return (full, 0)
    if kind in ("B", "N"):
        return ins[0] if kind == "B" else (ins[0][1], ins[0][0])
    if kind in ("A", "NA"):
        one, zero = full, 0
        for a, b in ins:
            one &= a
            zero |= b
        return (one, zero) if kind == "A" else (zero, one)
    if kind in ("O", "NO"):
        one, zero = 0, full
        for a, b in ins:
            one |= a
            zero &= b
        return (one, zero) if kind == "O" else (zero, one)
    if kind in ("X", "XN"):
        known, parity = full, 0
        for a, b in ins:
            known &= a | b
            parity ^= a
        one, zero = known & parity, known & ~parity & full
        return (one, zero) if kind == "X" else (zero, one)
    (s1, s0), (l1, l0), (h1, h0) = ins
    return ((s0 & l1) | (s1 & h1) | (l1 & h1), (s0 & l0) | (s1 & h0) | (l0 & h0))


def frame_values(model, inputs, full, site=None, change=None, hold=None):
    """hold gives, for a gated flip-flop's capture, the stored state that its low input reads."""
    values = []
    hold = hold or {}
    for node, (kind, fanins) in enumerate(model.nodes):
        if kind == "I":
            pair = inputs[node]
        else:
            ins = [values[f] for f in fanins]
            if node in hold:
                ins[1] = hold[node]
            pair = pair_gate(kind, ins, full)
        if node == site:
            pair = change(pair)
        values.append(pair)
    return values


def held_captures(model, inputs2):
    """Captures that are a multiplexer whose low input is the flip-flop's own state node."""
    state = {name: node for node, kind, _, name in model.inputs if kind == "s"}
    hold = {}
    for node, kind, name in model.outputs:
        if kind == "s" and model.nodes[node][0] == "M" and model.nodes[node][1][1] == state.get(name):
            hold[node] = inputs2[state[name]]
    return hold


def second_inputs(model, inputs, first):
    """Each input's value in the capture frame: an observed flip-flop takes its capture, the rest hold."""
    captured = {name: node for node, kind, name in model.outputs if kind == "s"}
    result = {}
    for node, kind, _, name in model.inputs:
        result[node] = first[captured[name]] if kind == "s" and name in captured else inputs[node]
    return result


def two_frame_run(model, inputs, full, faults, observe):
    """Good values of both frames, and for each transition fault the patterns that detect it."""
    first = frame_values(model, inputs, full)
    inputs2 = second_inputs(model, inputs, first)
    hold = held_captures(model, inputs2)
    good = frame_values(model, inputs2, full, hold=hold)
    nodes = [model.outputs[k][0] for k in active_outputs(model, observe)]
    detect = {}
    for fid, node, value in faults:
        # the pin keeps its launch-frame value where that value is known to be the faulty one
        acting = first[node][0] if value else first[node][1]
        stuck = (full, 0) if value else (0, full)

        def change(pair, acting=acting, stuck=stuck):
            return ((stuck[0] & acting) | (pair[0] & ~acting & full), (stuck[1] & acting) | (pair[1] & ~acting & full))

        bad = frame_values(model, inputs2, full, node, change, hold)
        mask = 0
        for out in nodes:
            mask |= (good[out][0] & bad[out][1]) | (good[out][1] & bad[out][0])
        detect[fid] = mask
    return first, good, detect


def pattern_inputs(model, bits, freed):
    values = {}
    column = 0
    for node, kind, value, _ in model.inputs:
        if kind == "s":
            values[node] = (1, 0) if bits[column] == "1" else (0, 1)
            column += 1
        elif kind in freed or value == "X":
            values[node] = (0, 0)
        else:
            values[node] = (1, 0) if value == "1" else (0, 1)
    return values


def exhaustive_inputs(model, freed):
    assignable = [node for node, kind, _, _ in model.inputs if kind == "s" or kind in freed]
    size = 1 << len(assignable)
    full = (1 << size) - 1
    inputs = {}
    for node, kind, value, _ in model.inputs:
        if node in assignable:
            j = assignable.index(node)
            ones = sum(1 << a for a in range(size) if (a >> j) & 1)
            inputs[node] = (ones, full ^ ones)
        else:
            inputs[node] = (full, 0) if value == "1" else (0, full) if value == "0" else (0, 0)
    return inputs, full


def first_detection2(model, patterns, fault, freed, observe):
    for index, bits in enumerate(patterns):
        output = first_output2(model, bits, fault, freed, observe)
        if output is not None:
            return index, output
    return None


def first_output2(model, bits, fault, freed, observe):
    """The first observed point at which one pattern detects a transition fault."""
    inputs = pattern_inputs(model, bits, freed)
    first = frame_values(model, inputs, 1)
    inputs2 = second_inputs(model, inputs, first)
    hold = held_captures(model, inputs2)
    good = frame_values(model, inputs2, 1, hold=hold)
    _, node, value = fault
    acting = first[node][0] if value else first[node][1]
    stuck = (1, 0) if value else (0, 1)

    def change(pair):
        return ((stuck[0] & acting) | (pair[0] & ~acting & 1), (stuck[1] & acting) | (pair[1] & ~acting & 1))

    bad = frame_values(model, inputs2, 1, node, change, hold)
    for output in active_outputs(model, observe):
        out = model.outputs[output][0]
        if (good[out][0] & bad[out][1]) | (good[out][1] & bad[out][0]):
            return output
    return None


def verify_two_frames(model, faults, status, command, freed, observe, patterns):
    problems = []
    inputs, full = exhaustive_inputs(model, freed)
    _, _, detect = two_frame_run(model, inputs, full, faults, observe)
    for fault, (state, pattern, output) in zip(faults, status):
        fid = fault[0]
        if state == "U" and detect[fid]:
            problems.append(f"fault {fid} is U but an assignment detects it")
        elif state == "D":
            if not detect[fid]:
                problems.append(f"fault {fid} is D but no assignment detects it")
            elif patterns is not None:
                first = first_detection2(model, patterns, fault, freed, observe)
                if first != (pattern, output):
                    problems.append(f"fault {fid} is D at pattern {pattern} output {output}, brute force gives {first}")
        elif state == "A" and command in ("fsim", "prove"):
            problems.append(f"fault {fid} is A after {command}")
        elif state == "N":
            if command != "fsim":
                problems.append(f"fault {fid} is N after {command}")
            elif first_detection2(model, patterns, fault, freed, observe) is not None:
                problems.append(f"fault {fid} is N but a pattern detects it")
        elif state not in "UDAN":
            problems.append(f"fault {fid} has state {state}")
    return problems


def random_two_frame_model(rng, name):
    """A random model whose observed flip-flops are named after its kind-s inputs, some of them held."""
    model = random_model(rng, name)
    scan = [node for node, kind, _, _ in model.inputs if kind == "s"]
    names = {node: f"q{k}" for k, node in enumerate(scan)}
    model.inputs = [(node, kind, value, names.get(node, label)) for node, kind, value, label in model.inputs]
    chosen = rng.sample(scan, rng.randint(1, len(scan)))
    outputs = []
    for node in chosen:
        data = rng.randrange(len(model.nodes)) if rng.random() < 0.4 else rng.randrange(len(model.nodes) // 2,
                                                                                      len(model.nodes))
        if rng.random() < 0.4:
            # a flip-flop behind a clock gate: it holds its state where the enable is low
            model.nodes.append(("M", [rng.randrange(len(model.nodes)), node, data]))
            data = len(model.nodes) - 1
        outputs.append((data, "s", names[node]))
    outputs += [output for output in model.outputs if output[1] != "s"]
    rng.shuffle(outputs)
    model.outputs = outputs
    return model


def cross_check_two_frames(engine, count, seed, verdicts):
    rng = random.Random(seed)
    work = engine.work / "two-frames"
    work.mkdir(parents=True, exist_ok=True)
    failures = {}
    totals = {"sim": 0, "toggles": 0, "fsim": 0, "atpg": 0, "prove": 0, "threads": 0}
    aborted = 0

    def fail(kind, index, text):
        failures.setdefault(kind, []).append(f"model {index}: {text}")

    for index in range(count):
        model = random_two_frame_model(rng, f"frames{index}")
        faults = random_faults(rng, model)
        stem = work / f"m{index}"
        model_path, faults_path = stem.with_suffix(".model"), stem.with_suffix(".faults")
        model_path.write_text(model.text())
        write_faults(faults, faults_path)
        width = sum(1 for _, kind, _, _ in model.inputs if kind == "s")
        patterns = ["".join(rng.choice("01") for _ in range(width)) for _ in range(rng.randint(1, 70))]
        patterns_path = stem.with_suffix(".patterns")
        write_patterns(model, patterns, patterns_path)

        # capture-frame responses and the switching at each edge
        totals["sim"] += 1
        totals["toggles"] += 1
        responses_path, toggles_path = stem.with_suffix(".responses"), stem.with_suffix(".toggles")
        probe_nodes = rng.sample(range(len(model.nodes)), rng.randint(1, len(model.nodes)))
        probe_path, probed_path = stem.with_suffix(".probe"), stem.with_suffix(".probed")
        probe_path.write_text(" ".join(str(n) for n in probe_nodes) + "\n")
        code, _, err = engine.run("sim", "--frames", 2, "--model", model_path, "--patterns", patterns_path,
                                  "--responses-out", responses_path, "--toggles-out", toggles_path,
                                  "--probe", probe_path, "--probe-out", probed_path)
        if code != 0:
            fail("sim", index, f"exit {code}: {err.strip()}")
        else:
            observed = [(node, label) for node, kind, label in model.outputs if kind == "s"]
            state = {label: node for node, kind, _, label in model.inputs if kind == "s"}
            expected, switching, probed = [], [], []
            for k, bits in enumerate(patterns):
                inputs = pattern_inputs(model, bits, "")
                first = frame_values(model, inputs, 1)
                inputs2 = second_inputs(model, inputs, first)
                second = frame_values(model, inputs2, 1, hold=held_captures(model, inputs2))
                expected.append("".join("1" if second[n][0] else "0" if second[n][1] else "X" for n, _ in observed))
                probed.append(f"v {k} " + "".join("1" if second[n][0] else "0" if second[n][1] else "X"
                                                  for n in probe_nodes))

                def differ(a, b):
                    return 1 if (a[0] and b[1]) or (a[1] and b[0]) else 0

                launch = sum(differ(inputs[node], inputs2[node]) for node in state.values())
                capture = sum(differ(inputs2[state[label]], second[node]) for node, label in observed)
                nodes = sum(differ(first[node], second[node]) for node in range(len(model.nodes)))
                switching.append(f"t {k} {launch} {capture} {nodes}")
            rows = list(records(responses_path))
            got = [row[2] if len(row) > 2 else "" for row in rows[1:]]
            if rows[0] != ["responses", model.name, str(len(patterns)), str(len(observed))] or got != expected:
                fail("sim", index, "capture-frame responses differ from brute force")
            lines = [" ".join(row) for row in records(toggles_path)]
            if lines != [f"toggles {model.name} {len(patterns)}"] + switching:
                fail("toggles", index, "switching counts differ from brute force")
            lines = [" ".join(row) for row in records(probed_path)]
            if lines != [f"probe {model.name} {len(patterns)} {len(probe_nodes)}"] + probed:
                fail("sim", index, "probed capture-frame values differ from brute force")

        totals["fsim"] += 1
        status_path = stem.with_suffix(".fsim")
        code, _, err = engine.run("fsim", "--frames", 2, "--model", model_path, "--faults", faults_path,
                                  "--patterns", patterns_path, "--status-out", status_path,
                                  "--threads", rng.choice([1, 2, 4]))
        if code != 0:
            fail("fsim", index, f"exit {code}: {err.strip()}")
        else:
            problems = verify_two_frames(model, faults, read_status(status_path, faults), "fsim", [], [], patterns)
            if problems:
                fail("fsim", index, problems[0])

        totals["atpg"] += 1
        options = ["--seed", rng.randrange(1, 1000), "--random-blocks", rng.choice([0, 0, 1, 64])]
        if rng.random() < 0.3:
            options.append("--no-compact")
        if rng.random() < 0.2:
            options.append("--no-merge")
        if rng.random() < 0.4:
            options += ["--fill", rng.choice(["0", "1"])]
        out_patterns, status_path = stem.with_suffix(".atpg.patterns"), stem.with_suffix(".atpg")
        code, _, err = engine.run("atpg", "--frames", 2, "--model", model_path, "--faults", faults_path,
                                  "--patterns-out", out_patterns, "--status-out", status_path, *options)
        if code != 0:
            fail("atpg", index, f"exit {code}: {err.strip()}")
        else:
            status = read_status(status_path, faults)
            aborted += sum(1 for state in status if state[0] == "A")
            problems = verify_two_frames(model, faults, status, "atpg", [], [], read_patterns(out_patterns))
            if problems:
                fail("atpg", index, f"{' '.join(map(str, options))}: {problems[0]}")
            if index % 5 == 0:
                totals["threads"] += 1
                other_patterns, other_status = stem.with_suffix(".t3.patterns"), stem.with_suffix(".t3")
                code, _, err = engine.run("atpg", "--frames", 2, "--model", model_path, "--faults", faults_path,
                                          "--patterns-out", other_patterns, "--status-out", other_status,
                                          "--threads", 3, *options)
                if code != 0 or other_patterns.read_text() != out_patterns.read_text() or \
                        other_status.read_text() != status_path.read_text():
                    fail("threads", index, "three threads give other results than one")

        totals["prove"] += 1
        freed, observe = random_kinds(rng, model)
        status_path = stem.with_suffix(".prove")
        code, _, err = engine.run("prove", "--frames", 2, "--model", model_path, "--faults", faults_path,
                                  "--status-out", status_path, *kinds_options(freed, observe))
        if code != 0:
            fail("prove", index, f"exit {code}: {err.strip()}")
        else:
            problems = verify_two_frames(model, faults, read_status(status_path, faults), "prove", freed, observe,
                                         None)
            if problems:
                fail("prove", index, f"{' '.join(kinds_options(freed, observe))}: {problems[0]}")

    meaning = {
        "sim": "capture-frame responses equal brute force",
        "toggles": "switching at the launch and capture edges equals brute force",
        "fsim": "first transition detections equal brute force",
        "atpg": "D confirmed on the written pattern and output, U by exhaustion",
        "prove": "D and U confirmed by exhaustion, freed and observed kinds at random, no A",
        "threads": "three threads write the same files as one",
    }
    for kind, total in totals.items():
        bad = failures.get(kind, [])
        for text in bad[:10]:
            verdicts.record(False, f"two frames {kind}: {text}")
        if len(bad) > 10:
            print(f"NOTE two frames {kind}: {len(bad) - 10} more failures")
        if not bad:
            verdicts.record(True, f"two frames {kind}: {total} runs, {meaning[kind]}")
    print(f"NOTE two-frame models: {aborted} faults aborted by atpg (left unchecked)")


# planted engine faults: each is a one-line change to a copy of the sources, which the two-frame
# checks must catch
PLANTS = {
    "frame-link": ("model.cpp", "          source = found->second;\n", "          source = node;\n",
                   "a captured flip-flop keeps its load in the capture frame"),
    "transition-rule": ("model.cpp", "    fault.cond_value = fault.value;\n", "    fault.cond_value = !fault.value;\n",
                        "the launch condition takes the final value instead of the initial one"),
    "held-state": ("model.cpp", "        two.fanins.push_back(k == 1 && held.count(node) ? node : list[k] + count);\n",
                   "        two.fanins.push_back(list[k] + count);\n",
                   "a gated flip-flop's held state is read from its delayed output pin"),
    "fsim-condition": ("faultsim.cpp", "  if (fault.cond >= 0) acting = fault.cond_value ? good.one[fault.cond] : good.zero[fault.cond];\n",
                       "", "the fault simulator ignores the launch condition"),
}


def check_plant(name, sources, compiler, flags, work, count, seed):
    file, old, new, meaning = PLANTS[name]
    folder = Path(work) / f"plant-{name}"
    folder.mkdir(parents=True, exist_ok=True)
    for path in Path(sources).iterdir():
        if path.suffix in (".cpp", ".h"):
            (folder / path.name).write_text(path.read_text())
    text = (folder / file).read_text()
    if text.count(old) != 1:
        print(f"FAIL planted {name}: the line to change is not in {file} once")
        return 1
    (folder / file).write_text(text.replace(old, new))
    binary = folder / "atpg_engine"
    done = subprocess.run(compiler.split() + flags.split() + ["-o", str(binary)] +
                          sorted(str(p) for p in folder.glob("*.cpp")), capture_output=True, text=True)
    if done.returncode != 0:
        print(f"FAIL planted {name}: the changed engine does not build: {done.stderr.strip()[-300:]}")
        return 1
    engine = Engine(binary, folder / "work")
    verdicts = Verdicts()
    cross_check_two_frames(engine, count, seed, verdicts)
    if verdicts.failed:
        print(f"PASS planted {name} ({meaning}) fails {verdicts.failed} of the two-frame checks")
        return 0
    print(f"FAIL planted {name} ({meaning}) passed every two-frame check")
    return 1


# a large random model for timing, with local cones as in a scan design: the unknown functional
# inputs reach the logic through input stages (a multiplexer or an and gate before a captured node),
# as the inputs of a design reach its input registers

def write_large(directory, nodes_total, faults_total, seed):
    rng = random.Random(seed)
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    scan, functional, pins, nonscan = 45000, 1000, 4, 62
    kinds = ["s"] * scan + ["f"] * functional + ["t"] * pins + ["n"] * nonscan
    rng.shuffle(kinds)
    values = [{"s": "-", "f": "X", "t": rng.choice("01"), "n": rng.choice("01X")}[kind] for kind in kinds]
    known_sources = [node for node, value in enumerate(values) if value != "X"]
    unknown_sources = [node for node, value in enumerate(values) if value == "X"]
    rng.shuffle(unknown_sources)
    first_gate = len(kinds)
    level = [0] * first_gate
    types = ["NA"] * 5 + ["NO"] * 4 + ["A"] * 3 + ["O"] * 3 + ["N"] * 4 + ["B"] + ["X"] + ["XN"] + ["M"] * 2
    stage_rate = len(unknown_sources) / (nodes_total - first_gate)
    lines, unused, staged = [], [], []
    position = 0.0
    step = len(known_sources) / (nodes_total - first_gate)

    def source():
        return known_sources[int(position + rng.uniform(-300, 300)) % len(known_sources)]

    for node in range(first_gate, nodes_total):
        position += step
        if unknown_sources and rng.random() < stage_rate:
            unknown = unknown_sources.pop()
            if rng.random() < 0.5 and node - first_gate > 64:
                kind, fanins = "M", [source(), unknown, node - 1 - rng.randrange(32)]
            else:
                kind, fanins = "A", [unknown, source()]
            staged.append(node)
            if rng.random() < 0.3:
                unused.append(node)
        else:
            kind = rng.choice(types)
            count = 1 if kind in ("N", "B") else 3 if kind == "M" else rng.choice([2, 2, 2, 3, 4])
            fanins = []
            for _ in range(count):
                choice = rng.random()
                candidate = None
                # gates that drive nothing yet are taken first, so that nearly every gate has a load
                while choice < 0.45 and unused and candidate is None:
                    pick = unused.pop(rng.randrange(max(0, len(unused) - 64), len(unused)))
                    if level[pick] < 60:
                        candidate = pick
                if candidate is None and choice < 0.65 and node - first_gate > 64:
                    pick = node - 1 - int(rng.expovariate(1 / 40)) % 2000
                    if pick >= first_gate and level[pick] < 60:
                        candidate = pick
                if candidate is None:
                    candidate = source()
                fanins.append(candidate)
            unused.append(node)
            if len(unused) > 4000:
                del unused[:1000]
        level.append(1 + max(level[f] for f in fanins))
        lines.append(" ".join(["n", kind] + [str(f) for f in fanins]))
    used = bytearray(nodes_total)
    for line in lines:
        for field in line.split(" ")[2:]:
            used[int(field)] = 1
    staged_set = set(staged)
    sinks = [node for node in range(first_gate, nodes_total) if not used[node] and node not in staged_set]
    rng.shuffle(sinks)
    observed = staged + sinks[: scan - len(staged)]
    while len(observed) < scan:
        observed.append(rng.randrange(first_gate, nodes_total))
    rng.shuffle(observed)
    outputs = [f"o {node} s q{k}" for k, node in enumerate(observed)]
    outputs += [f"o {rng.randrange(first_gate, nodes_total)} f port{k}" for k in range(functional)]
    outputs += [f"o {rng.randrange(first_gate, nodes_total)} n sync{k}" for k in range(nonscan)]
    with open(directory / "large.model", "w") as out:
        out.write(f"model large {nodes_total}\n")
        out.write("n I\n" * first_gate)
        out.write("\n".join(lines) + "\n")
        out.write("".join(f"i {node} {kind} {values[node]} in{node}\n" for node, kind in enumerate(kinds)))
        out.write("\n".join(outputs) + "\n")
    sites = rng.sample(range(2 * nodes_total), faults_total)
    with open(directory / "large.faults", "w") as out:
        for k, site in enumerate(sorted(sites)):
            out.write(f"f {k} {site // 2} {site % 2}\n")
    print(f"large model: {nodes_total} nodes, depth {max(level)}, {len(sinks)} gates without a load, "
          f"{len(staged)} input stages, {faults_total} faults in {directory}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine")
    parser.add_argument("--cases", default="tests/cases/dft/engine")
    parser.add_argument("--work", required=True)
    parser.add_argument("--models", type=int, default=300)
    parser.add_argument("--two-frame-models", type=int, default=300)
    parser.add_argument("--plant", choices=sorted(PLANTS), help="build a copy of the engine with this fault")
    parser.add_argument("--sources", default="dft/engine")
    parser.add_argument("--cxx", default="g++")
    parser.add_argument("--flags", default="-std=c++17 -O2 -pthread")
    parser.add_argument("--only-two-frames", action="store_true",
                        help="run the two-frame checks alone, as for a planted engine fault")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--write-large", action="store_true",
                        help="write a large random model and faults into --work and stop")
    parser.add_argument("--nodes", type=int, default=700000)
    parser.add_argument("--faults", type=int, default=500000)
    args = parser.parse_args()

    if args.write_large:
        write_large(args.work, args.nodes, args.faults, args.seed)
        return 0
    if args.plant:
        return check_plant(args.plant, args.sources, args.cxx, args.flags, args.work, args.two_frame_models, args.seed)
    engine_path = Path(args.engine or "")
    if not args.engine or not engine_path.is_file():
        print(f"FAIL engine {engine_path} is missing")
        return 1
    cases = Path(args.cases)
    expects = sorted(cases.glob("*.expect"))
    if not expects:
        print(f"FAIL no expected files in {cases}")
        return 1
    engine = Engine(engine_path.resolve(), args.work)
    verdicts = Verdicts()
    if args.only_two_frames:
        try:
            cross_check_two_frames(engine, args.two_frame_models, args.seed, verdicts)
        except (OSError, ValueError, IndexError, KeyError) as error:
            verdicts.record(False, f"two-frame models: {error}")
        return verdicts.finish()
    for path in expects:
        try:
            check_expect(engine, cases, path, verdicts)
        except (OSError, ValueError, IndexError) as error:
            verdicts.record(False, f"{path.name}: {error}")
    check_rejects(engine, cases, verdicts)
    try:
        check_merging(engine, cases, verdicts)
    except (OSError, ValueError, IndexError) as error:
        verdicts.record(False, f"merging: {error}")
    try:
        cross_check(engine, args.models, args.seed, verdicts)
    except (OSError, ValueError, IndexError) as error:
        verdicts.record(False, f"random models: {error}")
    try:
        cross_check_two_frames(engine, args.two_frame_models, args.seed, verdicts)
    except (OSError, ValueError, IndexError, KeyError) as error:
        verdicts.record(False, f"two-frame models: {error}")
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(main())
