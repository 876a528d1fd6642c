#!/usr/bin/env python3
import argparse
import random
import sys
from collections import defaultdict
from pathlib import Path


def observed_names(model):
    """Names of the model's observation points in file order, as the generator numbers them."""
    names = []
    with open(model) as handle:
        for line in handle:
            if line.startswith("o "):
                names.append(line.split()[3])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faults", required=True, help="faults.tsv of the model")
    parser.add_argument("--classes", required=True, help="classes.tsv of the coverage run")
    parser.add_argument("--models", required=True, help="folder of the models")
    parser.add_argument("--level", required=True, help="tile or top")
    parser.add_argument("--random", type=int, default=300)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    detected = {}
    with open(args.classes) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            ident, level, klass, detail = line.rstrip("\n").split("\t")
            if klass == "capture":
                clock, pattern, output = detail.split()
                detected[int(ident)] = (clock, int(pattern), int(output))
    if not detected:
        sys.exit("inject_select: no fault detected by a capture pattern")

    names = {}
    candidates = []
    masters = defaultdict(list)
    every = set()
    with open(args.faults) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            ident, path, cell, pin, value, level, klass, rep = fields[:8]
            if level != args.level:
                continue
            every.add((cell, pin, value))
            if int(rep) not in detected:
                continue
            clock, pattern, output = detected[int(rep)]
            if clock not in names:
                names[clock] = observed_names(Path(args.models) / f"{clock}.model")
            entry = (int(ident), path, cell, pin, int(value), clock, pattern, names[clock][output])
            if int(ident) == int(rep):
                candidates.append(entry)
            masters[(cell, pin, value)].append(entry)

    rng = random.Random(args.seed)
    chosen = rng.sample(candidates, min(args.random, len(candidates)))
    picked = {entry[0] for entry in chosen}
    for key in sorted(masters):
        options = [entry for entry in masters[key] if entry[0] not in picked]
        if options:
            entry = rng.choice(sorted(options))
            chosen.append(entry)
            picked.add(entry[0])
    uncovered = sorted(every - set(masters))
    with open(args.out, "w") as handle:
        handle.write(f"# written by dft/inject_select.py: seed {args.seed}, {min(args.random, len(candidates))} "
                     f"at random of {len(candidates)}, then one a cell master, pin and stuck value\n")
        handle.write("# id instance pin value set pattern observing_flop\n")
        for entry in chosen:
            ident, path, cell, pin, value, clock, pattern, flop = entry
            handle.write(f"{ident} {path} {pin} {value} {clock} {pattern} {flop}\n")
    with open(str(args.out) + ".unmatched", "w") as handle:
        handle.write("# written by dft/inject_select.py: cell master, pin and stuck value used in the netlist "
                     "with no fault that a capture pattern detects\n")
        for cell, pin, value in uncovered:
            handle.write(f"{cell} {pin} {value}\n")
    print(f"{len(chosen)} faults chosen ({min(args.random, len(candidates))} at random, seed {args.seed}), "
          f"{len(masters)} master/pin/value kinds with a detected fault, {len(uncovered)} without")


if __name__ == "__main__":
    main()
