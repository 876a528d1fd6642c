#!/usr/bin/env python3
"""Equivalence of a hand-off netlist with its RTL through the flow's equivalence command, which takes
the options after -- unchanged. Planted netlists given by --faults must be found to differ."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time


class CheckError(Exception):
    pass


def box_stub(source, folder):
    """The module of an RTL file with its ports alone, marked as a black box."""
    if not os.path.isfile(source):
        raise CheckError(f"{source} is missing")
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"^\s*module\s+(\w+)\b.*?\);", text, re.M | re.S)
    if not header:
        raise CheckError(f"{source}: no module header")
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, f"{header.group(1)}_box.sv")
    with open(path, "w") as handle:
        handle.write("(* blackbox *)\n" + header.group(0).strip() + "\nendmodule\n")
    return path


def equivalence(command, netlist, work, options):
    """Runs the command once; returns its exit, the report and the wall time."""
    if not os.path.isfile(netlist):
        raise CheckError(f"{netlist} is missing")
    os.makedirs(work, exist_ok=True)
    work = os.path.realpath(work)
    report = os.path.join(work, "out", "report.json")
    if os.path.exists(report):
        os.remove(report)
    # the command takes the netlist from the project's root
    arguments = shlex.split(command) + ["--netlist", os.path.relpath(os.path.realpath(netlist)), "--work", work]
    start = time.time()
    with open(os.path.join(os.path.dirname(work), os.path.basename(work) + ".log"), "w") as log:
        result = subprocess.run(arguments + options, stdout=log, stderr=subprocess.STDOUT, timeout=2400)
    seconds = time.time() - start
    if not os.path.isfile(report):
        raise CheckError(f"no report from the equivalence command (exit {result.returncode}), see {log.name}")
    with open(report) as handle:
        content = json.load(handle)
    if content.get("exit_code") != result.returncode:
        raise CheckError(f"the report says exit {content.get('exit_code')}, the command exit {result.returncode}")
    return result.returncode, content, seconds


def summary(content):
    counted = content.get("counted", {})
    comparison = content.get("comparison", {})
    return (f"{content.get('verdict')}, {counted.get('outputs_compared', '?')} outputs and "
            f"{counted.get('box_pins_compared', 0)} box pins compared, {comparison.get('differences_found', '?')} "
            f"differences, {content.get('resources', {}).get('wall_s', 0):.1f} s in the checker")


def plant(case, netlist, folder):
    with open(netlist) as handle:
        text = handle.read()

    # a gate that drives a port the check leaves out (such as a scan output's gate) can't be a fault it sees
    skipped = set()
    if "skip_driving" in case:
        skipped = set(re.findall(rf"\.A\(([^\s)]+)\),\s*\.Y\({case['skip_driving']}", text))
    for match in re.finditer(case["find"], text, flags=re.M):
        output = re.match(r"[^;]*?\.Y\(([^\s)]+)\)", text[match.end():], flags=re.S)
        if output and output.group(1) in skipped:
            continue
        text = text[:match.start()] + match.expand(case["replace"]) + text[match.end():]
        break
    else:
        raise CheckError(f"{case['name']}: pattern not found in {netlist}")
    os.makedirs(folder, exist_ok=True)
    planted = os.path.join(folder, os.path.basename(netlist))
    with open(planted, "w") as handle:
        handle.write(text)
    return planted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--equiv", required=True, help="the equivalence command of the flow")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--box", action="append", default=[], help="RTL file of a module kept as a black box")
    parser.add_argument("--faults", help="cases to plant in the netlist, each of which must differ")
    parser.add_argument("options", nargs=argparse.REMAINDER, help="-- and the options and RTL of the command")
    args = parser.parse_args()
    options = args.options[1:] if args.options[:1] == ["--"] else args.options
    try:
        options = options + [box_stub(source, os.path.join(args.work, "boxes")) for source in args.box]
        if not args.faults:
            status, content, seconds = equivalence(args.equiv, args.netlist, os.path.join(args.work, "check"), options)
            ok = status == 0 and content.get("verdict") == "EQUIVALENT"
            print(f"{'pass' if ok else 'FAIL'} {args.netlist}: exit {status}, {summary(content)}, "
                  f"{seconds:.0f} s in all")
            if content.get("claim"):
                print(f"  claim: {content['claim']}")
            if not ok and content.get("why"):
                print(f"  why: {content['why']}")
            print(f"{int(ok)} passed, {int(not ok)} failed")
            return 0 if ok else 1

        with open(args.faults) as handle:
            cases = json.load(handle)
        passed = failed = 0
        for case in cases:
            if case["netlist"] != os.path.basename(args.netlist):
                continue
            folder = os.path.join(args.work, case["name"])
            planted = plant(case, args.netlist, os.path.join(folder, "netlist"))
            status, content, seconds = equivalence(args.equiv, planted, os.path.join(folder, "check"), options)
            caught = status == 1 and content.get("comparison", {}).get("differences_found", 0) > 0
            print(f"{'pass' if caught else 'FAIL'} {case['name']}: exit {status}, {summary(content)}, "
                  f"{seconds:.0f} s in all")
            for difference in content.get("comparison", {}).get("differences", [])[:3]:
                print(f"  difference: {json.dumps(difference)[:160]}")
            passed += caught
            failed += not caught
        print(f"{passed} passed, {failed} failed")
        return 1 if failed else 0
    except (CheckError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
