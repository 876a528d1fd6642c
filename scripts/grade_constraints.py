#!/usr/bin/env python3
"""Write or check a speed grade's constraints by mode from the 1.1 GHz grade's.

The 1.1 GHz grade's SDC files (constraints/tile/*.sdc, constraints/cluster/*.sdc) are the source.
A grade differs from them only in figures that follow from its period and its hop split:

  period         the fab_clk period and every bound of one fab_clk period (set_max_delay)
  hop            period - setup uncertainty, the time of a hop between tiles
  receiver       hop - sender, the output budget of a tile's track outputs
  scan_out       hop - spine budget, the output budget of a tile's scan output
  sender         the input budget of a tile's track inputs

Each such figure is replaced where it stands as a whole number, in commands and comments alike.
The script fails if a figure of the base grade is missing from the files that must carry it, if
two figures of the base grade are equal (a replacement would then be ambiguous), or, with
--check, if a committed file differs from what it would write.
"""
import argparse
import pathlib
import re
import sys
import tomllib

LEVELS = {"tile": ["func", "shift", "views"], "cluster": ["func", "shift", "standby", "views"]}
# figures each level's files must carry in the base grade, by name
REQUIRED = {"tile": ["period", "hop", "receiver", "scan_out", "sender"], "cluster": ["period"]}


def figures(grade):
    period = grade["period_ps"]
    hop = period - grade["setup_uncertainty_ps"]
    return {
        "period": period,
        "hop": hop,
        "receiver": hop - grade["hop_sender_ps"],
        "scan_out": hop - grade["spine_ps"],
        "sender": grade["hop_sender_ps"],
    }


def convert(text, old, new, sender_lines):
    """Replace the base grade's figures by the grade's, whole numbers only."""
    mapping = {str(old[name]): str(new[name]) for name in old if name != "sender"}
    pattern = re.compile(r"(?<![\d.])(" + "|".join(re.escape(k) for k in mapping) + r")(?![\d.])")
    out = []
    for line in text.splitlines(keepends=True):
        line = pattern.sub(lambda m: mapping[m.group(1)], line)
        # the sender's part is the number 200, which also stands for other things: replace it
        # only on the lines that name the track inputs' budget or the sender's share
        if any(key in line for key in sender_lines):
            line = re.sub(r"(?<![\d.])%d(?![\d.])" % old["sender"], str(new["sender"]), line)
        out.append(line)
    return "".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--grade", required=True, help="the grade's figures (TOML)")
    parser.add_argument("--base", required=True, help="the 1.1 GHz grade's figures (TOML)")
    parser.add_argument("--root", default=".", help="the project's root")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", action="store_true", help="write the grade's SDC files")
    mode.add_argument("--check", action="store_true", help="fail if a committed file is not up to date")
    args = parser.parse_args()
    root = pathlib.Path(args.root)

    base = tomllib.loads(pathlib.Path(args.base).read_text())
    grade = tomllib.loads(pathlib.Path(args.grade).read_text())
    old, new = figures(base), figures(grade)
    if len(set(old.values())) != len(old):
        sys.exit(f"grade_constraints: figures of the base grade are not distinct: {old}")
    if grade["grade"] == base["grade"]:
        sys.exit("grade_constraints: the grade is the base grade, whose constraints are written by hand")

    failures = 0
    sender_lines = ["$tracks_in", "keeps %d ps" % old["sender"]]
    for level, modes in LEVELS.items():
        texts = {m: (root / "constraints" / level / f"{m}.sdc").read_text() for m in modes}
        joined = "\n".join(texts.values())
        for name in REQUIRED[level]:
            if not re.search(r"(?<![\d.])%d(?![\d.])" % old[name], joined):
                print(f"FAIL {level}: the base grade's {name} ({old[name]} ps) is not in constraints/{level}")
                failures += 1
        for m, text in texts.items():
            body = convert(text, old, new, sender_lines)
            header = (f"# written by scripts/grade_constraints.py from constraints/{level}/{m}.sdc for the "
                      f"grade {grade['grade']}\n# (constraints/grade_{grade['grade']}.toml): do not edit\n")
            target = root / "constraints" / f"{level}_{grade['grade']}" / f"{m}.sdc"
            content = header + body
            if args.write:
                target.parent.mkdir(parents=True, exist_ok=True)
                target.write_text(content)
                print(f"wrote {target}")
            elif not target.exists() or target.read_text() != content:
                print(f"FAIL {target}: not what the script writes from constraints/{level}/{m}.sdc")
                failures += 1
            else:
                print(f"pass {target}")
    if failures:
        sys.exit(f"grade_constraints: {failures} failures")


if __name__ == "__main__":
    main()
