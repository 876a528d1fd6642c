#!/usr/bin/env python3
"""Writes a copy of a routed DEF with extra hold buffers ahead of one incoming band register."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=1, help="hold buffers to add")
    args = parser.parse_args()
    with open(args.def_file) as handle:
        text = handle.read()

    # the first incoming register by name, and its place
    pattern = r"^\s*- (u_band_\S+\.incoming\S*) (\S+) \+ PLACED \( (-?\d+) (-?\d+) \)"
    registers = sorted(re.findall(pattern, text, re.M))
    if not registers:
        sys.exit(f"hold_planted: no incoming band register in {args.def_file}")
    register, _, x, y = registers[0]
    pin = f"( {register} D )"
    if text.count(pin) != 1:
        sys.exit(f"hold_planted: {register} D is on {text.count(pin)} nets")

    # numbered on from the last hold buffer, as the repair names them
    start = max((int(number) for number in re.findall(r"^\s*- hold(\d+) ", text, re.M)), default=0) + 1
    buffers = [f"hold{start + index}" for index in range(args.count)]
    components = "".join(f"    - {name} BUFx2_ASAP7_75t_R + PLACED ( {x} {y} ) N ;\n" for name in buffers)
    nets = ""
    for index, name in enumerate(buffers):
        load = f"( {buffers[index + 1]} A )" if index + 1 < len(buffers) else pin
        nets += f"    - {name}_planted ( {name} Y ) {load} + USE SIGNAL ;\n"

    text = text.replace(pin, f"( {buffers[0]} A )")
    text = add_to_section(text, "COMPONENTS", components, len(buffers))
    text = add_to_section(text, "NETS", nets, len(buffers))
    with open(args.output, "w") as handle:
        handle.write(f"# written by tests/cases/hold_planted.py from {args.def_file}, "
                     f"{len(buffers)} hold buffers ahead of {register}\n")
        handle.write(text)
    print(f"planted {', '.join(buffers)} ahead of {register} D")
    return 0


def add_to_section(text, section, statements, count):
    header = re.search(rf"^{section} (\d+) ;", text, re.M)
    end = re.search(rf"^END {section}", text, re.M)
    if not header or not end:
        sys.exit(f"hold_planted: no {section} section")
    total = int(header.group(1)) + count
    return (text[:header.start()] + f"{section} {total} ;" + text[header.end():end.start()] + statements
            + text[end.start():])


if __name__ == "__main__":
    sys.exit(main())
