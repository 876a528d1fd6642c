#!/usr/bin/env python3
"""Flat timing of the cluster with all eight tiles, in every mode at the slow and fast corners.
With --fault SDC it runs one case on a planted constraint and expects the figure named by --expect
to fail."""

import argparse
import os
import re
import subprocess
import sys

MODES = ("func", "standby", "shift")
CORNERS = ("slow", "fast")
CLASSES = ("register", "abutment", "spine", "band_to_tile", "tile_to_band", "inputs", "outputs")
KEYS = tuple(f"{name}_{kind}" for name in CLASSES for kind in ("setup", "hold"))

# the tile clock gates are held shut in standby, so no timed path starts or ends in a tile
STOPPED = {"standby": ("abutment", "spine", "band_to_tile", "tile_to_band")}


def run(pnr, mode, corner, work, views, sdc=None):
    report = os.path.join(work, f"{mode}_{corner}.txt")
    log = os.path.join(work, f"{mode}_{corner}.log")
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_REPORT=report, **views)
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

    match = re.search(r"^reference (\S+) arrival (-?[\d.]+) mean (-?[\d.]+)", text, re.M)
    if not match:
        raise RuntimeError(f"{mode} {corner}: no port reference in {report}")
    reference = f"{match.group(1)} at {float(match.group(2)):.1f} ps (top mean {float(match.group(3)):.1f})"

    figures = {}
    for key in KEYS:
        match = re.search(rf"^{key} (-?[\d.]+|none)$", text, re.M)
        if not match:
            raise RuntimeError(f"{mode} {corner}: no {key} figure in {report}")
        if match.group(1) == "none":
            if key.rsplit("_", 1)[0] not in STOPPED.get(mode, ()):
                raise RuntimeError(f"{mode} {corner}: no timed path for {key} in {report}")
            figures[key] = None
        else:
            figures[key] = float(match.group(1))
    return figures, reference


def failures(figures):
    bad = []
    for key, value in figures.items():
        if value is None:
            continue
        if (key.endswith("_hold") and value <= 0) or (key.endswith("_setup") and value < 0):
            bad.append(key)
    return bad


def show(figures, name):
    values = [figures[f"{name}_{kind}"] for kind in ("setup", "hold")]
    if values == [None, None]:
        return f"{name.replace('_', ' ')} stopped"
    return f"{name.replace('_', ' ')} " + "/".join("none" if value is None else f"{value:+.1f}" for value in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--work", default="build/flat")
    parser.add_argument("--cluster", default="build/cluster/views", help="folder of the cluster's views")
    parser.add_argument("--tile", default="build/tile/views", help="folder of the tile's views")
    parser.add_argument("--constraints", default="constraints/cluster", help="folder of the cluster's constraints")
    parser.add_argument("--fault", help="planted constraints; the check must fail on them")
    parser.add_argument("--expect", choices=KEYS, help="with --fault, the figure that must fail")
    args = parser.parse_args()
    if args.fault and not args.expect:
        parser.error("--fault needs --expect")
    os.makedirs(args.work, exist_ok=True)
    inputs = [os.path.join(args.tile, "tile.v"), os.path.join(args.cluster, "cluster.v")]
    inputs += [os.path.join(args.constraints, f"{mode}.sdc") for mode in MODES]
    inputs += [os.path.join(folder, f"{level}_{corner}.spef") for folder, level in ((args.tile, "tile"),
               (args.cluster, "cluster")) for corner in CORNERS]
    missing = [path for path in inputs + [args.fault] if path and not os.path.exists(path)]
    for path in missing:
        print(f"FAIL {path} is missing")
    if missing:
        print(f"0 passed, {len(missing)} failed")
        return 1
    views = {"FLAT_CLUSTER": args.cluster, "FLAT_TILE": args.tile, "FLAT_CONSTRAINTS": args.constraints}

    passed = failed = 0
    cases = [("func", "slow")] if args.fault else [(m, c) for m in MODES for c in CORNERS]
    for mode, corner in cases:
        try:
            figures, reference = run(args.pnr, mode, corner, args.work, views, args.fault)
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            print(f"FAIL {error}")
            failed += 1
            continue
        bad = failures(figures)
        ok = args.expect in bad if args.fault else not bad
        line = f"{'pass' if ok else 'FAIL'} {mode} {corner}, setup/hold in ps: "
        line += ", ".join(show(figures, name) for name in CLASSES)
        line += f"; ports from {reference}"
        if bad:
            line += f"; failing {' '.join(bad)}"
        if args.fault:
            line += f" on the planted constraints, where {args.expect} must fail"
        print(line)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
