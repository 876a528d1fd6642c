#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "dft"))

from netlist import Design, NetlistError, escaped, plain  # noqa: E402
from scan_chains import FLOP, SCAN_FLOP  # noqa: E402
import sim_cells  # noqa: E402
import stil  # noqa: E402
from chains import ChainError, load as load_chains  # noqa: E402

BENCH = ROOT / "tests" / "dft"
TOP = "stil_tb"
BENCH_LINE = re.compile(r"^(PASS|FAIL|NOTE) (.+)$")
END_LINE = re.compile(r"^END (\d+) failures$")
MISMATCH = re.compile(r"^(.+) chain (\d+) bit (\d+) \((.+)\): expected ([LH]), ")
PLANT = re.compile(r"^(.+)/(\w+)=([01])$")


class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, ok, text):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {text}", flush=True)

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed", flush=True)
        return 1 if self.failed or not self.passed else 0


class PatsimError(Exception):
    pass


def need(*paths):
    for path in paths:
        if not path or not Path(path).is_file():
            raise PatsimError(f"input {path} is missing")


def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


class Bench:
    """The netlists of one level, and runs of the STIL bench on them."""

    def __init__(self, args, verdicts):
        self.args = args
        self.verdicts = verdicts
        self.level = args.level
        self.work = Path(args.work)
        self.work.mkdir(parents=True, exist_ok=True)
        self.netlists = [args.tile] if self.level == "tile" else [args.cluster, args.tile]
        need(*self.netlists)
        self.cells = sim_cells.kit_modules(args.flow_home)
        try:
            self.design = Design(self.netlists, self.cells)
        except NetlistError as error:
            raise PatsimError(f"netlist not read: {error}") from None
        if self.level not in self.design.modules:
            raise PatsimError(f"no module {self.level} in {', '.join(self.netlists)}")
        self.names = {}
        self.states = {}

    # hierarchical references below dut
    def instance(self, path, module=None):
        """(instance, [names from the top]) of an instance path."""
        module = module or self.design.modules[self.level]
        if module.name not in self.names:
            self.names[module.name] = {plain(n): i for n, i in module.instances.items()}
        names = self.names[module.name]
        if path in names:
            return names[path], [path]
        head, _, rest = path.partition(".")
        if head in names and names[head].cell in self.design.modules and rest:
            inner, parts = self.instance(rest, self.design.modules[names[head].cell])
            return inner, [head] + parts
        raise PatsimError(f"no instance {path} in {self.level}")

    def reference(self, path, pin):
        instance, parts = self.instance(path)
        ports, outputs = self.pins(instance.cell)
        if pin not in ports:
            raise PatsimError(f"{path} is a {instance.cell}, which has no pin {pin}")
        return "dut." + ".".join(escaped(p) for p in parts) + "." + pin

    def net_reference(self, path, pin):
        """The net on a cell pin, named in the module that holds the cell."""
        instance, parts = self.instance(path)
        self.reference(path, pin)
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1 or bits[0].startswith("1'b"):
            raise PatsimError(f"pin {pin} of {path} is not on one net")
        module = self.design.modules[self.level]
        for part in parts[:-1]:
            module = self.design.modules[self.instance(part, module)[0].cell]
        bit = bits[0]
        base, bracket, index = bit.partition("[")
        name = f"{escaped(base)}[{index}" if bracket and base in module.ranges else escaped(bit)
        return "dut." + "".join(escaped(p) + "." for p in parts[:-1]) + name

    def fault_reference(self, fault):
        """An output pin is forced on its net; an input pin on a wire of its own (see split)."""
        instance, parts = self.instance(fault["path"])
        _, outputs = self.pins(instance.cell)
        if fault["pin"] in outputs:
            return self.net_reference(fault["path"], fault["pin"])
        return "dut." + "".join(escaped(p) + "." for p in parts[:-1]) + fault["wire"]

    def split(self, faults):
        """Copies of the netlists in which each faulty input pin hangs on a wire of its own.

        A simulator may merge a port with the net on it, and a force on the pin would then reach
        every load of the net. Forced on a wire of its own, the fault stays on its one pin."""
        edits = {}
        for k, fault in enumerate(faults):
            instance, parts = self.instance(fault["path"])
            self.reference(fault["path"], fault["pin"])
            _, outputs = self.pins(instance.cell)
            if fault["pin"] in outputs:
                continue
            module = self.design.modules[self.level]
            for part in parts[:-1]:
                module = self.design.modules[self.instance(part, module)[0].cell]
            fault["wire"] = f"stil_fault_{k}"
            edits.setdefault(module.name, []).append((instance, fault["pin"], fault["wire"]))
        texts = {n: self.design.texts[n] for n in self.netlists}
        for name, changes in edits.items():
            module = self.design.modules[name]
            text = texts[module.path]
            found = re.search(rf"^module {re.escape(name)}\b.*?^endmodule\b", text, re.M | re.S)
            if not found:
                raise PatsimError(f"module {name} not found in {module.path}")
            body = text[found.start():found.end()]
            offset = found.start()
            assigns = []
            by_instance = {}
            for instance, pin, wire in changes:
                by_instance.setdefault(instance.start, (instance, []))[1].append((pin, wire))
            for start in sorted(by_instance, reverse=True):
                instance, pins = by_instance[start]
                begin, end = instance.start - offset, instance.end - offset
                statement = body[begin:end]
                for pin, wire in pins:
                    assigns.append(f"  assign {wire} = {pin_connection(statement, pin)};")
                    statement = tie_pin(statement, pin, None, wire)
                body = body[:begin] + statement + body[end:]
            header = body.index(";") + 1
            declarations = "".join(f"\n  wire {wire};" for _, _, wire in changes)
            body = body[:header] + declarations + body[header:]
            body = body[:body.rindex("endmodule")] + "\n".join(assigns) + "\nendmodule"
            texts[module.path] = text[:found.start()] + body + text[found.end():]
        copies = []
        for number, name in enumerate(self.netlists):
            copy = self.work / f"split_{number}_{Path(name).name}"
            copy.write_text(texts[name])
            copies.append(str(copy))
        self.netlists = copies

    def state_reference(self, path):
        """The kit model's own QN ahead of its output buffer, in a wrapper's RVT cell if need be."""
        instance, _ = self.instance(path)
        twin = re.sub(r"_(L|SL)$", "_R", instance.cell)
        if twin not in self.states:
            text = "".join(p.read_text() for p in sim_cells.kit_files(self.args.flow_home))
            body = re.search(rf"^module {re.escape(twin)}\b.*?^endmodule", text, re.M | re.S)
            self.states[twin] = bool(body and "buf (QN, int_fwire_IQN);" in body.group(0))
        if not self.states[twin]:
            raise PatsimError(f"the kit model of {twin} does not drive QN from int_fwire_IQN")
        inner = "int_fwire_IQN" if twin == instance.cell else "u_cell.int_fwire_IQN"
        return self.reference(path, "QN")[:-len("QN")] + inner

    def pins(self, cell):
        twin = re.sub(r"_(L|SL)$", "_R", cell)
        if twin not in self.cells:
            raise PatsimError(f"no model for cell {cell}")
        return self.cells[twin]

    def output_pin(self, path):
        instance, _ = self.instance(path)
        _, outputs = self.pins(instance.cell)
        if len(outputs) != 1:
            raise PatsimError(f"{path} is a {instance.cell} with {len(outputs)} outputs")
        return next(iter(outputs))

    # the list of non-scan flip-flops of the top, checked against the netlist
    def write_nonscan(self, path):
        top = self.design.modules[self.level]
        flops = sorted(plain(n) for n, i in top.instances.items() if FLOP.match(i.cell) and not SCAN_FLOP.match(i.cell))
        entries = []
        if path:
            need(path)
            for number, line in enumerate(Path(path).read_text().splitlines(), 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if len(fields) != 2 or fields[1] not in ("0", "1", "X"):
                    raise PatsimError(f"{path}:{number}: expected 'PATH VALUE' with VALUE 0, 1 or X")
                entries.append((fields[0], fields[1]))
        listed = [p for p, _ in entries]
        missing = [p for p in flops if p not in listed]
        extra = [p for p in listed if p not in flops]
        if missing or extra or len(set(listed)) != len(listed):
            raise PatsimError(f"the non-scan list {path or '(none)'} does not match the {len(flops)} non-scan "
                              f"flip-flops of {self.level}: missing {missing[:2]}, not in the netlist {extra[:2]}")
        checked = sum(1 for _, v in entries if v != "X")
        size = max(len(entries), 1)
        refs = [f"{self.reference(p, self.output_pin(p))}" for p, _ in entries] or ["1'b0"]
        # read on demand: a continuous concatenation would be evaluated at every change of any bit
        text = f"localparam int NONSCAN = {len(entries)};\nlocalparam int NONSCAN_SIZE = {size};\n"
        text += f"function automatic logic [{size - 1}:0] nonscan_q();\n"
        text += f"  logic [{size - 1}:0] value;\n"
        text += "".join(f"  value[{k}] = {ref};\n" for k, ref in enumerate(refs))
        text += "  return value;\nendfunction\n"
        text += f"localparam string NONSCAN_NAME [{size}] = '{{" + ", ".join(
            sv_string(p) for p, _ in entries or [("none", "X")]) + "};\n"
        value = "".join("1" if v == "1" else "0" for _, v in reversed(entries)) or "0"
        care = "".join("0" if v == "X" else "1" for _, v in reversed(entries)) or "0"
        text += f"localparam bit [{size - 1}:0] NONSCAN_VALUE = {size}'b{value};\n"
        text += f"localparam bit [{size - 1}:0] NONSCAN_CHECKED = {size}'b{care};\n"
        (self.work / "stil_nonscan.svh").write_text(text)
        return len(entries), checked

    # every chain flip-flop's QN and the injected faults' forces
    def write_flops(self, chains, faults=(), transition=False):
        # the load is forced, and every flip-flop read, on the net of its QN
        paths = [cell["path"] for chain in chains["chains"] for cell in chain["cells"]]
        refs = [self.net_reference(p, "QN") for p in paths]
        count = len(paths)
        lines = [f"localparam int FLOPS = {count};",
                 f"function automatic logic [{count - 1}:0] flop_qn();", f"  logic [{count - 1}:0] value;"]
        lines.extend(f"  value[{count - 1 - k}] = {r};" for k, r in enumerate(refs))
        lines.append("  return value;")
        lines.append("endfunction")
        (self.work / "stil_flops.svh").write_text("\n".join(lines) + "\n")

        # A net that a force statement names runs slower all through the run, so the forces
        # stand in a file of their own, which only the injection includes. Each QN net is forced
        # once, to the load while its bit of held is set and to the cell's own state otherwise;
        # forcing and releasing forty thousand nets at every capture fills the simulator's memory.
        clocks = [self.reference(p, "CLK") for p in paths]
        states = [self.state_reference(p) for p in paths]
        lines = [f"bit [{count - 1}:0] forced_qn;", f"bit [{count - 1}:0] held;", "task automatic force_flops();"]
        lines.extend(f"  force {r} = held[{count - 1 - k}] ? forced_qn[{count - 1 - k}] : {q};"
                     for k, (r, q) in enumerate(zip(refs, states)))
        lines.append("endtask")
        lines.append(f"function automatic logic [{count - 1}:0] flop_clock();")
        lines.append(f"  logic [{count - 1}:0] value;")
        lines.extend(f"  value[{count - 1 - k}] = {r};" for k, r in enumerate(clocks))
        lines.append("  return value;")
        lines.append("endfunction")
        lines.append(f"localparam int FAULTS = {len(faults)};")
        if transition:
            lines.append("bit fault_launched;")
        lines.append("task automatic fault_on(int k);")
        lines.append("  case (k)")
        for k, fault in enumerate(faults):
            net, value = self.fault_reference(fault), fault["value"]
            if transition:
                # held AND live for a slow-to-rise and held OR live for a slow-to-fall come down to holding
                # the pin at its old value where that value is the fault's, and leaving it alone otherwise
                lines.append(f"    {k}: begin fault_launched = {net} === 1'b{value}; "
                             f"if (fault_launched) force {net} = 1'b{value}; end")
            else:
                lines.append(f"    {k}: force {net} = 1'b{value};")
        lines.append("    default: ;")
        lines.append("  endcase")
        lines.append("endtask")
        lines.append("task automatic fault_off(int k);")
        lines.append("  case (k)")
        # a fault on a flip-flop's QN gives its net back to the load's force, not to the cell
        loaded = {r: f"held[{count - 1 - k}] ? forced_qn[{count - 1 - k}] : {q}"
                  for k, (r, q) in enumerate(zip(refs, states))}
        for k, fault in enumerate(faults):
            net = self.fault_reference(fault)
            lines.append(f"    {k}: force {net} = {loaded[net]};" if net in loaded else f"    {k}: release {net};")
        lines.append("    default: ;")
        lines.append("  endcase")
        lines.append("endtask")
        kinds = {"0": "slow to rise", "1": "slow to fall"} if transition else {"0": "stuck at 0", "1": "stuck at 1"}
        names = [sv_string(f"{f['id']} {f['path']}/{f['pin']} {kinds[f['value']]}") for f in faults] or ['"none"']
        lines.append(f"localparam string FAULT_NAME [{max(len(faults), 1)}] = '{{{', '.join(names)}}};")
        (self.work / "stil_force.svh").write_text("\n".join(lines) + "\n")
        return paths

    # a copy of the netlists with one cell pin tied, or made slow to leave its old value
    def plant(self, spec, slow=False):
        match = PLANT.match(spec)
        if not match:
            raise PatsimError(f"plant {spec} is not INSTANCE/PIN=VALUE")
        path, pin, value = match.groups()
        self.reference(path, pin)
        instance, parts = self.instance(path)
        _, outputs = self.pins(instance.cell)
        if slow and pin in outputs:
            raise PatsimError(f"a slow pin is planted on a cell input, and {pin} of {path} is an output")
        texts = {n: self.design.texts[n] for n in self.netlists}
        owner = self.design.modules[self.level] if len(parts) == 1 else \
            self.design.modules[self.instance(parts[0])[0].cell]
        source = owner.path
        text = texts[source]
        statement = text[instance.start:instance.end]
        tied = tie_pin(statement, pin, None, "stil_slow_pin") if slow else tie_pin(statement, pin, value)
        if slow:
            # The pin follows its net 5 ns late in the direction that the fault slows and at once in the
            # other. That misses either clock's capture edge and still settles inside a shift period.
            gate = "&" if value == "0" else "|"
            declarations = "\n  wire stil_slow_live, stil_slow_late, stil_slow_pin;"
            assigns = (f"  assign stil_slow_live = {pin_connection(statement, pin)};\n"
                       "  assign #5 stil_slow_late = stil_slow_live;\n"
                       f"  assign stil_slow_pin = stil_slow_live {gate} stil_slow_late;\n")
        if len(parts) == 1:
            texts[source] = text[:instance.start] + tied + text[instance.end:]
            if slow:
                found = re.search(rf"^module {re.escape(owner.name)}\b.*?^endmodule\b", texts[source], re.M | re.S)
                if not found:
                    raise PatsimError(f"module {owner.name} not found in {source}")
                body = extend_module(found.group(0), declarations, assigns)
                texts[source] = texts[source][:found.start()] + body + texts[source][found.end():]
        else:
            # only this copy of the hierarchical block gets the fault
            if len(parts) != 2:
                raise PatsimError(f"{path} lies more than one level down")
            block = owner.name
            found = re.search(rf"^module {re.escape(block)}\b.*?^endmodule\b", text, re.M | re.S)
            if not found or not found.start() <= instance.start < found.end():
                raise PatsimError(f"module {block} not found around {path}")
            copy = text[found.start():instance.start] + tied + text[instance.end:found.end()]
            copy = re.sub(rf"^module {re.escape(block)}\b", f"module {block}_planted", copy, count=1)
            if slow:
                copy = extend_module(copy, declarations, assigns)
            texts[source] = text + "\n" + copy + "\n"
            top = self.design.modules[self.level]
            parent, _ = self.instance(parts[0])
            top_text = texts[top.path]
            head = top_text[parent.start:parent.end]
            renamed = re.sub(rf"^{re.escape(block)}\b", f"{block}_planted", head, count=1)
            if renamed == head:
                raise PatsimError(f"instance {parts[0]} does not start with its cell name")
            texts[top.path] = top_text[:parent.start] + renamed + top_text[parent.end:]
        planted = []
        for number, name in enumerate(self.netlists):
            copy = self.work / f"planted_{number}_{Path(name).name}"
            copy.write_text(texts[name])
            planted.append(str(copy))
        self.netlists = planted

    def simulate(self, stil_file, seed, flops=False, force=False, plusargs=(), log_name="sim.log", transition=False):
        """Runs the bench; returns the output lines, or None if the run itself failed."""
        need(stil_file)
        cell_file = self.work / "cells.v"
        sim_cells.write_wrappers(self.cells, self.netlists, cell_file)
        files = [str(p) for p in sim_cells.kit_files(self.args.flow_home)]
        files += [str(cell_file)] + self.netlists + [str(BENCH / "stil_tb.sv")]
        defines = (["STIL_TILE"] if self.level == "tile" else []) + (["STIL_FLOPS"] if flops or force else [])
        defines += ["STIL_FORCE"] if force else []
        defines += ["STIL_TRANSITION"] if transition else []
        file_list = self.work / "files.f"
        file_list.write_text(f"+incdir+{self.work}\n" + "".join(f"+define+{d}\n" for d in defines)
                             + "".join(f"{f}\n" for f in files))
        command = shlex.split(self.args.sim) + ["-f", str(file_list), "--top", TOP, "--seed", str(seed),
                                                f"+stil={stil_file}"] + list(plusargs)
        if getattr(self.args, "at_speed", None):
            command.append(f"+pair_ps={stil.pulse_period(self.args.at_speed)}")
        log = self.work / log_name
        start = time.time()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=self.args.timeout)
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
        print(f"NOTE simulation of {Path(stil_file).name} took {seconds:.0f} s, log in {log}", flush=True)
        lines = output.splitlines()
        ended = any(END_LINE.match(line) for line in lines)
        if code is None:
            self.verdicts.record(False, f"simulation timed out after {self.args.timeout} s")
            return None
        if code != 0:
            self.verdicts.record(False, f"simulator exited with {code}")
            return None
        if not ended:
            self.verdicts.record(False, "the bench did not reach its end")
            return None
        return lines

    def verdict_lines(self, lines, log_name="sim.log"):
        """PASS, FAIL and NOTE lines of the bench into the verdicts; anything else fails."""
        ended = 0
        for line in lines:
            match = BENCH_LINE.match(line)
            if match and match.group(1) == "NOTE":
                print(line, flush=True)
            elif match:
                self.verdicts.record(match.group(1) == "PASS", match.group(2))
            elif END_LINE.match(line):
                ended += 1
            elif line.strip():
                self.verdicts.record(False, f"unparsed line in {self.work / log_name}: {line.strip()[:200]}")
        if ended != 1:
            self.verdicts.record(False, f"{ended} END lines in {self.work / log_name}")


