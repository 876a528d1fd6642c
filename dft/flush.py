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

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from netlist import Design, NetlistError, escaped, plain  # noqa: E402
from scan_chains import BUFFER, CLOCK_GATE, FLOP, INVERTER, SCAN_FLOP, Tracer  # noqa: E402
from simcheck import CLUSTER_CHAINS, sv_array, sv_string  # noqa: E402
import sim_cells  # noqa: E402

BENCH = ROOT / "tests" / "dft" / "flush_tb.sv"
BENCH_LINE = re.compile(r"^(PASS|FAIL|NOTE) (.+)$")
END_LINE = re.compile(r"^END (\d+) failures$")
SPECIFY = re.compile(r"\bspecify\b(.*?)\bendspecify\b", re.S)
MODULE = re.compile(r"^module\s+(\w+)\s*\(.*?^endmodule", re.M | re.S)
SDF_CELLTYPE = re.compile(r'^\s*\(CELLTYPE "([^"]*)"\)\s*$')
SDF_INSTANCE = re.compile(r"^\s*\(INSTANCE(?:\s+(.*?))?\)\s*$")
MARGIN_LINE = re.compile(r"^(scan_in|link|scan_out)_(setup|hold) (-?\d+\.\d|none)(?: (\S+) (\S+))?$")
MARGIN_CLASSES = [f"{name}_{kind}" for name in ("scan_in", "link", "scan_out") for kind in ("setup", "hold")]


class CheckError(Exception):
    pass


class Verdicts:
    def __init__(self, indent=""):
        self.indent = indent
        self.passed = []
        self.failed = []

    def record(self, ok, text):
        (self.passed if ok else self.failed).append(text)
        print(f"{self.indent}{'PASS' if ok else 'FAIL'} {text}", flush=True)

    def note(self, text):
        print(f"{self.indent}NOTE {text}", flush=True)

    def finish(self):
        print(f"{len(self.passed)} passed, {len(self.failed)} failed", flush=True)
        return 1 if self.failed or not self.passed else 0


def load_messages(path):
    """name -> pattern of the simulator's lines on annotation and timing checks"""
    patterns = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        parts = line.split(None, 1)
        if len(parts) != 2:
            raise CheckError(f"{path}:{number}: no pattern after {parts[0]}")
        try:
            patterns[parts[0]] = re.compile(parts[1])
        except re.error as error:
            raise CheckError(f"{path}:{number}: {error}") from None
    for name in ("annotation", "coverage", "checks"):
        if name not in patterns:
            raise CheckError(f"{path}: no pattern {name}")
    return patterns


def timed_models(modules_text, netlists, output):
    """Each LVT or SLVT cell as a copy of its RVT model under its own name, specify block included,
    so that the SDF entry of the instance lands on the instance itself."""
    used = set()
    for netlist in netlists:
        used.update(sim_cells.CELL.findall(Path(netlist).read_text()))
    lines = ["`timescale 1ns/10ps", "`celldefine"]
    missing = []
    for cell in sorted(used):
        if cell in modules_text:
            continue
        if twin(cell) not in modules_text:
            missing.append(cell)
            continue
        lines.append(re.sub(r"^module\s+\w+", f"module {cell}", modules_text[twin(cell)]))
    if missing:
        raise CheckError("no model for " + ", ".join(missing))
    lines.append("`endcelldefine")
    Path(output).write_text("\n".join(lines) + "\n")


def kit_texts(flow_home):
    texts = {}
    for path in sim_cells.kit_files(flow_home):
        for match in MODULE.finditer(path.read_text()):
            texts[match.group(1)] = match.group(0)
    return texts


def untimed_cells(texts):
    """Kit cells whose model has no path or check, such as the tie cells."""
    untimed = set()
    for cell, text in texts.items():
        body = SPECIFY.search(text)
        if body is None or not body.group(1).strip():
            untimed.add(cell)
    return untimed


def twin(cell):
    return re.sub(r"_(L|SL)$", "_R", cell)


