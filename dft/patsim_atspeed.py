#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import flush  # noqa: E402
import patsim  # noqa: E402
import stil  # noqa: E402
from chains import ChainError, load as load_chains  # noqa: E402
from netlist import NetlistError, plain  # noqa: E402
from scan_chains import CLOCK_GATE  # noqa: E402

TOP = "atspeed_tb"
BENCH = patsim.BENCH / "atspeed_tb.sv"
SPACING = {"fab_clk": 0.833, "apb_clk": 4.0}
SETUP_SIGNALS = {"test_mode": "test_mode", "scan_en": "scan_en", "fab_rst_n": "fab_rst_n", "apb_rst_n": "apb_rst_n",
                 "rst_n": "fab_rst_n"}
LAUNCH_LINE = re.compile(r"^launch (\d+) (\S+)$")
ARRIVAL_LINE = re.compile(r"^(\d+) (\d+) ([01]) (\S+) (\S+) (\S+) ([01xz]) ([01xz])$")
DIFFER_NOTE = re.compile(r"^pattern \d+: (\d+) of \d+ expected flip-flops differ$")
# the scan flip-flops' setup limits on D reach 58 ps at SS
SETUP_ALLOWANCE = 60.0
FAIL_FLOP = re.compile(r"^pattern (\d+) flip-flop (\d+) \((.+)\): expected ([01]), captured (\S)$")


def setup_vectors(stil_path):
    """The test_setup macro of a STIL file as (repeat, {signal: value}, clocks pulsed) steps."""
    text = Path(stil_path).read_text()
    group = re.search(r'^\s*"_clocks" = \'([^\']*)\';', text, re.M)
    if group is None:
        raise patsim.PatsimError(f"{stil_path}: no _clocks group")
    clocks = re.findall(r'"([^"]+)"', group.group(1))
    body = re.search(r'^\s*"test_setup" \{\n(.*?)^  \}', text, re.M | re.S)
    if body is None:
        raise patsim.PatsimError(f"{stil_path}: no test_setup macro")
    steps = []
    for loop in re.finditer(r"Loop (\d+) \{\n\s*V \{([^}]*)\}", body.group(1)):
        values = {}
        pulsed = []
        for name, value in re.findall(r'"(\w+)" = (\w+);', loop.group(2)):
            if name == "_clocks":
                if len(value) != len(clocks) or set(value) - {"P", "0"}:
                    raise patsim.PatsimError(f"{stil_path}: clock waveform {value} not understood")
                pulsed = [clock for clock, mark in zip(clocks, value) if mark == "P"]
            elif name in SETUP_SIGNALS and value in ("0", "1"):
                values[SETUP_SIGNALS[name]] = value
            else:
                raise patsim.PatsimError(f"{stil_path}: test_setup assigns {name} = {value}, not applied here")
        steps.append((int(loop.group(1)), values, pulsed))
    if not steps:
        raise patsim.PatsimError(f"{stil_path}: test_setup has no Loop")
    return steps


def write_setup(work, steps):
    lines = ["task automatic test_setup();"]
    for count, values, pulsed in steps:
        lines.append(f"  repeat ({count}) begin")
        lines.append("    shake_inputs();")
        lines.extend(f"    {name} = 1'b{value};" for name, value in values.items())
        lines.append("    #8;")
        lines.extend(f"    {clock} = 1'b1;" for clock in pulsed)
        lines.append("    #2;")
        lines.extend(f"    {clock} = 1'b0;" for clock in pulsed)
        lines.append("  end")
    lines.append("endtask")
    (work / "atspeed_setup.svh").write_text("\n".join(lines) + "\n")


