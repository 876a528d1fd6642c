#!/usr/bin/env python3
"""Write a copy of an SDF file for the timed pattern runs in which the scan flip-flops' timing checks
on D, SI and SE are the conditional ones alone.

The kit's scan flip-flop model checks D, SI and SE twice: once with no condition, and once under the
conditions in which the pin decides the next state (D with SE low, SI with SE high, SE where D and SI
differ). The SDF carries both. The unconditional check on D also fires during shift, when the
multiplexer passes SI and D cannot change the flip-flop, and its notifier then makes the flip-flop
unknown. Two such cases arose in the cluster's apb_clk set at SS, from a path that apb_clk launches
into a fab_clk flip-flop's D, with both clocks pulsed together in shift. This script drops the
unconditional SETUP and HOLD entries of those three pins wherever the same cell has conditional
entries of the same kind and edge for that pin, and keeps every other line as it is. It stops if a
scan flip-flop lacks the conditional entries or if nothing was dropped."""
import argparse
import re
import sys
from pathlib import Path

CELLTYPE = re.compile(r'^\s*\(CELLTYPE\s+"([^"]+)"\)')
INSTANCE = re.compile(r'^\s*\(INSTANCE\s*([^)]*)\)')
PLAIN = re.compile(r'^\s*\((SETUP|HOLD)\s+\((posedge|negedge)\s+(D|SI|SE)\)\s+\(posedge\s+CLK\)\s+\(')
CONDITIONAL = re.compile(r'^\s*\((SETUP|HOLD)\s+\(COND\s+\w+\s+\((posedge|negedge)\s+(D|SI|SE)\)\)')
SCAN_CELL = re.compile(r"^SDFH")
PINS = ("D", "SI", "SE")


def cell_blocks(lines):
    """Yield (start, end) line ranges of the CELL entries."""
    start = None
    for index, line in enumerate(lines):
        if line.strip().startswith("(CELL"):
            if start is not None:
                yield start, index
            start = index
    if start is not None:
        yield start, len(lines)


def filter_lines(lines):
    keep = [True] * len(lines)
    cells = dropped = 0
    problems = []
    for start, end in cell_blocks(lines):
        cell_type = instance = None
        for line in lines[start:end]:
            match = CELLTYPE.match(line)
            if match:
                cell_type = match.group(1)
            match = INSTANCE.match(line)
            if match:
                instance = match.group(1).strip()
            if cell_type and instance is not None:
                break
        if cell_type is None or not SCAN_CELL.match(cell_type):
            continue
        cells += 1
        conditional = set()
        plain = []
        for index in range(start, end):
            match = CONDITIONAL.match(lines[index])
            if match:
                conditional.add(match.groups())
            match = PLAIN.match(lines[index])
            if match:
                plain.append((index, match.groups()))
        for pin in PINS:
            for kind in ("SETUP", "HOLD"):
                for edge in ("posedge", "negedge"):
                    if (kind, edge, pin) not in conditional:
                        problems.append(f"{instance} ({cell_type}): no conditional {kind} on {edge} {pin}")
        for index, key in plain:
            if key in conditional:
                keep[index] = False
                dropped += 1
    return [line for line, kept in zip(lines, keep) if kept], cells, dropped, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = Path(args.sdf).read_text().splitlines(keepends=True)
    kept, cells, dropped, problems = filter_lines(lines)
    if problems:
        for problem in problems[:20]:
            print(f"FAIL {problem}")
        print(f"FAIL {len(problems)} missing conditional entries; {args.out} not written")
        sys.exit(1)
    if cells == 0 or dropped == 0:
        print(f"FAIL {args.sdf}: {cells} scan flip-flops, {dropped} unconditional entries dropped")
        sys.exit(1)
    Path(args.out).write_text("".join(kept))
    print(f"PASS {args.out}: {dropped} unconditional SETUP and HOLD entries on D, SI and SE dropped from "
          f"{cells} scan flip-flops ({dropped / cells:.0f} a cell), conditional entries kept")


if __name__ == "__main__":
    main()
