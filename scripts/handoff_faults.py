#!/usr/bin/env python3
"""Plants each fault of tests/cases/handoff_faults.json in a copy of the hand-off and expects the
hand-off checks to fail on it with the named item."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

LEVELS = ("tile", "cluster")


def command(check, handoff, sources):
    if check == "bumps":
        return [sys.executable, "scripts/handoff_bumps.py", "--handoff", handoff, "--sources", sources]
    kind, level = check.split()
    if kind != "lef" or level not in LEVELS:
        raise ValueError(f"unknown check {check}")
    return [sys.executable, "scripts/handoff_lef.py", level, "--handoff", handoff]


def plant(case, handoff, sources, folder):
    # every view a link to the hand-off's own, but the planted one
    shutil.rmtree(folder, ignore_errors=True)
    for level in LEVELS:
        os.makedirs(os.path.join(folder, level))
        for name in os.listdir(os.path.join(handoff, level)):
            os.symlink(os.path.abspath(os.path.join(handoff, level, name)), os.path.join(folder, level, name))
    planted_sources = sources
    if "remove" in case:
        os.remove(os.path.join(folder, case["remove"]))
    if "file" in case:
        if case["file"] == "sources":
            source, target = sources, os.path.join(folder, "cluster_sources.toml")
            planted_sources = target
        else:
            source, target = os.path.join(handoff, case["file"]), os.path.join(folder, case["file"])
            os.remove(target)
        with open(source) as handle:
            text = handle.read()
        text, count = re.subn(case["find"], case["replace"], text, flags=re.M)
        if count != case.get("count", 1):
            raise ValueError(f"{case['name']}: {count} matches of the pattern, {case.get('count', 1)} expected")
        with open(target, "w") as handle:
            handle.write(text)
    return planted_sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--sources", default="bumps/cluster_sources.toml")
    parser.add_argument("--cases", default="tests/cases/handoff_faults.json")
    parser.add_argument("--work", default="build/handoff_faults")
    args = parser.parse_args()
    with open(args.cases) as handle:
        cases = json.load(handle)
    passed = failed = 0

    # A fault counts only where the untouched hand-off passes the same check.
    for check in sorted({case["check"] for case in cases}):
        result = subprocess.run(command(check, args.handoff, args.sources), capture_output=True, text=True)
        ok = result.returncode == 0
        print(f"{'pass' if ok else 'FAIL'} {check} passes on {args.handoff}")
        if not ok:
            print("\n".join(line for line in result.stdout.splitlines() if line.startswith("FAIL")))
        passed += ok
        failed += not ok

    for case in cases:
        folder = os.path.join(args.work, case["name"])
        try:
            sources = plant(case, args.handoff, args.sources, folder)
        except (OSError, ValueError) as error:
            print(f"FAIL {case['name']}: not planted ({error})")
            failed += 1
            continue
        result = subprocess.run(command(case["check"], folder, sources), capture_output=True, text=True)
        with open(os.path.join(folder, "check.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        caught = result.returncode != 0 and any(line.startswith("FAIL") and case["expect"] in line
                                                for line in result.stdout.splitlines())
        print(f"{'pass' if caught else 'FAIL'} {case['name']}: {case['check']} "
              f"{'fails' if caught else 'does not fail'} on '{case['expect']}' (exit {result.returncode})")
        passed += caught
        failed += not caught
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
