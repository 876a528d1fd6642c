#!/usr/bin/env python3
"""Plants each fault of tests/cases/floorplan_faults.json in a copy of the placed layout and
expects the floorplan check to fail on it with the named item."""

import json
import os
import re
import subprocess
import sys

PLACED = {"tile": "build/tile/2_3_place.def", "cluster": "build/cluster/2_3_place.def"}
BUMPS = "bumps/cluster.csv"
KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")


def settings(folder):
    return sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".tcl"))


ARGUMENTS = {
    "tile": ["--floorplan", "build/tile/1_floorplan.def", "--settings"] + settings("flow/tile"),
    "cluster": ["--lef"] + [os.path.join(KIT_LEF, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")] +
               ["build/tile/views/tile.lef", "--settings"] + settings("flow/cluster"),
}


def plant(text, case):
    pattern = re.compile(case["find"], re.S)
    match = pattern.search(text)
    if not match:
        raise ValueError(f"{case['name']}: pattern not found")
    if "add" in case:
        value = str(int(match.group(2)) + case["add"])
        return text[:match.start(2)] + value + text[match.end(2):]
    if "replace_y" in case:
        top = re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)", text).group(1)
        return text[:match.start(3)] + top + text[match.end(3):]
    return text[:match.start()] + match.expand(case["replace"]) + text[match.end():]


def main():
    with open("tests/cases/floorplan_faults.json") as handle:
        cases = json.load(handle)
    os.makedirs("build/floorplan_faults", exist_ok=True)
    passed = failed = 0
    for case in cases:
        level = case["level"]
        source = PLACED[level]
        if not os.path.exists(source):
            print(f"FAIL {case['name']}: {source} is missing")
            failed += 1
            continue
        placed, bumps = source, BUMPS
        target = case.get("file", "placed")
        with open(source if target == "placed" else BUMPS) as handle:
            planted = plant(handle.read(), case)
        path = f"build/floorplan_faults/{case['name']}.{'def' if target == 'placed' else 'csv'}"
        with open(path, "w") as handle:
            handle.write(planted)
        if target == "placed":
            placed = path
        else:
            bumps = path
        extra = ["--bumps", bumps] if level == "cluster" else []
        result = subprocess.run([sys.executable, "scripts/check_floorplan.py", level, "--placed", placed] +
                                extra + ARGUMENTS.get(level, []), capture_output=True, text=True)
        caught = result.returncode == 1 and any(line.startswith("FAIL") and case["expect"] in line
                                               for line in result.stdout.splitlines())
        print(f"{'pass' if caught else 'FAIL'} {case['name']}: the check {'fails' if caught else 'does not fail'} "
              f"on '{case['expect']}'")
        passed += caught
        failed += not caught
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
