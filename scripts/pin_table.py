#!/usr/bin/env python3
"""Write the places of a level's ports from its DEF, for a later grade to take over.

Each row gives a signal port's name, layer, centre and size in um, as the DEF places it. Supply
pins and ports whose name matches --exclude (fnmatch patterns) are left out. --check compares the table with the DEF
and fails on any port that is missing, added or placed differently.
"""
import argparse
import fnmatch
import sys

from defread import Def

HEADER = "# written by scripts/pin_table.py from {source}: do not edit\nname,layer,x_um,y_um,width_um,height_um\n"


def rows(layout, exclude):
    lines = []
    for name in sorted(layout.pins):
        pin = layout.pins[name]
        if pin["use"] in ("POWER", "GROUND") or any(fnmatch.fnmatchcase(name, pattern) for pattern in exclude):
            continue
        if not pin["placed"]:
            sys.exit(f"pin_table: {name} is not placed")
        x0, y0, x1, y1 = pin["box"]
        lines.append(f"{name},{pin['layer']},{pin['x']:.3f},{pin['y']:.3f},{x1 - x0:.3f},{y1 - y0:.3f}\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--source", required=True, help="what the DEF is, for the table's first line")
    parser.add_argument("--exclude", nargs="*", default=[])
    parser.add_argument("--table", required=True)
    parser.add_argument("--check", action="store_true", help="compare the table with the DEF")
    args = parser.parse_args()

    content = HEADER.format(source=args.source) + "".join(rows(Def(args.def_file), args.exclude))
    if not args.check:
        with open(args.table, "w") as handle:
            handle.write(content)
        print(f"wrote {args.table}")
        return
    with open(args.table) as handle:
        committed = handle.read().splitlines()[1:]
    fresh = content.splitlines()[1:]
    missing = sorted(set(committed) - set(fresh))
    added = sorted(set(fresh) - set(committed))
    for line in missing:
        print(f"FAIL in the table, not in {args.def_file}: {line}")
    for line in added:
        print(f"FAIL in {args.def_file}, not in the table: {line}")
    if missing or added:
        sys.exit(f"pin_table: {len(missing) + len(added)} differences")
    print(f"pass {args.table}: {len(fresh) - 1} ports as {args.def_file} places them")


if __name__ == "__main__":
    main()