def leaf_instances(design, top):
    """path -> cell of every leaf instance below top, tiles entered"""
    leaves = {}
    module = design.modules[top]
    for name, instance in module.instances.items():
        if instance.cell in design.modules:
            for inner, cell in leaf_instances(design, instance.cell).items():
                leaves[f"{plain(name)}/{inner}"] = cell
        else:
            leaves[plain(name)] = instance.cell
    return leaves


def sdf_name(text):
    """An SDF instance path as hierarchy parts, escapes taken out."""
    parts = []
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\" and index + 1 < len(text):
            current.append(text[index + 1])
            index += 2
            continue
        if char == ".":
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    parts.append("".join(current))
    return parts


def sdf_cells(path):
    """path -> celltype of every CELL entry, and the design's own entry"""
    cells = {}
    top = []
    celltype = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            match = SDF_CELLTYPE.match(line)
            if match:
                celltype = match.group(1)
                continue
            match = SDF_INSTANCE.match(line)
            if match:
                if celltype is None:
                    raise CheckError(f"{path}:{number}: INSTANCE without CELLTYPE")
                if not match.group(1):
                    top.append(celltype)
                else:
                    name = match.group(1).strip()
                    if name in cells:
                        raise CheckError(f"{path}:{number}: {name} has two CELL entries")
                    cells[name] = celltype
                celltype = None
    return cells, top


def check_sdf(args, verdicts, sdf):
    texts = kit_texts(args.flow_home)
    untimed = untimed_cells(texts)
    netlists = [args.cluster, args.tile] if args.level == "cluster" else [args.tile]
    for path in netlists + [sdf]:
        if not Path(path).is_file():
            verdicts.record(False, f"input {path} is missing")
            return
    design = Design(netlists, sim_cells.kit_modules(args.flow_home))
    leaves = leaf_instances(design, args.level)
    cells, top = sdf_cells(sdf)
    timed = {path: cell for path, cell in leaves.items() if twin(cell) not in untimed}
    skipped = sorted({cell for path, cell in leaves.items() if twin(cell) in untimed})

    flat = {"/".join(sdf_name(name)): cell for name, cell in cells.items()}
    missing = sorted(set(timed) - set(flat))
    extra = sorted(set(flat) - set(timed))
    wrong = sorted(path for path in set(timed) & set(flat) if flat[path] != timed[path])
    verdicts.record(top == [args.level], f"{sdf}: design entry {', '.join(top) or 'missing'}")
    verdicts.record(not missing and not extra and not wrong,
                    f"{sdf}: {len(flat)} CELL entries for {len(timed)} timed leaf cells of "
                    f"{len(leaves)}, the rest {len(leaves) - len(timed)} of {', '.join(skipped) or 'no cell'} "
                    "without paths or checks"
                    + (f"; missing {len(missing)}: {', '.join(missing[:3])}" if missing else "")
                    + (f"; not in the netlist {len(extra)}: {', '.join(extra[:3])}" if extra else "")
                    + (f"; other cell {len(wrong)}: {', '.join(wrong[:3])}" if wrong else ""))


def trace_chains(design, level, verdicts):
    tracer = Tracer(design)
    if level == "tile":
        pairs = [("scan_in", "scan_out")]
        names = ["tile chain"]
    else:
        pairs = [(f"scan_in[{i}]", f"scan_out[{i}]") for i in range(len(CLUSTER_CHAINS))]
        names = [f"chain {i} ({name})" for i, name in enumerate(CLUSTER_CHAINS)]
    chains = []
    for (source, sink), name in zip(pairs, names):
        chain = tracer.trace(level, source, sink)
        if chain.error:
            verdicts.record(False, f"trace {name}: {chain.error}")
        else:
            verdicts.record(True, f"trace {name}: {len(chain.flops)} flops from {source} to {sink}"
                            f"{', inverting' if chain.parity else ''}")
        chains.append(chain)
    return tracer, chains, names