def connection_span(statement, pin):
    """Start and end of the text inside a pin's parentheses."""
    match = re.search(rf"\.\s*{re.escape(pin)}\s*\(", statement)
    if not match:
        raise PatsimError(f"pin {pin} is not connected in: {statement[:80]}")
    position = match.end()
    depth = 1
    while depth:
        if position >= len(statement):
            raise PatsimError(f"connection of {pin} not closed in: {statement[:80]}")
        char = statement[position]
        if char == "\\":
            while position < len(statement) and not statement[position].isspace():
                position += 1
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        position += 1
    return match.end(), position - 1


def pin_connection(statement, pin):
    start, end = connection_span(statement, pin)
    text = statement[start:end].strip()
    if not text:
        raise PatsimError(f"pin {pin} is left open in: {statement[:80]}")
    # an escaped name keeps the space that ends it
    return statement[start:end] if text.startswith("\\") else text


def extend_module(body, declarations, assigns):
    """A module's text with wires declared after its header and assigns ahead of endmodule."""
    header = body.index(";") + 1
    body = body[:header] + declarations + body[header:]
    end = body.rindex("endmodule")
    return body[:end] + assigns + body[end:]


def tie_pin(statement, pin, value, wire=None):
    """An instance statement with one pin's connection replaced by a constant or a wire."""
    start, end = connection_span(statement, pin)
    return statement[:start] + (wire or f"1'b{value}") + statement[end:]


