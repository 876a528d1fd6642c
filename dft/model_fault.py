#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--faults", required=True, help="the model's fault list")
    parser.add_argument("--classes", required=True, help="classes.tsv of the coverage run")
    parser.add_argument("--set", required=True, help="the capture clock of the model")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    detected = set()
    with open(args.classes) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 4 and fields[2] == "capture" and fields[3].startswith(args.set + " "):
                detected.add(int(fields[0]))
    nodes = {}
    with open(args.faults) as handle:
        for line in handle:
            if line.startswith("f "):
                _, ident, node, value = line.split()
                if int(ident) in detected:
                    nodes.setdefault(int(node), int(ident))
    lines = open(args.model).read().split("\n")
    index = -1
    planted = None
    for number, line in enumerate(lines):
        if line.startswith("n "):
            index += 1
            fields = line.split()
            if fields[1] == "B" and index in nodes and planted is None:
                # a cell pin read inverted: the translation error that the pattern run must catch
                lines[number] = "n N " + fields[2]
                planted = (index, nodes[index])
    if planted is None:
        sys.exit("model_fault: no detected pin node to plant on")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"planted: node {planted[0]} (pin of fault {planted[1]}) read inverted")


if __name__ == "__main__":
    main()