def write_flops(bench, chains, monitored):
    """QN of every chain flip-flop, its load by force, and the monitors of its CLK and D pins.

    The load is forced on the kit model's delayed SI net, which with scan_en high is the only
    input that decides the next state. The force stays on for the whole run and passes SI through
    while loading is low, since forcing and releasing forty thousand nets every pattern makes the
    simulator slow and large. With scan_en low SI has no effect on the state, so the pass-through
    only drops the shift of SI for negative limits, which the timed flush covers."""
    paths = [cell["path"] for chain in chains["chains"] for cell in chain["cells"]]
    count = len(paths)
    qn = [bench.net_reference(p, "QN") for p in paths]
    lines = [f"localparam int FLOPS = {count};",
             f"localparam string FLOP_NAME [FLOPS] = '{{{', '.join(patsim.sv_string(p) for p in paths)}}};",
             f"function automatic logic [{count - 1}:0] flop_qn();", f"  logic [{count - 1}:0] value;"]
    lines.extend(f"  value[{count - 1 - k}] = {r};" for k, r in enumerate(qn))
    lines += ["  return value;", "endfunction", "", f"bit [{count - 1}:0] forced_qn;", "bit loading = 1'b0;",
              "task automatic force_loads();"]
    for k, path in enumerate(paths):
        pin = bench.reference(path, "SI")
        lines.append(f"  force {pin[:-len('SI')]}delayed_SI = loading ? !forced_qn[{count - 1 - k}] : {pin};")
    lines.append("endtask")

    # the flip-flops' D and the clock gates' ENA, flip-flops first
    gates = clock_gates(bench)
    elements = [(p, "D") for p in paths] + [(g, "ENA") for g in gates]
    data = [bench.reference(p, pin) for p, pin in elements]
    lines += [f"localparam int ELEMENTS = {len(elements)};",
              f"function automatic logic [{len(elements) - 1}:0] data_pins();", f"  logic [{len(elements) - 1}:0] value;"]
    lines.extend(f"  value[{k}] = {r};" for k, r in enumerate(data))
    lines += ["  return value;", "endfunction"]
    (bench.work / "atspeed_flops.svh").write_text("\n".join(lines) + "\n")

    position = {p: k for k, (p, _) in enumerate(elements)}
    missing = [p for p in monitored if p not in position]
    if missing:
        raise patsim.PatsimError(f"monitored flip-flops on no chain: {', '.join(missing[:3])}")
    lines = ["bit MONITORED [ELEMENTS];", "initial begin"]
    lines.extend(f"  MONITORED[{position[p]}] = 1'b1;" for p in sorted(set(monitored), key=position.get))
    lines.append("end")
    for k, ((path, _), reference) in enumerate(zip(elements, data)):
        lines.append(f"always @(posedge {bench.reference(path, 'CLK')}) clock_edge({k}, {reference});")
        lines.append(f"always @({reference}) data_change({k});")
    (bench.work / "atspeed_monitors.svh").write_text("\n".join(lines) + "\n")
    return paths, [p for p, _ in elements]


def clock_gates(bench):
    """Every clock gate of the level, inside the tiles too."""
    gates = []
    top = bench.design.modules[bench.level]
    for name, instance in sorted(top.instances.items()):
        if CLOCK_GATE.match(instance.cell):
            gates.append(plain(name))
        elif instance.cell in bench.design.modules:
            inner = bench.design.modules[instance.cell]
            gates.extend(f"{plain(name)}.{plain(n)}" for n, i in sorted(inner.instances.items())
                         if CLOCK_GATE.match(i.cell))
    return gates


def read_selection(path):
    """Pattern indices, one a line or as the first field; '#' starts a comment."""
    chosen = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#") or not fields[0].isdigit():
            continue
        if int(fields[0]) not in chosen:
            chosen.append(int(fields[0]))
    return chosen