def write_chains(work, chains, names):
    text = f"localparam int CHAINS = {len(chains)};\n"
    text += sv_array("int", "LENGTH", [str(0 if c.error else len(c.flops)) for c in chains])
    text += sv_array("bit", "PARITY", [str(c.parity) for c in chains])
    text += sv_array("string", "CHAIN_NAME", [sv_string(n) for n in names])
    (work / "chains.svh").write_text(text)


def tile_instances(design, level):
    if level != "cluster":
        return set()
    return {plain(name) for name, instance in design.modules["cluster"].instances.items() if instance.cell == "tile"}


def split_path(tiles, path):
    """A traced flop path as the instances from dut down."""
    head, _, rest = path.partition(".")
    if head in tiles and rest:
        return [head, rest]
    return [path]


def instance_at(design, level, parts):
    module = design.modules[level]
    for part in parts:
        instances = {plain(name): instance for name, instance in module.instances.items()}
        if part not in instances:
            raise CheckError(f"no instance {'.'.join(parts)}")
        instance = instances[part]
        if instance.cell in design.modules:
            module = design.modules[instance.cell]
    return module, instance


def reference(parts):
    return "dut." + ".".join(escaped(part) for part in parts)


def gated_flops(design, module, gate):
    """Flops clocked by a gate, through buffers and inverters."""
    loads = design.loads(module)
    flops = []
    pending = [gate.pins["GCLK"][0]]
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for instance, pin, _ in loads.get(bit, []):
            if FLOP.match(instance.cell) and pin == "CLK":
                flops.append(instance)
            elif BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                pending.extend(bits[0] for name, bits in instance.pins.items() if name == "Y")
    return flops


def from_port(design, module, bit, port):
    """Whether bit carries the port's value, through buffers and pairs of inverters."""
    drivers = design.drivers(module)
    inverted = False
    for _ in range(64):
        driver = drivers.get(bit)
        if driver is None or driver[0] == "assign":
            return False
        if driver[0] == "port":
            return driver[1] == port and not inverted
        if INVERTER.match(driver[0].cell):
            inverted = not inverted
        elif not BUFFER.match(driver[0].cell):
            return False
        bit = driver[0].pins["A"][0]
    return False


def write_plant(work, design, level, chains, names, plant, verdicts):
    """The plant's forces and its report, included by the bench; an empty report without a plant."""
    path = work / "plant.svh"
    if plant is None:
        path.write_text("task automatic plant_report();\nendtask\n")
        return None
    parts = plant["instance"].split("/")
    module, instance = instance_at(design, level, parts)
    tiles = tile_instances(design, level)
    on_chain = {}
    for index, chain in enumerate(chains):
        for position, (flop, _) in enumerate(chain.flops, start=1):
            on_chain["/".join(split_path(tiles, flop))] = (index, position)
    prefix = parts[:-1]

    if plant["kind"] == "scan_input":
        if not SCAN_FLOP.match(instance.cell):
            raise CheckError(f"{plant['instance']} is a {instance.cell}, not a scan flop")
        if plant["instance"] not in on_chain:
            raise CheckError(f"{plant['instance']} is on no traced chain")
        index, position = on_chain[plant["instance"]]
        verdicts.record(True, f"plant {plant['name']}: {plant['instance']} is flop {position} of "
                        f"{len(chains[index].flops)} on {names[index]}, SI held at {plant['value']}")
        value = int(plant["value"])
        path.write_text(
            f"initial force {reference(parts)}.SI = 1'b{value};\n\n"
            "task automatic plant_report();\n"
            f"  $display(\"NOTE plant {plant['name']}: SI of {plant['instance']} held at {value}\");\n"
            "endtask\n")
        return [index]

    if plant["kind"] == "clock_gate":
        if not CLOCK_GATE.match(instance.cell):
            raise CheckError(f"{plant['instance']} is a {instance.cell}, not a clock gate")
        if not from_port(design, module, instance.pins["SE"][0], "scan_en"):
            raise CheckError(f"the test enable of {plant['instance']} does not come from scan_en")
        flops = gated_flops(design, module, instance)
        hit = sorted({on_chain["/".join(prefix + [plain(f.name)])][0] for f in flops
                      if "/".join(prefix + [plain(f.name)]) in on_chain})
        off = [f for f in flops if "/".join(prefix + [plain(f.name)]) not in on_chain]
        if not flops or off or not hit:
            raise CheckError(f"{plant['instance']} clocks {len(flops)} flops, {len(off)} of them on no chain")
        verdicts.record(True, f"plant {plant['name']}: {plant['instance']} clocks {len(flops)} flops, all on "
                        f"{', '.join(names[i] for i in hit)}; SE held at 0")
        gate = reference(parts)
        path.write_text(
            f"initial force {gate}.SE = 1'b0;\n\n"
            "int plant_edges = 0;\n"
            "int plant_closed = 0;\n\n"
            "// the gate's latch takes the enable while the clock is low\n"
            f"always @(posedge {gate}.CLK)\n"
            "  if (shifting) begin\n"
            "    plant_edges++;\n"
            f"    if ({gate}.ENA === 1'b0)\n"
            "      plant_closed++;\n"
            "  end\n\n"
            "task automatic plant_report();\n"
            f"  $display(\"NOTE plant {plant['name']}: enable of {plant['instance']} low at %0d of %0d shift edges\",\n"
            "           plant_closed, plant_edges);\n"
            "endtask\n")
        return hit
    raise CheckError(f"plant {plant['name']}: unknown kind {plant['kind']}")