def locate(chains, path):
    for chain in chains["chains"]:
        for index, cell in enumerate(chain["cells"]):
            if cell["path"] == path:
                return chain["index"], index
    raise PatsimError(f"{path} is on no chain")


def read_record(path, count):
    """load and capture lines of a recorded run: kind -> index -> bits."""
    need(path)
    result = {"load": {}, "capture": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in result or not fields[1].isdigit() or len(fields[2]) != count:
            raise PatsimError(f"{path}:{number}: record line not understood")
        result[fields[0]][int(fields[1])] = fields[2].upper()
    return result


# ------------------------------------------------------------------ modes
def run_stil(args, verdicts):
    bench = Bench(args, verdicts)
    count, checked = bench.write_nonscan(args.nonscan)
    print(f"NOTE {count} non-scan flip-flops of {args.level} listed, {checked} checked after setup", flush=True)
    lines = bench.simulate(args.stil, args.seed)
    if lines is not None:
        bench.verdict_lines(lines)


def run_plant(args, verdicts):
    bench = Bench(args, verdicts)
    chains = load_chains(args.chains)
    if (args.expect_flop is None) != (args.expect_pattern is None):
        raise PatsimError("--expect-pattern and --expect-flop go together")
    bench.write_nonscan(args.nonscan)
    bench.plant(args.plant, args.transition)
    if args.expect_flop:
        chain, bit = locate(chains, args.expect_flop)
        label = f"pattern {args.expect_pattern}" if args.expect_pattern.isdigit() else args.expect_pattern
        print(f"NOTE {args.plant} planted; the first mismatch must be {label} chain {chain} bit {bit} "
              f"({args.expect_flop})", flush=True)
    else:
        print(f"NOTE {args.plant} planted; the run must fail", flush=True)
    lines = bench.simulate(args.stil, args.seed)
    if lines is None:
        return
    unparsed = [line for line in lines if line.strip() and not BENCH_LINE.match(line) and not END_LINE.match(line)]
    failures = [line[5:] for line in lines if line.startswith("FAIL ")]
    for line in unparsed:
        verdicts.record(False, f"unparsed line in {bench.work / 'sim.log'}: {line.strip()[:200]}")
    if not failures:
        verdicts.record(False, f"the planted {args.plant} passed every strobe")
        return
    if not args.expect_flop:
        verdicts.record(True, f"planted {args.plant}: {len(failures)} FAIL lines, first {failures[0][:160]}")
        return
    first = MISMATCH.match(failures[0])
    found = (first.group(1), int(first.group(2)), int(first.group(3))) if first else None
    verdicts.record(found == (label, chain, bit),
                    f"planted {args.plant}: first mismatch {failures[0][:160]}, expected at {label} chain {chain} "
                    f"bit {bit}; {len(failures)} FAIL lines")


def random_patterns(model, count, seed, path):
    generator = random.Random(seed)
    lines = [f"# random bits over the scan inputs, seed {seed}",
             f"patterns {model.name} {count} {len(model.inputs)}"]
    for index in range(count):
        lines.append(f"p {index} " + "".join(generator.choice("01") for _ in model.inputs))
    Path(path).write_text("\n".join(lines) + "\n")


def run_smoke(args, verdicts):
    """Random patterns, the bench's own responses from two seeds, then the STIL with them."""
    bench = Bench(args, verdicts)
    chains = load_chains(args.chains)
    model = stil.Model(args.model)
    bench.write_nonscan(args.nonscan)
    order = bench.write_flops(chains)
    work = bench.work
    patterns_file = work / "smoke.patterns"
    random_patterns(model, args.count, args.seed, patterns_file)
    rows = stil.read_bits(patterns_file, "patterns", model, len(model.inputs), "01")
    bare = work / "smoke_bare.stil"
    bare.write_text(stil.write_patterns(chains, model, rows, None, False, f"{model.name}_smoke"))

    records = []
    for seed in (args.seed, args.seed + 1):
        log = f"record_{seed}.log"
        record = work / f"record_{seed}.txt"
        lines = bench.simulate(bare, seed, flops=True, plusargs=[f"+record={record}"], log_name=log)
        if lines is None:
            return
        bench.verdict_lines(lines, log)
        records.append(read_record(record, len(order)))

    # each load leaves exactly the pattern's QN values
    position = {path: k for k, path in enumerate(order)}
    for index, bits in enumerate(rows):
        loaded = records[0]["load"].get(index)
        if loaded is None:
            verdicts.record(False, f"no record of load {index}")
            continue
        wrong = [name for name, bit in zip(model.inputs, bits) if loaded[position[name]] != bit]
        verdicts.record(not wrong, f"load {index}: {len(model.inputs) - len(wrong)} of {len(model.inputs)} "
                        f"flip-flops hold the pattern's QN" + (f", first wrong {wrong[0]}" if wrong else ""))

    # the responses: the first seed's capture, X where the second seed's differs
    responses = []
    unknown = 0
    for index in range(len(rows)):
        first = records[0]["capture"].get(index)
        second = records[1]["capture"].get(index)
        if first is None or second is None:
            verdicts.record(False, f"no record of capture {index}")
            return
        row = []
        for name in model.outputs:
            a, b = first[position[name]], second[position[name]]
            row.append(a if a == b and a in "01" else "X")
        unknown += row.count("X")
        responses.append("".join(row))
    responses_file = work / "smoke.responses"
    responses_file.write_text(f"# the bench's own responses, seeds {args.seed} and {args.seed + 1}\n"
                              f"responses {model.name} {len(rows)} {len(model.outputs)}\n"
                              + "".join(f"r {i} {r}\n" for i, r in enumerate(responses)))
    print(f"NOTE responses of {len(rows)} patterns over {len(model.outputs)} flip-flops, {unknown} unknown "
          f"(they differ between the two seeds)", flush=True)
    full = work / "smoke.stil"
    full.write_text(stil.write_patterns(chains, model, rows, responses, False, f"{model.name}_smoke"))
    # the first seed again, so that the functional inputs repeat vector for vector
    lines = bench.simulate(full, args.seed)
    if lines is not None:
        bench.verdict_lines(lines)


def read_faults(path, clock):
    """Faults of one pattern set from a list of 'ID INSTANCE PIN VALUE SET PATTERN FLOP' lines."""
    need(path)
    faults = []
    others = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 7 or not fields[0].isdigit() or fields[3] not in ("0", "1") or not fields[5].isdigit():
            raise PatsimError(f"{path}:{number}: expected 'ID INSTANCE PIN VALUE SET PATTERN FLOP'")
        if fields[4] != clock:
            others += 1
            continue
        faults.append({"id": fields[0], "path": fields[1], "pin": fields[2], "value": fields[3],
                       "pattern": int(fields[5]), "flop": fields[6]})
    return faults, others


def run_inject(args, verdicts):
    bench = Bench(args, verdicts)
    chains = load_chains(args.chains)
    model = stil.Model(args.model)
    rows = stil.read_bits(args.patterns, "patterns", model, len(model.inputs), "01")
    responses = stil.read_bits(args.responses, "responses", model, len(model.outputs), "01X")
    if len(responses) != len(rows):
        raise PatsimError(f"{args.responses} has {len(responses)} responses for {len(rows)} patterns")
    clocks = {cell["path"]: chain["clock"] for chain in chains["chains"] for cell in chain["cells"]}
    observed = {clocks.get(name) for name in model.outputs}
    if len(observed) != 1 or None in observed:
        raise PatsimError(f"{args.model} does not observe the flip-flops of one clock")
    clock = observed.pop()
    if args.transition and not args.at_speed:
        raise PatsimError("transition faults need --at-speed")
    faults, others = [], 0
    for path in args.faults:
        listed, skipped = read_faults(path, clock)
        faults += listed
        others += skipped
    if not faults:
        raise PatsimError(f"no fault of the {clock} set is listed")
    print(f"NOTE {len(faults)} faults of the {clock} set in {', '.join(args.faults)}, {others} of other sets left out",
          flush=True)
    for fault in faults:
        if fault["pattern"] >= len(rows):
            raise PatsimError(f"pattern {fault['pattern']} is not in {args.patterns}")

    # The simulator slows down with every capture by force, so the faults run in batches, each
    # a simulation of its own with the good machine of its patterns.
    faults.sort(key=lambda f: f["pattern"])
    netlists = bench.netlists
    top = bench.work
    for first in range(0, len(faults), args.batch):
        batch = faults[first:first + args.batch]
        bench.work = top / f"batch{first // args.batch}"
        bench.work.mkdir(parents=True, exist_ok=True)
        bench.netlists = netlists
        bench.write_nonscan(args.nonscan)
        bench.split(batch)
        order = bench.write_flops(chains, batch, args.transition)
        position = {path: k for k, path in enumerate(order)}
        lines = [f"clock {clock}"]
        for pattern in sorted({f["pattern"] for f in batch}):
            load = ["0"] * len(order)
            for name, bit in zip(model.inputs, rows[pattern]):
                load[position[name]] = bit
            expected = ["x"] * len(order)
            for name, value in zip(model.outputs, responses[pattern]):
                expected[position[name]] = value.lower()
            lines.append(f"pattern {pattern} {''.join(load)} {''.join(expected)}")
            for k, fault in enumerate(batch):
                if fault["pattern"] == pattern:
                    flop = -1 if fault["flop"] == "-" else position.get(fault["flop"])
                    if flop is None:
                        raise PatsimError(f"expected flip-flop {fault['flop']} is on no chain")
                    lines.append(f"fault {k} {pattern} {flop}")
        (bench.work / "inject.txt").write_text("\n".join(lines) + "\n")
        print(f"NOTE batch {first // args.batch}: {len(batch)} faults over {len(lines) - 1 - len(batch)} patterns, "
              f"{clock} pulsed", flush=True)
        result = bench.simulate(args.stil, args.seed, force=True, plusargs=[f"+inject={bench.work / 'inject.txt'}"],
                                transition=args.transition)
        if result is not None:
            bench.verdict_lines(result)


def frames(args):
    return ["--frames", str(args.frames)] if args.frames else []


def select(args):
    """Faults that the engine's fault simulation credits to the given patterns, at random."""
    model = stil.Model(args.model)
    need(args.fault_table, args.model_faults, args.patterns)
    clock = args.set
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    status = work / "select.status"
    command = shlex.split(args.engine) + ["fsim", "--model", args.model, "--faults", args.model_faults,
                                          "--patterns", args.patterns, "--status-out", str(status),
                                          "--threads", "4"] + frames(args)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise PatsimError(f"fault simulation failed: {result.stdout.strip()[-300:]}")
    observed = []
    for line in Path(args.model).read_text().splitlines():
        if line.startswith("o "):
            observed.append(line.split()[3])
    detected = {}
    for number, line in enumerate(status.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "status":
            continue
        if len(fields) != 4:
            raise PatsimError(f"{status}:{number}: status line not understood")
        if fields[1] == "D":
            detected[fields[0]] = (int(fields[2]), observed[int(fields[3])])
    rows = []
    for line in Path(args.fault_table).read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 8:
            raise PatsimError(f"{args.fault_table}: line not understood: {line[:80]}")
        if args.fault_class and fields[6] not in args.fault_class:
            continue
        if fields[0] == fields[7] and fields[0] in detected:
            rows.append((fields[0], fields[1], fields[3], fields[4]) + detected[fields[0]])
    if not rows:
        raise PatsimError("the fault simulation credits no fault to the patterns")
    chosen = random.Random(args.seed).sample(rows, min(args.count, len(rows)))
    lines = [f"# {len(chosen)} of {len(rows)} faults that the fault simulation of {args.patterns} detects, "
             f"seed {args.seed}", "# id instance pin value set pattern observing_flop"]
    lines += [f"{ident} {path} {pin} {value} {clock} {pattern} {flop}"
              for ident, path, pin, value, pattern, flop in sorted(chosen, key=lambda r: (r[4], int(r[0])))]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{len(chosen)} of {len(rows)} detected faults written to {args.out}")


def predict(args):
    """Pattern and flip-flop at which the engine's fault simulation first detects a planted fault."""
    match = PLANT.match(args.plant)
    if not match:
        raise PatsimError(f"plant {args.plant} is not INSTANCE/PIN=VALUE")
    path, pin, value = match.groups()
    need(args.fault_table, args.model_faults)
    representative = None
    for line in Path(args.fault_table).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 8 and fields[1] == path and fields[3] == pin and fields[4] == value:
            representative = fields[7]
    if representative is None:
        raise PatsimError(f"{args.plant} is not in {args.fault_table}")
    records = [line for line in Path(args.model_faults).read_text().splitlines()
               if line.split()[:2] == ["f", representative]]
    if len(records) != 1:
        raise PatsimError(f"fault {representative} is not in {args.model_faults} once")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "plant.faults").write_text(records[0] + "\n")
    status = work / "plant.status"
    command = shlex.split(args.engine) + ["fsim", "--model", args.model, "--faults", str(work / "plant.faults"),
                                          "--patterns", args.patterns, "--status-out", str(status)] + frames(args)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise PatsimError(f"fault simulation failed: {result.stdout.strip()[-300:]}")
    observed = [line.split()[3] for line in Path(args.model).read_text().splitlines() if line.startswith("o ")]
    for line in status.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == representative:
            if fields[1] != "D":
                raise PatsimError(f"the patterns do not detect {args.plant} (state {fields[1]})")
            print(f"{fields[2]} {observed[int(fields[3])]}")
            return
    raise PatsimError(f"{status} has no line for fault {representative}")


def flip(args):
    """A copy of a responses file with the first known bit of one pattern inverted; prints its flip-flop."""
    model = stil.Model(args.model)
    rows = stil.read_bits(args.responses, "responses", model, len(model.outputs), "01X")
    if not 0 <= args.pattern < len(rows):
        raise PatsimError(f"pattern {args.pattern} is not in {args.responses}")
    row = rows[args.pattern]
    known = [k for k, bit in enumerate(row) if bit != "X"]
    if not known:
        raise PatsimError(f"pattern {args.pattern} of {args.responses} has no known bit")
    bit = known[0]
    rows[args.pattern] = row[:bit] + "10"[int(row[bit])] + row[bit + 1:]
    Path(args.out).write_text(f"# {args.responses} with {model.outputs[bit]} inverted in pattern {args.pattern}\n"
                              f"responses {model.name} {len(rows)} {len(model.outputs)}\n"
                              + "".join(f"r {k} {r}\n" for k, r in enumerate(rows)))
    print(model.outputs[bit])


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="mode", required=True)
    modes = {
        "run": commands.add_parser("run", help="a whole STIL file at zero delay"),
        "plant": commands.add_parser("plant", help="a STIL file on a copy with one cell pin tied"),
        "smoke": commands.add_parser("smoke", help="random patterns with the bench's own responses"),
        "inject": commands.add_parser("inject", help="faults forced one at a time on patterns loaded by force"),
    }
    for mode in modes.values():
        mode.add_argument("--level", choices=["tile", "cluster"], required=True)
        mode.add_argument("--tile", required=True)
        mode.add_argument("--cluster")
        mode.add_argument("--nonscan", help="non-scan flip-flops of the top with their values after setup")
        mode.add_argument("--work", required=True)
        mode.add_argument("--sim", required=True, help="simulator command and its options")
        mode.add_argument("--seed", type=int, default=1)
        mode.add_argument("--timeout", type=int, default=3600)
        mode.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    for name in ("run", "plant", "inject"):
        modes[name].add_argument("--stil", required=True)
        modes[name].add_argument("--at-speed", type=float, metavar="PERIOD_NS",
                                 help="every capture is a pair of pulses this far apart")
    for name in ("plant", "inject"):
        modes[name].add_argument("--transition", action="store_true",
                                 help="VALUE is the pin's value before the launch: 0 slow to rise, 1 slow to fall")
    modes["plant"].add_argument("--chains", required=True)
    modes["plant"].add_argument("--plant", required=True, help="INSTANCE/PIN=VALUE")
    modes["plant"].add_argument("--expect-pattern",
                                help="label of the load whose unload fails first, or a pattern index")
    modes["plant"].add_argument("--expect-flop", help="flip-flop whose bit fails first; without it any failure")
    for name in ("smoke", "inject"):
        modes[name].add_argument("--chains", required=True)
        modes[name].add_argument("--model", required=True)
    modes["smoke"].add_argument("--count", type=int, default=4)
    modes["inject"].add_argument("--patterns", required=True)
    modes["inject"].add_argument("--responses", required=True)
    modes["inject"].add_argument("--batch", type=int, default=40, help="faults a simulation")
    modes["inject"].add_argument("--faults", required=True, action="append",
                                 help="ID INSTANCE PIN VALUE SET PATTERN FLOP a line; may be given more than once")
    guess = commands.add_parser("predict", help="pattern and flip-flop at which a planted fault shows first")
    guess.add_argument("--plant", required=True, help="INSTANCE/PIN=VALUE")
    draw = commands.add_parser("random", help="a patterns file of random bits over a model's scan inputs")
    draw.add_argument("--model", required=True)
    draw.add_argument("--count", type=int, required=True)
    draw.add_argument("--seed", type=int, default=1)
    draw.add_argument("--out", required=True)
    pick = commands.add_parser("select", help="faults for the injection from the engine's fault simulation")
    pick.add_argument("--set", required=True, help="the capture clock of the patterns")
    for command in (guess, pick):
        command.add_argument("--engine", required=True)
        command.add_argument("--model", required=True)
        command.add_argument("--model-faults", required=True, help="the model's fault file")
        command.add_argument("--fault-table", required=True, help="faults.tsv: id, instance, cell, pin, value, ...")
        command.add_argument("--patterns", required=True)
        command.add_argument("--work", required=True)
    for command in (guess, pick):
        command.add_argument("--frames", type=int, choices=[1, 2], help="frames of the fault simulation")
    pick.add_argument("--class", dest="fault_class", action="append",
                      help="draw only from this class of the fault table; may be given more than once")
    pick.add_argument("--count", type=int, default=300)
    pick.add_argument("--seed", type=int, default=1)
    pick.add_argument("--out", required=True)
    invert = commands.add_parser("flip", help="a responses file with one known bit inverted")
    invert.add_argument("--model", required=True)
    invert.add_argument("--responses", required=True)
    invert.add_argument("--pattern", type=int, default=0)
    invert.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.mode in ("predict", "select", "random", "flip"):
        try:
            if args.mode == "random":
                random_patterns(stil.Model(args.model), args.count, args.seed, args.out)
            elif args.mode == "flip":
                flip(args)
            else:
                (predict if args.mode == "predict" else select)(args)
        except (PatsimError, ChainError, stil.StilError, OSError) as error:
            sys.exit(f"{args.mode}: {error}")
        return 0

    verdicts = Verdicts()
    if args.level == "cluster" and not args.cluster:
        verdicts.record(False, "no --cluster netlist")
        return verdicts.finish()
    print(f"NOTE {args.mode} on {args.level}: {args.cluster + ' and ' if args.level == 'cluster' else ''}{args.tile}",
          flush=True)
    try:
        {"run": run_stil, "plant": run_plant, "smoke": run_smoke, "inject": run_inject}[args.mode](args, verdicts)
    except (PatsimError, ChainError, stil.StilError, NetlistError, sim_cells.ModelError, OSError) as error:
        verdicts.record(False, str(error))
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(main())
