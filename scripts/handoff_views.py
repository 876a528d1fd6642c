#!/usr/bin/env python3
"""Copies the hand-off views of both levels under one folder per level, unchanged."""

import argparse
import filecmp
import os
import shutil
import sys

CORNERS = {"ss": "slow", "ff": "fast", "tt": "typical"}
MODES = {"tile": ("func", "shift"), "cluster": ("func", "shift", "standby")}


def views(folder, level, constraints):
    files = {
        f"{level}.gds": f"{folder}/final.gds",
        f"{level}.lef": f"{folder}/views/{level}.lef",
        f"{level}.v": f"{folder}/views/{level}.v",
    }
    for corner, view in CORNERS.items():
        files[f"{level}_{corner}.lib"] = f"{folder}/views/{level}_{view}.lib"
        files[f"{level}_{corner}.spef"] = f"{folder}/views/{level}_{view}.spef"
    for mode in MODES[level]:
        files[f"{level}_{mode}.sdc"] = f"{constraints}/{mode}.sdc"
    if level == "cluster":
        files["cluster.upf"] = "upf/cluster.upf"
        files["cluster_bumps.csv"] = "bumps/cluster.csv"
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build", help="folder with the levels' layouts and views")
    parser.add_argument("--tile", help="folder of the tile's layout and views, if not the build's")
    parser.add_argument("--cluster", help="folder of the cluster's layout and views, if not the build's")
    parser.add_argument("--tile-constraints", default="constraints/tile")
    parser.add_argument("--cluster-constraints", default="constraints/cluster")
    parser.add_argument("--out", default="build/handoff")
    args = parser.parse_args()

    folders = {"tile": args.tile or f"{args.build}/tile", "cluster": args.cluster or f"{args.build}/cluster"}
    constraints = {"tile": args.tile_constraints, "cluster": args.cluster_constraints}
    plan = {level: views(folders[level], level, constraints[level]) for level in MODES}
    missing = [source for files in plan.values() for source in files.values() if not os.path.isfile(source)]
    for source in missing:
        print(f"FAIL missing view {source}")
    if missing:
        return 1

    failed = 0
    for level, files in plan.items():
        os.makedirs(os.path.join(args.out, level), exist_ok=True)
        for name, source in files.items():
            target = os.path.join(args.out, level, name)
            shutil.copyfile(source, target)
            same = filecmp.cmp(source, target, shallow=False)
            failed += not same
            print(f"{'pass' if same else 'FAIL'} {target} from {source} ({os.path.getsize(target)} bytes)")
    print(f"{sum(len(files) for files in plan.values()) - failed} copied, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
