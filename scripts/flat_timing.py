#!/usr/bin/env python3
"""Flat timing of the cluster with all eight tiles, in every mode at the slow and fast corners.
With --fault SDC it runs one case on a planted constraint and expects it to fail."""

import argparse
import os
import re
import subprocess
import sys

MODES = ("func", "standby", "shift")
CORNERS = ("slow", "fast")


def run(pnr, mode, corner, work, sdc=None):
    report = os.path.join(work, f"{mode}_{corner}.txt")
    log = os.path.join(work, f"{mode}_{corner}.log")
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_REPORT=report)
    if sdc:
        environment["FLAT_SDC"] = sdc
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as handle:
        result = subprocess.run(pnr.split() + ["flow/flat_timing.tcl"], env=environment, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=900)
    if result.returncode != 0 or not os.path.exists(report):
        raise RuntimeError(f"{mode} {corner}: the timing run failed, see {log}")
    with open(report) as handle:
        text = handle.read()
    figures = {}
    for key in ("setup", "hold", "ports_setup", "ports_hold"):
        match = re.search(rf"(?:^|\s){key} (-?[\d.]+)", text)
        if not match:
            raise RuntimeError(f"{mode} {corner}: no {key} figure in {report}")
        figures[key] = float(match.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--work", default="build/flat")
    parser.add_argument("--fault", help="planted constraints; the check must fail on them")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    for path in ("build/tile/views/tile.v", "build/cluster/views/cluster.v"):
        if not os.path.exists(path):
            print(f"FAIL {path} is missing")
            print("0 passed, 1 failed")
            return 1

    passed = failed = 0
    cases = [("func", "slow")] if args.fault else [(m, c) for m in MODES for c in CORNERS]
    for mode, corner in cases:
        try:
            figures = run(args.pnr, mode, corner, args.work, args.fault)
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            print(f"FAIL {error}")
            failed += 1
            continue
        ok = figures["setup"] >= 0 and figures["hold"] >= 0
        if args.fault:
            ok = not ok
        print(f"{'pass' if ok else 'FAIL'} {mode} {corner}: register to register setup {figures['setup']:+.1f} ps, "
              f"hold {figures['hold']:+.1f} ps (ports, judged per level: setup {figures['ports_setup']:+.1f}, "
              f"hold {figures['ports_hold']:+.1f})" + (" on the planted constraints, which must fail" if args.fault else ""))
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
