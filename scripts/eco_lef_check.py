#!/usr/bin/env python3
"""Holds a later release's abstract of a level to an earlier one's: outline, pins and obstructions, or
with --footprint outline, pins and their order, the obstructions free to differ."""

import argparse
import json
import os
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_lef import LefError, read_lef  # noqa: E402


def differences(before_path, after_path, footprint=False):
    try:
        before = {macro.name: macro for macro in read_lef(before_path)}
        after = {macro.name: macro for macro in read_lef(after_path)}
    except LefError as error:
        return [str(error)]
    found = []
    if set(before) != set(after):
        found.append(f"macros {sorted(before)} against {sorted(after)}")
    for name in sorted(set(before) & set(after)):
        old, new = before[name], after[name]
        for field in ("size", "origin", "foreign"):
            if getattr(old, field) != getattr(new, field):
                found.append(f"{name} {field} {getattr(old, field)} against {getattr(new, field)}")
        for pin in sorted(set(old.pins) | set(new.pins)):
            if pin not in new.pins or pin not in old.pins:
                found.append(f"{name} pin {pin} only in {'the earlier' if pin in old.pins else 'the later'} abstract")
            elif old.pins[pin] != new.pins[pin]:
                found.append(f"{name} pin {pin} differs in use or shape")
        if footprint:
            order = [(a, b) for a, b in zip(old.pins, new.pins) if a != b]
            if set(old.pins) == set(new.pins) and order:
                position = list(old.pins).index(order[0][0]) + 1
                found.append(f"{name} pin order differs from position {position}: {order[0][0]} against "
                             f"{order[0][1]}, {len(order)} places in all")
            continue
        for layer in sorted(set(old.obstructions) | set(new.obstructions)):
            if sorted(old.obstructions.get(layer, [])) != sorted(new.obstructions.get(layer, [])):
                found.append(f"{name} obstructions on {layer} differ")
    return found


def plant(source, target, fault):
    with open(source) as handle:
        text = handle.read()
    if fault["find"] not in text:
        raise SystemExit(f"eco_lef_check: fault {fault['name']} finds nothing to change")
    with open(target, "w") as handle:
        handle.write(text.replace(fault["find"], fault["replace"], 1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="the earlier release's LEF")
    parser.add_argument("--after", required=True, help="the later release's LEF")
    parser.add_argument("--faults", help="planted faults in copies of the later LEF; each must fail")
    parser.add_argument("--work", default="build/eco/lef_faults")
    parser.add_argument("--footprint", action="store_true",
                        help="outline, pins and pin order alone; obstructions may differ")
    args = parser.parse_args()
    compared = "outline, pins and pin order" if args.footprint else "outline, pins and obstructions"

    for path in (args.before, args.after):
        if not os.path.isfile(path):
            print(f"FAIL {path} is missing")
            return 1

    if not args.faults:
        found = differences(args.before, args.after, args.footprint)
        for line in found:
            print(f"FAIL {line}")
        print(f"{'FAIL' if found else 'pass'} {args.after} against {args.before}: "
              f"{len(found)} differences in {compared}")
        return 1 if found else 0

    with open(args.faults) as handle:
        faults = json.load(handle)
    os.makedirs(args.work, exist_ok=True)

    # a fault counts by the differences that it adds to those of the later LEF as it is
    baseline = set(differences(args.before, args.after, args.footprint))
    if baseline:
        print(f"note {len(baseline)} differences before planting, left out of the verdicts")
    caught = 0
    for fault in faults:
        copy = os.path.join(args.work, f"{fault['name']}.lef")
        shutil.copyfile(args.after, copy)
        plant(args.after, copy, fault)
        found = [line for line in differences(args.before, copy, args.footprint) if line not in baseline]
        # a case that says nothing is a change that the check must let through
        if fault["says"] is None:
            ok = not found
        else:
            ok = any(fault["says"] in line for line in found)
        caught += ok
        print(f"{'pass' if ok else 'FAIL'} {fault['name']}: {found[0] if found else 'no difference found'}")
    print(f"{caught} of {len(faults)} planted faults caught")
    return 0 if caught == len(faults) else 1


if __name__ == "__main__":
    sys.exit(main())