class Flush:
    def __init__(self, args, verdicts, work, sdf=None, delay=None, plant=None, wrappers=False):
        self.args = args
        self.verdicts = verdicts
        self.work = Path(work)
        self.sdf = sdf
        self.delay = delay
        self.plant = plant
        self.wrappers = wrappers

    def netlists(self):
        return [self.args.cluster, self.args.tile] if self.args.level == "cluster" else [self.args.tile]

    def run(self):
        """Verdicts on the bench's lines; with a plant, the chains that failed are returned instead."""
        args = self.args
        self.work.mkdir(parents=True, exist_ok=True)
        inputs = self.netlists() + ([self.sdf] if self.sdf else [])
        missing = [p for p in inputs if not p or not Path(p).is_file()]
        if missing:
            for path in missing:
                self.verdicts.record(False, f"input {path} is missing")
            return None
        design = Design(self.netlists(), sim_cells.kit_modules(args.flow_home))
        _, chains, names = trace_chains(design, args.level, self.verdicts)
        if any(c.error for c in chains):
            return None
        write_chains(self.work, chains, names)
        expected = write_plant(self.work, design, args.level, chains, names, self.plant, self.verdicts)

        cell_file = self.work / "cells.v"
        if self.sdf and not self.wrappers:
            timed_models(kit_texts(args.flow_home), self.netlists(), cell_file)
        else:
            sim_cells.write_wrappers(sim_cells.kit_modules(args.flow_home), self.netlists(), cell_file)
        files = [str(p) for p in sim_cells.kit_files(args.flow_home)] + [str(cell_file)]
        files += self.netlists() + [str(BENCH)]
        file_list = self.work / "files.f"
        file_list.write_text(f"+incdir+{self.work}\n"
                             + ("+define+FLUSH_CLUSTER\n" if args.level == "cluster" else "")
                             + "".join(f"{f}\n" for f in files))

        report = self.work / "checks.tsv"
        if report.exists():
            report.unlink()
        if self.sdf:
            command = shlex.split(args.timed)
            command += shlex.split(args.annotate.format(delay=self.delay, scope="flush_tb.dut", file=self.sdf))
            command += shlex.split(args.check_report.format(file=report))
        else:
            command = shlex.split(args.zero)
        command += ["-f", str(file_list), "--top", "flush_tb", "--seed", "1"]
        log = self.work / "sim.log"
        (self.work / "command.txt").write_text(shlex.join(command) + "\n")
        start = time.time()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=args.timeout)
            output, code = result.stdout, result.returncode
        except subprocess.TimeoutExpired as expired:
            output = expired.stdout or ""
            if isinstance(output, bytes):
                output = output.decode(errors="replace")
            code = None
        except OSError as error:
            self.verdicts.record(False, f"simulator not started: {error}")
            return None
        log.write_text(output)
        seconds = time.time() - start
        outcome = self.read(output, code, log, report, names, expected)
        self.verdicts.note(f"simulation took {seconds:.0f} s, log in {log}")
        return outcome

    def read(self, output, code, log, report, names, expected):
        messages = load_messages(self.args.messages) if self.sdf else {}
        bench = []
        ended = None
        annotations = []
        summaries = []
        for line in output.splitlines():
            match = BENCH_LINE.match(line)
            end = END_LINE.match(line)
            annotation = self.sdf and messages["annotation"].match(line)
            summary = self.sdf and messages["checks"].match(line)
            if match:
                bench.append((match.group(1), match.group(2)))
            elif end and ended is None:
                ended = int(end.group(1))
            elif annotation:
                annotations.append(annotation)
            elif summary:
                summaries.append(summary)
            elif line.strip():
                self.verdicts.record(False, f"unparsed line in {log}: {line.strip()[:300]}")
        if code is None:
            self.verdicts.record(False, f"simulation timed out after {self.args.timeout} s")
        elif code != 0:
            self.verdicts.record(False, f"simulator exited with {code}")
        failed = [text for kind, text in bench if kind == "FAIL"]
        if ended is None:
            self.verdicts.record(False, "the bench did not reach its end")
        elif ended != len(failed):
            self.verdicts.record(False, f"the bench counts {ended} failures but printed {len(failed)}")
        if self.sdf:
            self.annotation(annotations, messages)
            self.checks(summaries, report)

        for kind, text in bench:
            if kind == "NOTE":
                self.verdicts.note(text)
        if expected is None:
            for kind, text in bench:
                if kind != "NOTE":
                    self.verdicts.record(kind == "PASS", text)
            return None

        # a plant must fail its own chains and leave the others passing
        for text in failed:
            self.verdicts.note(f"bench: {text}")
        hit = [i for i in expected if any(text.startswith(f"{names[i]}:") for text in failed)]
        others = [text for text in failed if not any(text.startswith(f"{names[i]}:") for i in expected)]
        notes = [text for kind, text in bench if kind == "NOTE"]
        return [names[i] for i in hit], others, notes

    def annotation(self, annotations, messages):
        if len(annotations) != 1:
            self.verdicts.record(False, f"{len(annotations)} annotation summaries of {self.sdf}, not one")
            return
        fields = {k: v for k, v in annotations[0].groupdict().items() if v is not None}
        numbers = {k: int(v) for k, v in fields.items() if v.isdigit()}
        rest = fields.get("rest", "")
        problems = []
        if numbers["matched"] != numbers["cells"] or numbers["not_found"] or numbers["mismatch"]:
            problems.append(f"{numbers['matched']} of {numbers['cells']} cells matched, {numbers['not_found']} not "
                            f"found, {numbers['mismatch']} of another cell type")
        for total, applied in (("paths", "paths_applied"), ("wires", "wires_applied"), ("checks", "checks_applied")):
            if numbers[total] != numbers[applied]:
                problems.append(f"{numbers[applied]} of {numbers[total]} {total} applied")
        for name in ("unresolved", "clamped", "skipped", "parse_errors"):
            if numbers[name]:
                problems.append(f"{numbers[name]} {name.replace('_', ' ')}")
        if rest:
            coverage = messages["coverage"].match(rest)
            if coverage is None:
                problems.append(f"unparsed annotation text: {rest[:200]}")
            else:
                shells = coverage.group("shells")
                counts = {k: int(v) for k, v in coverage.groupdict().items() if k != "shells"}
                if counts["full"] != counts["annotatable"] or counts["partial"] or counts["none"] or counts["default"]:
                    problems.append(f"{counts['full']} of {counts['annotatable']} cell instances fully annotated, "
                                    f"{counts['partial']} in part, {counts['none']} not at all")
                if shells:
                    problems.append(f"wrapper modules timed at their pins{shells}")
        self.verdicts.record(not problems,
                             f"annotation of {Path(self.sdf).name} ({self.delay}): {numbers['matched']} cells, "
                             f"{numbers['paths_applied']} paths, {numbers['wires_applied']} wires, "
                             f"{numbers['checks_applied']} timing checks"
                             + (f"; {'; '.join(problems)}" if problems else ""))
        if "infeasible" in numbers:
            self.verdicts.note(f"negative limits: {numbers['shifted']} delayed nets on {numbers['instances']} cells, "
                               f"{numbers['infeasible']} cells whose limits cannot all hold at once")

    def checks(self, summaries, report, unknown=frozenset(), scope=""):
        """Every timing-check violation fails, except those on the registers in unknown, whose state
        the test model holds unknown and which the patterns never read; those are counted and named."""
        if len(summaries) != 1:
            self.verdicts.record(False, f"{len(summaries)} timing-check summaries, not one")
            return
        violations = int(summaries[0].group("violations"))
        rows = []
        if report.is_file():
            lines = report.read_text().splitlines()
            rows = [line for line in lines[1:] if line.strip()]
        else:
            self.verdicts.record(False, f"no timing-check report {report}")
        def instance(row):
            name = row.split("\t")[1]
            return name[len(scope):] if scope and name.startswith(scope) else name
        held = [row for row in rows if instance(row) in unknown]
        rows = [row for row in rows if instance(row) not in unknown]
        if held:
            names = sorted({instance(row) for row in held})
            self.verdicts.note(f"{len(held)} timing-check violations on {len(names)} registers that the model "
                               f"holds unknown, not counted: {', '.join(names)}")
        shown = "; ".join(" ".join(row.split("\t")[1:4]) for row in rows[:3])
        self.verdicts.record(violations == len(held) + len(rows) and not rows,
                             f"timing checks: {violations} violations reported, {len(rows)} rows in {report.name}"
                             + (f" besides {len(held)} on registers held unknown" if held else "")
                             + (f": {shown}" if rows else ""))


