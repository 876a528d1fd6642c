#!/usr/bin/env python3
import argparse
import json
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "dft"))

from netlist import Design, NetlistError  # noqa: E402
import liberty  # noqa: E402
import sim_cells  # noqa: E402


def pin_faults(design, module_name, library, prefix, counts, level):
    module = design.modules[module_name]
    for instance in module.instances.values():
        if instance.cell in design.modules:
            pin_faults(design, instance.cell, library, prefix + "x.", counts, "tile")
            continue
        if instance.cell not in library:
            raise SystemExit(f"class_sums: no Liberty cell {instance.cell}")
        counts[level] = counts.get(level, 0) + 2 * len(library[instance.cell].pins)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "cluster"], required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--cluster")
    parser.add_argument("--coverage", required=True, help="coverage.json of the run")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME"))
    args = parser.parse_args()

    paths = [args.tile] + ([args.cluster] if args.level == "cluster" else [])
    try:
        design = Design(paths, sim_cells.kit_modules(args.flow_home))
    except (NetlistError, sim_cells.ModelError) as error:
        sys.exit(f"class_sums: {error}")
    used = set()
    for module in design.modules.values():
        used.update(i.cell for i in module.instances.values() if i.cell not in design.modules)
    library = liberty.read_cells(liberty.library_files(args.flow_home), used)

    # every signal pin of every leaf cell, two faults each, counted from the netlist
    counts = {}
    pin_faults(design, args.level, library, "", counts, "tile" if args.level == "tile" else "top")
    if args.level == "cluster":
        counts["cluster"] = counts.get("tile", 0) + counts.get("top", 0)

    report = json.loads(Path(args.coverage).read_text())
    failures = 0
    for level, expected in sorted(counts.items()):
        entry = report["levels"].get(level)
        if entry is None:
            print(f"FAIL {level}: no figures in {args.coverage}")
            failures += 1
            continue
        summed = sum(entry["uncollapsed"].values())
        collapsed = sum(entry["collapsed"].values())
        ok = summed == expected and collapsed == entry["total"]
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {level}: classes add up to {summed} faults, the netlist has {expected} "
              f"(two a cell pin); collapsed classes {collapsed}, total {entry['total']}")
    print(f"END {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
