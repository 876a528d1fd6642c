#!/usr/bin/env python3
"""Counts the hold buffers of a routed DEF by the path group of the chain that each one is part of."""

import argparse
import collections
import gzip
import re
import sys

from defread import Def

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
PASS_THROUGH = re.compile(r"^(input|output|rebuffer|hold)\d+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold buffers")
    parser.add_argument("--max", type=int, help="fail when the hold buffers in all exceed this count")
    args = parser.parse_args()
    layout = read_layout(args.def_file)
    cells = layout.components

    sinks = collections.defaultdict(list)
    out_net, in_net, port_nets = {}, {}, collections.defaultdict(list)
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            master = cells.get(inst, {}).get("master", "")
            if inst == "PIN":
                port_nets[net].append(pin)
            elif pin in OUTPUT_PINS or (master == "tile" and "_out" in pin):
                out_net[inst] = net
            else:
                sinks[net].append((inst, pin))
                if pin == "A":
                    in_net[inst] = net

    def is_hold(inst):
        return inst.startswith(args.prefix)

    groups = collections.Counter()
    for inst in cells:
        if not is_hold(inst):
            continue
        ends, queue, seen = [], [inst], set()
        while queue:
            current = queue.pop()
            net = out_net.get(current)
            ends += [("PIN", pin) for pin in port_nets.get(net, [])]
            for sink, pin in sinks.get(net, []):
                if is_hold(sink):
                    if sink not in seen:
                        seen.add(sink)
                        queue.append(sink)
                else:
                    ends.append((sink, pin))
        end = ends[0] if ends else ("?", "?")

        # past port buffers and gates to the register or port that the chain serves
        for _ in range(3):
            if end[0] != "PIN" and (PASS_THROUGH.match(end[0]) or end[0].startswith("_")):
                net = out_net.get(end[0])
                following = sinks.get(net, []) + [("PIN", pin) for pin in port_nets.get(net, [])]
                if following:
                    end = following[0]

        if end[0] == "PIN":
            group = "register to track output" if end[1].startswith("trk") else "to port " + end[1]
        elif end[1] == "SI":
            group = "scan links"
        elif "incoming" in end[0]:
            group = "track input to band register"
        elif "u_loader" in end[0]:
            group = "stream input to loader"
        elif cells.get(end[0], {}).get("master") == "tile":
            group = "spine to tile pin"
        elif "outgoing" in end[0]:
            group = "tile to band register"
        else:
            group = "other: " + re.sub(r"\d+", "#", end[0]) + "/" + end[1]
        groups[group] += 1

    for group, count in groups.most_common():
        print(f"{count:6d}  {group}")
    total = sum(groups.values())
    print(f"{total:6d}  in all")

    if args.max is not None:
        verdict = "FAIL" if total > args.max else "PASS"
        print(f"{verdict} hold buffers: {total} in all, limit {args.max}")
        return 1 if verdict == "FAIL" else 0
    return 0


def read_layout(path):
    try:
        layout = Def(path)
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError, ValueError, EOFError) as error:
        sys.exit(f"hold_groups: cannot read {path}: {error}")
    except AttributeError:
        sys.exit(f"hold_groups: {path} is not a DEF")

    # a cut or garbled file loses statements without an error from the reader
    for section, found in (("COMPONENTS", layout.components), ("NETS", layout.nets)):
        declared = re.search(rf"^{section} (\d+) ;", text, re.M)
        if not declared or int(declared.group(1)) != len(found):
            count = declared.group(1) if declared else "no count"
            sys.exit(f"hold_groups: {path}: {section} declares {count}, {len(found)} read")
    return layout


if __name__ == "__main__":
    sys.exit(main())
