#!/usr/bin/env python3
"""Gather the capture mode's timing sessions of both levels into the path lists and a summary.

Fails if a session's output is missing or unreadable, or if the capture mode has a negative setup
slack at SS or hold slack at SS or FF.
"""
import argparse
import csv
import pathlib
import sys

LEVELS = ["tile", "cluster"]
# the corners at which each check counts
CHECKS = {"setup": ["SS"], "hold": ["SS", "FF"]}


def rows(path):
    if not path.exists():
        raise SystemExit(f"capture_report: {path} is missing")
    with path.open(newline="") as stream:
        return list(csv.reader(stream, delimiter="\t"))


def table(path):
    found = rows(path)
    if not found:
        raise SystemExit(f"capture_report: {path} has no header")
    header, body = found[0], found[1:]
    for number, row in enumerate(body, 2):
        if len(row) != len(header):
            raise SystemExit(f"capture_report: {path}:{number} has {len(row)} fields, not {len(header)}")
    return [dict(zip(header, row)) for row in body]


def worst(path):
    """Worst slack of each check in one session, in ns."""
    found = {}
    for row in rows(path):
        if len(row) != 4 or row[0] not in ("setup", "hold"):
            raise SystemExit(f"capture_report: {path}: unread line {row}")
        found[row[0]] = (None if row[1] == "none" else float(row[1]), row[2], row[3])
    if set(found) != {"setup", "hold"}:
        raise SystemExit(f"capture_report: {path} lacks a check")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sta", required=True, help="folder of the sessions, LEVEL/MODE/CORNER below it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sta, out = pathlib.Path(args.sta), pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    slacks, opened, capture_only, failures = [], {}, [], []
    for level in LEVELS:
        for mode, corner in [("func", "SS"), ("capture", "SS"), ("capture", "FF")]:
            for check, (slack, start, end) in worst(sta / level / mode / corner / "worst.tsv").items():
                slacks.append((level, mode, corner, check, slack, start, end))
                counts = mode == "capture" and corner in CHECKS[check]
                if counts and (slack is None or slack < 0):
                    failures.append(f"{level} capture {check} at {corner}: {slack} ns, {start} to {end}")
        opened[level] = rows(sta / level / "capture" / "SS" / "opened.tsv")
        for check, corners in CHECKS.items():
            for corner in corners:
                for row in table(sta / level / "capture" / corner / f"capture_only_{check}.tsv"):
                    capture_only.append({"level": level, "check": check, "corner": corner, **row})

    # path lists
    fields = ["level", "check", "corner", "startpoint", "through", "endpoint", "clock", "slack_ns"]
    with (out / "capture_only.tsv").open("w", newline="") as stream:
        writer = csv.DictWriter(stream, fields, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(capture_only)
    for level in LEVELS:
        for name in ("scan_paths", "scan_paths_known"):
            source = table(sta / level / "capture" / "SS" / f"{name}.tsv")
            if not source:
                failures.append(f"{level}: no setup path between scan flip-flops in {name}")
            with (out / f"{name}_{level}.tsv").open("w", newline="") as stream:
                writer = csv.DictWriter(stream, list(source[0]) if source else ["rank"], delimiter="\t", lineterminator="\n")
                writer.writeheader()
                writer.writerows(source)
    for row in capture_only:
        if float(row["slack_ns"]) < 0:
            failures.append(f"{row['level']} capture-only {row['check']} at {row['corner']}: {row['slack_ns']} ns, "
                            f"{row['startpoint']} through {row['through']} to {row['endpoint']}")

    # summary
    lines = ["Worst slack by level, mode and corner (ns)", ""]
    lines.append(f"{'level':8} {'mode':8} {'corner':6} {'check':6} {'slack':>8}  path")
    for level, mode, corner, check, slack, start, end in slacks:
        shown = "none" if slack is None else f"{slack:.4f}"
        lines.append(f"{level:8} {mode:8} {corner:6} {check:6} {shown:>8}  {start} to {end}")
    lines += ["", "Points that func holds constant and capture does not", ""]
    for level in LEVELS:
        pins = sum(1 for row in opened[level] if row and row[0] == "pin")
        arcs = sum(1 for row in opened[level] if row and row[0] == "arc")
        clocks = sum(1 for row in opened[level] if row and row[0] == "clock")
        ports = sorted({row[1] for row in opened[level] if row and row[0] == "pin" and "/" not in row[1]})
        ends = [row[0] for row in rows(sta / level / "capture" / "SS" / "opened_endpoints.tsv") if row]
        line = f"{level}: {pins} pins, {arcs} arcs, {clocks} register clock pins"
        if ports:
            line += f"; ports among them: {' '.join(ports)}"
        lines.append(line)
        lines.append(f"{level}: endpoints they reach, exceptions aside: {' '.join(ends) if ends else 'none'}")
        held = {row[0] for row in rows(sta / level / "capture" / "SS" / "constants.tsv") if row}
        free = {row[0] for row in rows(sta / level / "func" / "SS" / "constants.tsv") if row}
        lines.append(f"{level}: {len(held - free)} pins are constant in capture and free in func")
    lines += ["", "Paths that capture times and func does not", ""]
    for level in LEVELS:
        for check, corners in CHECKS.items():
            for corner in corners:
                found = [row for row in capture_only if (row["level"], row["check"], row["corner"]) == (level, check, corner)]
                if found:
                    low = min(found, key=lambda row: float(row["slack_ns"]))
                    lines.append(f"{level} {check} {corner}: {len(found)} paths, worst {low['slack_ns']} ns "
                                 f"({low['startpoint']} through {low['through']} to {low['endpoint']})")
                else:
                    lines.append(f"{level} {check} {corner}: 0 paths")
    lines += ["", "Worst setup paths between scan flip-flops at SS, one for each endpoint", ""]
    for level in LEVELS:
        for name, label in (("scan_paths", "all"), ("scan_paths_known", "neither end reads a free port")):
            source = table(sta / level / "capture" / "SS" / f"{name}.tsv")
            if source:
                reading = sum(1 for row in source if row["start_reads_ports"] != "-" or row["end_reads_ports"] != "-")
                lines.append(f"{level}, {label}: {len(source)} paths, slack {source[0]['slack_ns']} to "
                             f"{source[-1]['slack_ns']} ns, worst {source[0]['start_instance']} to "
                             f"{source[0]['end_instance']}, {reading} whose start or end reads a free port")
    lines += [""] + [f"FAIL {text}" for text in failures] + [f"capture timing: {'FAIL' if failures else 'pass'}"]
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
