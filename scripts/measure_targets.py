#!/usr/bin/env python3
"""Measures the targets of the statement of work that the sign-off command does not judge."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import Def  # noqa: E402

SLVT_LIMIT = 28.0
IR_LIMIT = 3.0
IR_SCALE = 1.25
NOT_COUNTED = ("TAPCELL", "FILLER", "DECAP")


def slvt_share(path):
    layout = Def(path)
    cells = [e["master"] for e in layout.components.values()
             if e["master"].endswith(("_R", "_L", "_SL")) and not e["master"].startswith(NOT_COUNTED)]
    if not cells:
        raise ValueError(f"{path}: no standard cells")
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    return 100.0 * slvt / len(cells), len(cells)


def drops(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError(f"{path}: no ir check in the report")
    per_net = {}
    for item in check.get("items", []):
        match = re.search(r"^([\d.]+)\s*%", item.get("text", ""))
        if item.get("name", "").startswith("drop/") and match:
            per_net[item["name"][len("drop/"):]] = float(match.group(1))
    if not per_net:
        raise ValueError(f"{path}: the ir check gives no drop per net")
    return per_net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--cluster-def", required=True)
    parser.add_argument("--tile-report", required=True, help="sign-off report.json of the tile")
    parser.add_argument("--cluster-report", required=True, help="sign-off report.json of the cluster")
    args = parser.parse_args()

    passed = failed = 0

    def verdict(ok, text):
        nonlocal passed, failed
        print(f"{'pass' if ok else 'FAIL'} {text}")
        passed += ok
        failed += not ok

    for level, path in (("tile", args.tile_def), ("cluster", args.cluster_def)):
        if not os.path.exists(path):
            verdict(False, f"{level}: {path} is missing")
            continue
        share, count = slvt_share(path)
        verdict(share <= SLVT_LIMIT, f"{level}: SLVT {share:.1f}% of {count} cells (at most {SLVT_LIMIT:.0f}%)")

    for path in (args.tile_report, args.cluster_report):
        if not os.path.exists(path):
            verdict(False, f"{path} is missing")
            print(f"{passed} passed, {failed} failed")
            return 1
    tile = drops(args.tile_report)
    cluster = drops(args.cluster_report)

    # the tile's VDD is VDD_FAB at the top, and both levels' drops add
    rails = {"VDD_FAB": ("VDD", "VDD_FAB"), "VDD_AON": (None, "VDD_AON"), "VSS": ("VSS", "VSS")}
    for rail, (tile_net, cluster_net) in rails.items():
        parts = []
        if tile_net:
            if tile_net not in tile:
                verdict(False, f"{rail}: the tile report has no drop on {tile_net}")
                continue
            parts.append(tile[tile_net])
        if cluster_net not in cluster:
            verdict(False, f"{rail}: the cluster report has no drop on {cluster_net}")
            continue
        parts.append(cluster[cluster_net])
        total = IR_SCALE * sum(parts)
        verdict(total <= IR_LIMIT, f"{rail}: {IR_SCALE} x ({' + '.join(f'{p:.2f}' for p in parts)})% = "
                f"{total:.2f}% at 1.25 times the peak run's power (at most {IR_LIMIT:.0f}%)")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