def drop_cell(source, target, instance):
    """A copy of an SDF without the CELL entry of one instance."""
    text = Path(source).read_text()
    match = re.search(r"\n \(CELL\n  \(CELLTYPE \"[^\"]*\"\)\n  \(INSTANCE " + re.escape(instance) + r"\)\n", text)
    if match is None:
        raise CheckError(f"{source}: no CELL entry for {instance}")
    end = text.index("\n (CELL\n", match.end())
    Path(target).write_text(text[:match.start()] + text[end:])


def tighten(source, target, instance, pin, limit):
    """A copy of an SDF with the setup limits of one pin of one instance raised to limit."""
    text = Path(source).read_text()
    match = re.search(r"\(INSTANCE " + re.escape(instance) + r"\)\n", text)
    if match is None:
        raise CheckError(f"{source}: no CELL entry for {instance}")
    end = text.index("\n (CELL\n", match.end())
    entry, count = re.subn(r"\(SETUP ((?:\(COND \S+ )?\((?:posedge|negedge) " + pin + r"\)\)?) (.*) \([^()]*\)\)$",
                           lambda m: f"(SETUP {m.group(1)} {m.group(2)} ({limit}::{limit}))",
                           text[match.end():end], flags=re.M)
    if not count:
        raise CheckError(f"{source}: no setup limit of {instance} {pin}")
    Path(target).write_text(text[:match.end()] + entry + text[end:])
    return count


