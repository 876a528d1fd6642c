#!/usr/bin/env python3
"""Checks that a patch changes one field of the ID constant and nothing else, and, given the report of an
equivalence run across the patch, that exactly the read data bits of that field differ."""

import argparse
import json
import re
import sys


class CheckError(Exception):
    pass


def hunks(path):
    """The files and the removed and added lines of a unified diff."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    files, removed, added, hunk_count = [], [], [], 0
    for number, line in enumerate(lines, 1):
        if line.startswith("diff "):
            continue
        if line.startswith("--- "):
            continue
        if line.startswith("+++ "):
            files.append(re.sub(r"^b/", "", line[4:].split("\t")[0].strip()))
        elif line.startswith("@@ "):
            hunk_count += 1
        elif line.startswith("-"):
            removed.append(line[1:])
        elif line.startswith("+"):
            added.append(line[1:])
        elif not line.startswith(" ") and line != "":
            raise CheckError(f"{path}:{number}: line not read: {line}")
    return files, hunk_count, removed, added


def fields(line, name):
    """The fields of a localparam of the given name written as a concatenation, as (width, text)."""
    match = re.fullmatch(r"\s*localparam\s+logic\s*\[(\d+):0\]\s+" + re.escape(name) + r"\s*=\s*\{(.*)\}\s*;\s*", line)
    if not match:
        raise CheckError(f"not the localparam {name} as a concatenation: {line.strip()}")
    result = []
    for text in (part.strip() for part in match.group(2).split(",")):
        sized = re.fullmatch(r"(\d+)'(?:h([0-9a-fA-F_]+)|\((\w+)\))", text)
        if not sized:
            raise CheckError(f"field without a width: {text}")
        value = int(sized.group(2).replace("_", ""), 16) if sized.group(2) else None
        result.append((int(sized.group(1)), text, value))
    if sum(width for width, _, _ in result) != int(match.group(1)) + 1:
        raise CheckError(f"the fields of {name} do not fill its {int(match.group(1)) + 1} bits")
    return result


def changed_bits(patch, source, name):
    files, hunk_count, removed, added = hunks(patch)
    if files != [source]:
        raise CheckError(f"the patch changes {files or 'no file'}, not {source} alone")
    if hunk_count != 1 or len(removed) != 1 or len(added) != 1:
        raise CheckError(f"the patch has {hunk_count} hunks, {len(removed)} lines removed and {len(added)} added, "
                         "not one line changed")
    before, after = fields(removed[0], name), fields(added[0], name)
    if len(before) != len(after):
        raise CheckError(f"{name} has {len(before)} fields before and {len(after)} after")
    differing = [index for index, (old, new) in enumerate(zip(before, after)) if old[1] != new[1]]
    if len(differing) != 1:
        raise CheckError(f"{len(differing)} fields of {name} change, not one")
    index = differing[0]
    (width, old_text, old_value), (new_width, new_text, new_value) = before[index], after[index]
    if width != new_width or old_value is None or new_value is None:
        raise CheckError(f"field {old_text} becomes {new_text}, not another constant of its width")
    offset = sum(field[0] for field in before[index + 1:])
    flipped = old_value ^ new_value
    bits = [offset + bit for bit in range(width) if flipped >> bit & 1]
    print(f"pass {patch}: one line of {source}, {name}'s field {old_text} -> {new_text}, bits {bits}")
    return bits


def check_report(report, port, bits):
    try:
        content = json.load(open(report))
    except (OSError, ValueError) as error:
        raise CheckError(f"{report}: {error}")
    comparison = content.get("comparison", {})
    if content.get("verdict") != "NOT-EQUIVALENT" or content.get("exit_code") != 1:
        raise CheckError(f"{report}: verdict {content.get('verdict')}, exit {content.get('exit_code')}, "
                         "not a difference")
    if comparison.get("differences_truncated") is not False:
        raise CheckError(f"{report}: the list of differences is cut short")
    differences = comparison.get("differences", [])
    if comparison.get("differences_found") != len(differences):
        raise CheckError(f"{report}: {comparison.get('differences_found')} differences found, {len(differences)} listed")
    found = sorted((item.get("golden"), item.get("candidate")) for item in differences)
    expected = sorted((f"{port}[{bit}]", f"{port}[{bit}]") for bit in bits)
    if found != expected:
        raise CheckError(f"{report}: differences at {[golden for golden, _ in found]}, expected {[name for name, _ in expected]}")
    print(f"pass {report}: {comparison.get('compare_points_compared')} points compared, differences at "
          f"{', '.join(golden for golden, _ in found)} alone")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--source", required=True, help="the file that the patch may change")
    parser.add_argument("--name", default="ID", help="the constant that the patch may change")
    parser.add_argument("--port", default="apb_prdata", help="the read data output")
    parser.add_argument("--report", help="the report of the equivalence run across the patch")
    args = parser.parse_args()
    checks = 1 + bool(args.report)
    passed = 0
    try:
        bits = changed_bits(args.patch, args.source, args.name)
        if not bits:
            raise CheckError("the patch changes no bit")
        passed += 1
        if args.report:
            check_report(args.report, args.port, bits)
            passed += 1
    except CheckError as error:
        print(f"FAIL {error}")
    print(f"{passed} passed, {checks - passed} failed")
    return 0 if passed == checks else 1


if __name__ == "__main__":
    sys.exit(main())
