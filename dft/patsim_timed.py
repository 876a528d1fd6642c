#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import flush  # noqa: E402
import patsim  # noqa: E402


def first_patterns(source, target, count, kind):
    """The first count records of a patterns or responses file, with its header's count cut to match."""
    lines = Path(source).read_text().splitlines()
    header = lines[0].split()
    if len(header) != 4 or header[0] != kind:
        raise patsim.PatsimError(f"{source}: no {kind} header")
    records = [line for line in lines[1:] if line.strip() and not line.startswith("#")]
    if len(records) < count:
        raise patsim.PatsimError(f"{source}: {len(records)} records, {count} wanted")
    header[2] = str(count)
    Path(target).write_text(" ".join(header) + "\n" + "\n".join(records[:count]) + "\n")


def run(args, verdicts):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in (args.sdf, args.patterns, args.responses, args.model, args.chains):
        patsim.need(path)

    # the first patterns of the set as a STIL file of their own
    patterns = work / "first.patterns"
    responses = work / "first.responses"
    first_patterns(args.patterns, patterns, args.count, "patterns")
    first_patterns(args.responses, responses, args.count, "responses")
    stil = work / "first.stil"
    result = subprocess.run([sys.executable, "dft/stil.py", "patterns", "--chains", args.chains, "--model", args.model,
                             "--patterns", str(patterns), "--responses", str(responses), "--title",
                             f"{args.level}_first_{args.count}", "--out", str(stil)],
                            cwd=patsim.ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        verdicts.record(False, f"STIL of the first {args.count} patterns not written: {result.stdout.strip()[-300:]}")
        return

    bench = patsim.Bench(args, verdicts)
    count, checked = bench.write_nonscan(args.nonscan)
    verdicts.note(f"{count} non-scan flip-flops listed, {checked} checked after setup")

    # the kit's models with their specify blocks under every cell name, so each instance is timed
    cell_file = work / "cells.v"
    flush.timed_models(flush.kit_texts(args.flow_home), bench.netlists, cell_file)
    files = [str(p) for p in patsim.sim_cells.kit_files(args.flow_home)] + [str(cell_file)] + bench.netlists
    files.append(str(patsim.BENCH / "stil_tb.sv"))
    defines = ["STIL_TILE"] if args.level == "tile" else []
    file_list = work / "files.f"
    file_list.write_text(f"+incdir+{work}\n" + "".join(f"+define+{d}\n" for d in defines)
                         + "".join(f"{f}\n" for f in files))
    report = work / "checks.tsv"
    if report.exists():
        report.unlink()
    command = shlex.split(args.timed)
    command += shlex.split(args.annotate.format(delay=args.delay, scope=f"{patsim.TOP}.dut", file=args.sdf))
    command += shlex.split(args.check_report.format(file=report))
    command += ["-f", str(file_list), "--top", patsim.TOP, "--seed", str(args.seed), f"+stil={stil}"]
    (work / "command.txt").write_text(shlex.join(command) + "\n")
    start = time.time()
    try:
        result = subprocess.run(command, cwd=patsim.ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output, code = expired.stdout or "", None
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
    log = work / "sim.log"
    log.write_text(output)
    verdicts.note(f"simulation of the first {args.count} patterns with {Path(args.sdf).name} ({args.delay}) took "
                  f"{time.time() - start:.0f} s, log in {log}")

    # the bench's verdicts, the annotation and the timing checks; any other line fails
    messages = flush.load_messages(args.messages)
    annotations, summaries, ended = [], [], 0
    for line in output.splitlines():
        match = patsim.BENCH_LINE.match(line)
        if match and match.group(1) == "NOTE":
            verdicts.note(match.group(2))
        elif match:
            verdicts.record(match.group(1) == "PASS", match.group(2))
        elif patsim.END_LINE.match(line):
            ended += 1
        elif messages["annotation"].match(line):
            annotations.append(messages["annotation"].match(line))
        elif messages["checks"].match(line):
            summaries.append(messages["checks"].match(line))
        elif line.strip():
            verdicts.record(False, f"unparsed line in {log}: {line.strip()[:300]}")
    if code is None:
        verdicts.record(False, f"simulation timed out after {args.timeout} s")
    elif code != 0:
        verdicts.record(False, f"simulator exited with {code}")
    if ended != 1:
        verdicts.record(False, f"{ended} END lines in {log}")
    timing = flush.Flush(args, verdicts, work, sdf=args.sdf, delay=args.delay)
    timing.annotation(annotations, messages)
    timing.checks(summaries, report, unknown=unknown_registers(args.nonscan), scope=f"{patsim.TOP}.dut.")


def unknown_registers(path):
    """The non-scan registers that the test model holds unknown after test_setup ('PATH X' in the list).
    Their violations in shift, where both scan clocks pulse together and a path from apb_clk reaches
    a fab_clk register's D, are counted apart: no expected value rests on them, and the strobe
    comparison shows if an unknown from them reaches an observed flip-flop."""
    if not path:
        return frozenset()
    names = set()
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1] == "X":
            names.add(fields[0])
    return frozenset(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "cluster"], required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--cluster")
    parser.add_argument("--nonscan")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--responses", required=True)
    parser.add_argument("--count", type=int, required=True, help="the first patterns of the set")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--delay", choices=["min", "max"], required=True)
    parser.add_argument("--timed", required=True, help="simulator command with its timed options")
    parser.add_argument("--annotate", required=True)
    parser.add_argument("--check-report", required=True)
    parser.add_argument("--messages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    args = parser.parse_args()
    args.sim = args.timed
    verdicts = flush.Verdicts()
    try:
        run(args, verdicts)
    except (patsim.PatsimError, flush.CheckError, OSError) as error:
        verdicts.record(False, str(error))
    sys.exit(verdicts.finish())


if __name__ == "__main__":
    main()