def sdf_instance(name):
    """A netlist instance name as the SDF writes it, with '.' as divider."""
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def inner_run(args, verdicts, title, work, **options):
    verdicts.note(title)
    inner = Verdicts("  ")
    try:
        outcome = Flush(args, inner, work, **options).run()
    except (CheckError, NetlistError, sim_cells.ModelError) as error:
        inner.record(False, str(error))
        outcome = None
    return inner, outcome


def run_faults(args, verdicts):
    cases = json.loads(Path(args.cases).read_text())
    corners = {"zero": (None, None), "slow": (args.slow_sdf, "max"), "fast": (args.fast_sdf, "min")}
    work = Path(args.work)
    for case in cases:
        if case["level"] != args.level:
            continue
        name = case["name"]
        kind = case["kind"]
        if kind in ("scan_input", "clock_gate"):
            for corner in case["corners"]:
                if args.corner and corner != args.corner:
                    continue
                sdf, delay = corners[corner]
                inner, outcome = inner_run(args, verdicts, f"plant {name} at {corner}: {case['what']}",
                                           work / f"{name}_{corner}", sdf=sdf, delay=delay, plant=case)
                if outcome is None or inner.failed:
                    verdicts.record(False, f"plant {name} at {corner}: the run did not complete cleanly, "
                                    f"{len(inner.failed)} failures above")
                    continue
                hit, others, notes = outcome
                closed = True
                if kind == "clock_gate":
                    counts = [re.search(r"low at (\d+) of (\d+) shift edges", n) for n in notes]
                    counts = [c for c in counts if c]
                    closed = bool(counts) and int(counts[0].group(1)) > 0
                verdicts.record(bool(hit) and not others and closed,
                                f"plant {name} at {corner}: the flush failed on {', '.join(hit) or 'no chain'}"
                                + ("" if closed else ", but the gate's enable was never low in shift")
                                + (f", and elsewhere too: {'; '.join(others)}" if others else ""))
        elif kind == "control":
            for corner in case["corners"]:
                if args.corner and corner != args.corner:
                    continue
                sdf, delay = corners[corner]
                inner, _ = inner_run(args, verdicts, f"control at {corner}: {case['what']}",
                                     work / f"{name}_{corner}", sdf=sdf, delay=delay)
                verdicts.record(bool(inner.passed) and not inner.failed,
                                f"control at {corner}: {len(inner.passed)} passed, {len(inner.failed)} failed")
        elif kind == "wrappers":
            inner, _ = inner_run(args, verdicts, f"plant {name}: {case['what']}", work / name,
                                 sdf=args.slow_sdf, delay="max", wrappers=True)
            caught = [text for text in inner.failed if text.startswith("annotation of")]
            verdicts.record(bool(caught), f"plant {name}: the annotation check "
                            + (f"failed ({caught[0][:300]})" if caught else "passed"))
        elif kind == "setup_limit":
            target = work / f"{name}.sdf"
            target.parent.mkdir(parents=True, exist_ok=True)
            count = tighten(args.slow_sdf, target, sdf_instance(case["instance"]), case["pin"], case["limit"])
            inner, _ = inner_run(args, verdicts, f"plant {name}: {case['what']} ({count} limits)", work / name,
                                 sdf=str(target), delay="max")
            caught = [text for text in inner.failed if text.startswith("timing checks:")]
            verdicts.record(bool(caught), f"plant {name}: the violation was "
                            + (f"reported ({caught[0]})" if caught else "not reported"))
        elif kind == "sdf_cell":
            target = work / f"{name}.sdf"
            target.parent.mkdir(parents=True, exist_ok=True)
            drop_cell(args.slow_sdf, target, sdf_instance(case["instance"]))
            verdicts.note(f"plant {name}: {case['what']}")
            inner = Verdicts("  ")
            check_sdf(args, inner, str(target))
            caught = [text for text in inner.failed if "missing 1:" in text]
            verdicts.record(bool(caught), f"plant {name}: the SDF check "
                            + ("found the missing entry" if caught else "missed the missing entry"))
        elif kind == "margins":
            verdicts.note(f"plant {name}: {case['what']}")
            inner = Verdicts("  ")
            run_margins(args.planted_margins, inner)
            verdicts.record(bool(inner.failed), f"plant {name}: {len(inner.failed)} margins failed")
        else:
            verdicts.record(False, f"plant {name}: unknown kind {kind}")