def read_endpoints(path):
    """Flip-flops to monitor: the 'end' column of a paths table, or one name a line."""
    if not path:
        return []
    rows = [line.split("\t") for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    if not rows:
        return []
    if "end" in rows[0]:
        column = rows[0].index("end")
        return sorted({row[column] for row in rows[1:]})
    return sorted({row[0] for row in rows})


def run(args, verdicts):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in (args.sdf, args.patterns, args.responses, args.model, args.chains, args.stil):
        patsim.need(path)

    bench = patsim.Bench(args, verdicts)
    chains = load_chains(args.chains)
    model = stil.Model(args.model)
    rows = stil.read_bits(args.patterns, "patterns", model, len(model.inputs), "01")
    responses = stil.read_bits(args.responses, "responses", model, len(model.outputs), "01X")
    if len(responses) != len(rows):
        raise patsim.PatsimError(f"{args.responses} has {len(responses)} responses for {len(rows)} patterns")
    if args.select:
        patsim.need(args.select)
        chosen = read_selection(args.select)
    else:
        chosen = list(range(min(args.count, len(rows))))
    if not chosen:
        raise patsim.PatsimError("no pattern chosen")
    outside = [k for k in chosen if k >= len(rows)]
    if outside:
        raise patsim.PatsimError(f"pattern {outside[0]} is not in {args.patterns}")
    minimum = min(args.minimum, len(rows))
    if len(chosen) < minimum:
        raise patsim.PatsimError(f"{len(chosen)} patterns chosen, at least {minimum} wanted")

    count, checked = bench.write_nonscan(args.nonscan)
    verdicts.note(f"{count} non-scan flip-flops listed, {checked} checked after setup")
    monitored = read_endpoints(args.monitor)
    if args.expect_flop and args.expect_flop not in monitored:
        monitored.append(args.expect_flop)
    order, elements = write_flops(bench, chains, monitored)
    write_setup(work, setup_vectors(args.stil))
    position = {path: k for k, path in enumerate(order)}

    # pattern file of the testbench: QN loads and expected captures in chain order
    spacing = args.spacing if args.spacing else SPACING[args.clock]
    lines = [f"clock {args.clock}", f"spacing {spacing:.6f}"]
    for index in chosen:
        load = ["0"] * len(order)
        for name, bit in zip(model.inputs, rows[index]):
            load[position[name]] = bit
        expected = ["x"] * len(order)
        for name, value in zip(model.outputs, responses[index]):
            expected[position[name]] = value.lower()
        lines.append(f"pattern {index} {''.join(load)} {''.join(expected)}")
    pattern_file = work / "patterns.txt"
    pattern_file.write_text("\n".join(lines) + "\n")
    verdicts.note(f"{len(chosen)} patterns of {args.patterns}, {args.clock} pulsed twice {spacing:.3f} ns apart, "
                  f"{len(monitored)} flip-flops monitored")

    # the kit's models with their specify blocks under every cell name, so each instance is timed
    cell_file = work / "cells.v"
    flush.timed_models(flush.kit_texts(args.flow_home), bench.netlists, cell_file)
    files = [str(p) for p in patsim.sim_cells.kit_files(args.flow_home)] + [str(cell_file)] + bench.netlists
    files.append(str(BENCH))
    defines = ["ATSPEED_TILE"] if args.level == "tile" else []
    file_list = work / "files.f"
    file_list.write_text(f"+incdir+{work}\n" + "".join(f"+define+{d}\n" for d in defines)
                         + "".join(f"{f}\n" for f in files))
    report = work / "checks.tsv"
    arrivals = work / "arrivals.txt"
    for stale in (report, arrivals):
        if stale.exists():
            stale.unlink()
    command = shlex.split(args.timed)
    command += shlex.split(args.annotate.format(delay=args.delay, scope=f"{TOP}.dut", file=args.sdf))
    command += shlex.split(args.check_report.format(file=report))
    command += ["-f", str(file_list), "--top", TOP, "--seed", str(args.seed), f"+patterns={pattern_file}",
                f"+arrivals={arrivals}", f"+margin={args.margin}", f"+report={10 ** 6 if args.expect_flop else 20}"]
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
    seconds = time.time() - start
    verdicts.note(f"simulation with {Path(args.sdf).name} ({args.delay}) took {seconds:.0f} s, log in {log}")

    # the testbench's verdicts, the annotation and the timing checks; any other line fails
    messages = flush.load_messages(args.messages)
    annotations, summaries, ended, failed, notes = [], [], 0, [], []
    for line in output.splitlines():
        match = patsim.BENCH_LINE.match(line)
        if match and match.group(1) == "NOTE":
            verdicts.note(match.group(2))
            notes.append(match.group(2))
        elif match and match.group(1) == "FAIL" and args.expect_flop:
            failed.append(match.group(2))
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

    if args.expect_flop:
        early(args, verdicts, failed, notes, summaries, report)
    else:
        timing.checks(summaries, report, unknown=unknown_registers(args.nonscan), scope=f"{TOP}.dut.")

    table = work / "arrivals.tsv"
    write_arrivals(arrivals, table, elements, chosen, verdicts)
    summary = {"level": args.level, "clock": args.clock, "delay": args.delay, "sdf": args.sdf, "spacing": spacing,
               "patterns": chosen, "seconds": round(seconds), "monitored": monitored}
    (work / "run.json").write_text(json.dumps(summary, indent=1) + "\n")


def write_arrivals(source, table, order, chosen, verdicts):
    """The testbench's times as a table, each relative to its pattern's launch edge at the clock port."""
    if not source.is_file():
        verdicts.record(False, f"no arrival record {source}")
        return
    launches = {}
    rows = ["pattern\tflop\texpected\tlaunch_clock_ps\tcapture_clock_ps\tdata_ps\tmargin_ps\tdata_at_launch"
            "\tdata_at_capture"]
    for number, line in enumerate(source.read_text().splitlines(), 1):
        launch = LAUNCH_LINE.match(line)
        if launch:
            launches[int(launch.group(1))] = float(launch.group(2))
            continue
        match = ARRIVAL_LINE.match(line)
        if not match:
            verdicts.record(False, f"{source}:{number}: line not understood")
            return
        index, flop, expected = (int(match.group(k)) for k in (1, 2, 3))
        launch_clock, capture_clock, data = (float(match.group(k)) for k in (4, 5, 6))
        if index not in launches:
            verdicts.record(False, f"{source}:{number}: no launch time of pattern {index}")
            return
        zero = launches[index]
        relative = [f"{(value - zero) * 1000:.1f}" if value > 0 else "-"
                    for value in (launch_clock, capture_clock, data)]
        margin = f"{(capture_clock - data) * 1000:.1f}" if data > 0 and capture_clock > 0 else "-"
        rows.append(f"{index}\t{order[flop]}\t{expected}\t" + "\t".join(relative) + f"\t{margin}\t{match.group(7)}"
                    f"\t{match.group(8)}")
    missing = [k for k in chosen if k not in launches]
    verdicts.record(not missing, f"edge and data times of {len(chosen) - len(missing)} of {len(chosen)} patterns "
                    f"in {table.name}, {len(rows) - 1} rows")
    table.write_text("\n".join(rows) + "\n")


def early(args, verdicts, failed, notes, summaries, report):
    """The early capture must fail at the path's end, and no other flip-flop may fail first or
    instead. Each other failing flip-flop is looked up in the margins that the timed run at the same
    corner measured in that pattern: one whose data settled later than the end's would have failed
    first, and one without a margin within the shift and SETUP_ALLOWANCE fails for a reason other
    than its own late data. Whether the end failed alone is stated either way."""
    flops = []
    for text in failed:
        match = FAIL_FLOP.match(text)
        if match:
            flops.append((match.group(3), match.group(4), match.group(5)))
        else:
            verdicts.record(False, text)
    counts = [int(m.group(1)) for m in (DIFFER_NOTE.match(n) for n in notes) if m]
    count = counts[0] if len(counts) == 1 else len(flops)
    margins = {name: margin for margin, name in args.record.get("margins", [])}
    end = args.expect_flop
    limit = args.record["shift_ps"] + SETUP_ALLOWANCE
    hit = any(name == end for name, _, _ in flops)
    others = [(name, margins.get(name)) for name, _, _ in flops if name != end]
    first = [name for name, margin in others if margin is not None and margin < args.record["margin_ps"]]
    unexplained = [name for name, margin in others if margin is None or margin >= limit]
    shown = "; ".join(f"{name} {'-' if margin is None else f'{margin:.1f} ps'}" for name, margin in others[:5])
    verdicts.record(hit and count == len(flops) and not first and not unexplained,
                    f"capture edge {args.record['early_ps']} ps ahead of the end's data: {count} flip-flops fail, "
                    f"the end {end} {'among them' if hit else 'not among them'}"
                    + (f"; the others with their margins at full speed ({args.record['margin_ps']} ps at the end): "
                       f"{shown}; {len(first)} of them settle later than the end, {len(unexplained)} have no margin "
                       f"under {limit:.1f} ps" if others else "; the end fails alone"))
    if len(summaries) != 1:
        verdicts.record(False, f"{len(summaries)} timing-check summaries, not one")
        return
    rows = []
    if report.is_file():
        rows = [line for line in report.read_text().splitlines()[1:] if line.strip()]
    elif int(summaries[0].group("violations")):
        verdicts.record(False, f"no timing-check report {report}")
    scope = f"{TOP}.dut."
    names = [row.split("\t")[1] for row in rows]
    names = [n[len(scope):] if n.startswith(scope) else n for n in names]
    # a violation is explained where the element's own data settles within the shift and allowance
    allowed = {end} | {name for name, margin in margins.items() if margin < limit}
    outside = sorted({n for n in names if n not in allowed})
    verdicts.record(not outside and int(summaries[0].group("violations")) == len(rows),
                    f"timing checks: {summaries[0].group('violations')} violations reported, "
                    f"{names.count(end)} on {end}, {len([n for n in names if n in allowed and n != end])} on other "
                    f"elements whose data settles under {limit:.1f} ps before their edge"
                    + (f", elsewhere on {len(outside)} instances: {', '.join(outside[:3])}" if outside else ""))


def unknown_registers(path):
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
    parser.add_argument("--stil", required=True, help="a STIL file of the level, for its test_setup")
    parser.add_argument("--clock", choices=sorted(SPACING), required=True)
    parser.add_argument("--select", help="pattern indices to run, first field of each line")
    parser.add_argument("--count", type=int, default=20, help="the first patterns, without --select")
    parser.add_argument("--minimum", type=int, default=20, help="fewest patterns, or the whole set")
    parser.add_argument("--monitor", help="paths table whose 'end' column names flip-flops to monitor")
    parser.add_argument("--spacing", type=float, help="launch to capture in ns; the clock's period by default")
    parser.add_argument("--early", help="the early capture's record: spacing_ns, and end, which must fail alone")
    parser.add_argument("--margin", type=float, default=0.3,
                        help="flip-flops whose data settles less than this before their capture edge are recorded")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--delay", choices=["min", "max"], required=True)
    parser.add_argument("--timed", required=True, help="simulator command with its timed options")
    parser.add_argument("--annotate", required=True)
    parser.add_argument("--check-report", required=True)
    parser.add_argument("--messages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    args = parser.parse_args()
    args.sim = args.timed
    args.expect_flop = None
    verdicts = flush.Verdicts()
    if args.level == "cluster" and not args.cluster:
        verdicts.record(False, "no --cluster netlist")
        sys.exit(verdicts.finish())
    try:
        if args.early:
            patsim.need(args.early)
            record = json.loads(Path(args.early).read_text())
            args.record = record
            args.spacing = float(record["spacing_ns"])
            args.expect_flop = record["end"]
            verdicts.note(f"early capture on {record['start']} -> {record['end']}, pattern {record['pattern']}: "
                          f"data at {record['data_ps']} ps after the launch edge of the clock port, capture edge at "
                          f"the end moved from {record['capture_clock_ps']} ps to {record['capture_edge_ps']} ps")
        run(args, verdicts)
    except (patsim.PatsimError, flush.CheckError, ChainError, stil.StilError, NetlistError,
            patsim.sim_cells.ModelError, OSError, KeyError, ValueError) as error:
        verdicts.record(False, str(error))
    sys.exit(verdicts.finish())


if __name__ == "__main__":
    main()
