#!/usr/bin/env python3
"""Compares the final layouts and hand-off folders of two build trees file by file (md5), logs aside."""

import argparse
import hashlib
import os
import sys

# final layouts and hand-off folders of releases 1.0 to 2.2, relative to a build folder
RELEASED = [
    "tile/final.def", "cluster/final.def", "eco/cluster/final.def",
    "tile_1200/final.def", "cluster_1200/final.def",
    "tile_spares/final.def", "cluster_spares/final.def", "cluster_metal/final.def",
    "handoff", "eco/handoff", "grade_1200/handoff", "grade_spares/handoff", "grade_metal/handoff",
]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.md5(handle.read()).hexdigest()


def files(root, entry):
    path = os.path.join(root, entry)
    if os.path.isfile(path):
        return {entry: digest(path)}
    if not os.path.isdir(path):
        return None
    found = {}
    for folder, _dirs, names in os.walk(path):
        for name in names:
            if name.endswith(".log"):
                continue
            full = os.path.join(folder, name)
            found[os.path.relpath(full, root)] = digest(full)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="build folder of the released tree")
    parser.add_argument("--new", required=True, help="build folder of the tree under test")
    parser.add_argument("entries", nargs="*", default=RELEASED)
    args = parser.parse_args()

    failed = 0
    for entry in args.entries:
        old, new = files(args.old, entry), files(args.new, entry)
        if old is None or new is None or not old:
            print(f"FAIL {entry}: missing in {'the old' if not old else 'the new'} build")
            failed += 1
            continue
        differing = sorted(name for name in old.keys() | new.keys() if old.get(name) != new.get(name))
        if differing:
            failed += 1
            print(f"FAIL {entry}: {len(differing)} of {len(old.keys() | new.keys())} files differ")
            for name in differing:
                print(f"       {name}: {old.get(name, 'missing')} -> {new.get(name, 'missing')}")
        else:
            single = next(iter(old.values())) if len(old) == 1 else ""
            print(f"PASS {entry}: {len(old)} files identical {single[:8]}".rstrip())
    print(f"{len(args.entries) - failed} of {len(args.entries)} identical")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