def read_margins(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        match = MARGIN_LINE.match(line)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line {line[:200]}")
        key = f"{match.group(1)}_{match.group(2)}"
        figures[key] = None if match.group(3) == "none" else (float(match.group(3)), match.group(4), match.group(5))
    missing = [key for key in MARGIN_CLASSES if key not in figures]
    if missing:
        raise CheckError(f"{path}: no figure for {', '.join(missing)}")
    return figures


def run_margins(paths, verdicts):
    if not paths:
        verdicts.record(False, "no margin report given")
    for path in paths:
        if not Path(path).is_file():
            verdicts.record(False, f"input {path} is missing")
            continue
        try:
            figures = read_margins(path)
        except CheckError as error:
            verdicts.record(False, str(error))
            continue
        name = Path(path).name.split(".")[0]
        for key in MARGIN_CLASSES:
            figure = figures[key]
            if figure is None:
                verdicts.record(False, f"{name}: no timed path for {key.replace('_', ' ')}")
                continue
            slack, start, end = figure
            ok = slack > 0 if key.endswith("hold") else slack >= 0
            verdicts.record(ok, f"{name} {key.replace('_', ' ')} {slack:+.1f} ps, {start} to {end}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["sdf-check", "flush", "faults", "margins"])
    parser.add_argument("--level", choices=["tile", "cluster"], default="cluster")
    parser.add_argument("--tile", help="tile netlist")
    parser.add_argument("--cluster", help="cluster netlist, tiles as instances of tile")
    parser.add_argument("--sdf", help="SDF of the level; none for zero delay")
    parser.add_argument("--delay", choices=["min", "max"], default="max", help="SDF values to annotate")
    parser.add_argument("--slow-sdf", help="SDF at SS, for the plants")
    parser.add_argument("--fast-sdf", help="SDF at FF, for the plants")
    parser.add_argument("--zero", help="simulator command and options without timing")
    parser.add_argument("--timed", help="simulator command and options with SDF timing")
    parser.add_argument("--annotate", help="simulator option that annotates, with {delay}, {scope} and {file}")
    parser.add_argument("--check-report", help="simulator option that writes violations to {file}")
    parser.add_argument("--messages", help="patterns of the simulator's annotation and timing-check lines")
    parser.add_argument("--cases", help="planted faults")
    parser.add_argument("--corner", choices=["zero", "slow", "fast"], help="only the plants' runs at this corner")
    parser.add_argument("--margins", nargs="*", default=[], help="margin reports of the SDF runs")
    parser.add_argument("--planted-margins", nargs="*", default=[], help="margin reports on planted constraints")
    parser.add_argument("--work", default="build/dft/flush")
    parser.add_argument("--timeout", type=int, default=2400)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    args = parser.parse_args()

    verdicts = Verdicts()
    timed = args.timed and args.annotate and args.check_report and args.messages
    try:
        if args.command == "sdf-check":
            check_sdf(args, verdicts, args.sdf)
        elif args.command == "flush":
            if (args.sdf and not timed) or (not args.sdf and not args.zero):
                verdicts.record(False, "simulator commands missing: --zero, or --timed, --annotate, "
                                "--check-report and --messages")
            else:
                Flush(args, verdicts, args.work, args.sdf, args.delay).run()
        elif args.command == "faults":
            if not (timed and args.zero and args.cases):
                verdicts.record(False, "simulator commands or cases missing")
            else:
                run_faults(args, verdicts)
        else:
            run_margins(args.margins, verdicts)
    except (CheckError, NetlistError, sim_cells.ModelError, OSError) as error:
        verdicts.record(False, str(error))
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(main())
