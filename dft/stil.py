#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from chains import ChainError, load as load_chains  # noqa: E402

# the fixed protocol of each level: clocks, pins held through shift and capture, and the setup
PROTOCOL = {
    "cluster": {
        "clocks": ["fab_clk", "apb_clk"],
        "scan_enable": "scan_en",
        "held": {"test_mode": 1, "fab_rst_n": 1, "apb_rst_n": 1},
        "setup": [({"test_mode": 1, "scan_en": 0, "fab_rst_n": 0, "apb_rst_n": 0}, 91),
                  ({"fab_rst_n": 1, "apb_rst_n": 1}, 8)],
    },
    "tile": {
        "clocks": ["fab_clk"],
        "scan_enable": "scan_en",
        "held": {"rst_n": 1},
        "setup": [({"scan_en": 0, "rst_n": 1}, 8)],
    },
}
PERIOD_NS = 10
PULSE_TABLE = "at_speed"
STROBE_NS = 6
CLOCK_RISE_NS = 8
FLUSH = "0011"

LAYOUT_NOTE = """\
// Line layout: one statement a line, a Loop or Shift opens its own line and closes on a line of its
// own, and each chain's data of a Call stands on a line of its own. tests/dft/stil_tb.sv reads this
// file line by line and relies on that layout.
// Every data string of a load_unload has one character a shift of the longest chain, and the first
// character goes with the first shift. A shorter chain's load starts with filler, and after it the
// load's character k lands in the cell at distance k from the chain's scan_out end. An unload's
// character k is the value that this cell shows at scan_out before the shift pulse k, and X filler
// ends a shorter chain's unload.
// A scan cell's value is its QN pin. In ScanCells, a '!' before a cell marks an inversion from the
// element before it (scan_in or the previous cell), and a '!' line after the last cell one from that
// cell to scan_out."""


class StilError(Exception):
    pass


def quoted(name):
    return f'"{name}"'


def group(names):
    return "'" + " + ".join(quoted(n) for n in names) + "'"


# fanin counts of the node types: exact, or at least one
FANINS = {"I": 0, "C0": 0, "C1": 0, "B": 1, "N": 1, "M": 3, "A": None, "NA": None, "O": None, "NO": None,
          "X": None, "XN": None}


class Model:
    """The names of a model's inputs and outputs, with every node record checked."""

    def __init__(self, path):
        self.path = Path(path)
        self.name = None
        self.inputs = []        # kind-s inputs in record order
        self.outputs = []       # kind-s outputs in record order
        self.ports = set()
        nodes = 0
        declared = None
        try:
            handle = open(self.path)
        except OSError as error:
            raise StilError(f"{path}: {error}") from None
        with handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if fields and fields[0] == "n":
                    self.check_node(fields, nodes, f"{path}:{number}")
                    nodes += 1
                    continue
                if not fields or fields[0].startswith("#"):
                    continue
                where = f"{path}:{number}"
                if fields[0] == "model" and len(fields) == 3 and declared is None:
                    self.name = fields[1]
                    declared = self.number(fields[2], where)
                elif fields[0] == "i" and len(fields) == 5 and declared is not None:
                    self.node(fields[1], declared, where)
                    kind, value, name = fields[2:]
                    if kind == "s" and value == "-":
                        self.inputs.append(name)
                    elif kind in "ftn" and len(kind) == 1 and value in ("0", "1", "X"):
                        if kind in "ft":
                            self.ports.add(name)
                    else:
                        raise StilError(f"{where}: input record not understood: {line.strip()}")
                elif fields[0] == "o" and len(fields) == 4 and declared is not None:
                    self.node(fields[1], declared, where)
                    kind, name = fields[2:]
                    if kind == "s":
                        self.outputs.append(name)
                    elif kind == "f":
                        self.ports.add(name)
                    elif kind != "n":
                        raise StilError(f"{where}: output kind {kind} not understood")
                else:
                    raise StilError(f"{where}: line not understood: {line.strip()[:80]}")
        if declared is None:
            raise StilError(f"{path}: no model record")
        if nodes != declared:
            raise StilError(f"{path}: {nodes} node records, the model record says {declared}")
        for names, what in ((self.inputs, "input"), (self.outputs, "output")):
            if len(set(names)) != len(names):
                raise StilError(f"{path}: a scan {what} is named twice")

    @staticmethod
    def check_node(fields, index, where):
        if len(fields) < 2 or fields[1] not in FANINS:
            raise StilError(f"{where}: node record not understood")
        fanins = fields[2:]
        wanted = FANINS[fields[1]]
        if (wanted is None and not fanins) or (wanted is not None and len(fanins) != wanted):
            raise StilError(f"{where}: {fields[1]} node with {len(fanins)} fanins")
        for fanin in fanins:
            if not fanin.isdigit() or int(fanin) >= index:
                raise StilError(f"{where}: fanin {fanin} of node {index} is not an earlier node")

    @staticmethod
    def number(text, where):
        if not text.isdigit():
            raise StilError(f"{where}: {text} is not a count")
        return int(text)

    def node(self, text, nodes, where):
        if not text.isdigit() or int(text) >= nodes:
            raise StilError(f"{where}: node {text} out of range")


def read_bits(path, header, model, width, symbols):
    """Records of a patterns or responses file, checked against the model and each other."""
    rows = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise StilError(f"{path}: {error}") from None
    count = None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        where = f"{path}:{number}"
        if not fields or fields[0].startswith("#"):
            continue
        if count is None:
            if len(fields) != 4 or fields[0] != header or not fields[2].isdigit() or not fields[3].isdigit():
                raise StilError(f"{where}: expected '{header} MODEL COUNT WIDTH'")
            if fields[1] != model.name:
                raise StilError(f"{where}: written for model {fields[1]}, not {model.name}")
            if int(fields[3]) != width:
                raise StilError(f"{where}: width {fields[3]}, the model has {width}")
            count = int(fields[2])
            continue
        record = header[0]
        if len(fields) != 3 or fields[0] != record or not fields[1].isdigit():
            raise StilError(f"{where}: expected '{record} INDEX BITS'")
        if int(fields[1]) != len(rows):
            raise StilError(f"{where}: index {fields[1]}, expected {len(rows)}")
        if len(fields[2]) != width or set(fields[2]) - set(symbols):
            raise StilError(f"{where}: {len(fields[2])} bits or a character outside {symbols}")
        rows.append(fields[2])
    if count is None:
        raise StilError(f"{path}: empty")
    if count != len(rows):
        raise StilError(f"{path}: {len(rows)} records, the header says {count}")
    return rows


class Writer:
    def __init__(self, chains, at_speed=None):
        self.chains = chains
        self.at_speed = at_speed
        self.level = chains["design"]
        if self.level not in PROTOCOL:
            raise StilError(f"no protocol for {self.level}")
        self.protocol = PROTOCOL[self.level]
        self.longest = max(c["length"] for c in chains["chains"])
        self.position = {}
        for chain in chains["chains"]:
            for index, cell in enumerate(chain["cells"]):
                self.position[cell["path"]] = (chain["index"], index)

        inputs = chains["ports"]["inputs"]
        outputs = chains["ports"]["outputs"]
        protocol = self.protocol
        self.clocks = protocol["clocks"]
        self.test = [protocol["scan_enable"]] + list(protocol["held"])
        self.scan_in = [c["scan_in"] for c in chains["chains"]]
        self.scan_out = [c["scan_out"] for c in chains["chains"]]
        for name in self.clocks + self.test + self.scan_in:
            if name not in inputs:
                raise StilError(f"{self.level} has no input {name}")
        for name in self.scan_out:
            if name not in outputs:
                raise StilError(f"{self.level} has no output {name}")
        fixed = set(self.clocks + self.test + self.scan_in)
        self.functional_in = [n for n in inputs if n not in fixed]
        self.functional_out = [n for n in outputs if n not in self.scan_out]
        self.inputs = inputs
        self.outputs = outputs
        self.lines = []

    def emit(self, text=""):
        self.lines.append(text)

    # load and unload strings from QN values, cell order from the scan_in end
    def load_string(self, chain, values):
        bits = []
        for cell, value in zip(chain["cells"], values):
            bits.append(str(int(value) ^ chain["inversion"] ^ cell["parity"]))
        return "0" * (self.longest - chain["length"]) + "".join(reversed(bits))

    def unload_string(self, chain, values):
        chars = []
        for cell, value in zip(chain["cells"], values):
            chars.append("X" if value == "X" else "LH"[int(value) ^ cell["parity"]])
        return "".join(reversed(chars)) + "X" * (self.longest - chain["length"])

    def values(self, assigned, default):
        """Per chain, the values of its cells from a path -> value map."""
        return [[assigned.get(c["path"], default) for c in chain["cells"]] for chain in self.chains["chains"]]

    def head(self, title):
        self.emit("STIL 1.0;")
        self.emit()
        self.emit(LAYOUT_NOTE)
        self.emit()
        self.emit("Header {")
        self.emit(f'  Title "{title}";')
        self.emit("}")
        self.emit()

        self.emit("Signals {")
        for name in self.inputs:
            if name in self.scan_in:
                self.emit(f"  {quoted(name)} In {{ ScanIn; }}")
            else:
                self.emit(f"  {quoted(name)} In;")
        for name in self.outputs:
            if name in self.scan_out:
                self.emit(f"  {quoted(name)} Out {{ ScanOut; }}")
            else:
                self.emit(f"  {quoted(name)} Out;")
        self.emit("}")
        self.emit()

        self.emit("SignalGroups {")
        self.emit(f'  "_clocks" = {group(self.clocks)};')
        self.emit(f'  "_si" = {group(self.scan_in)};')
        self.emit(f'  "_so" = {group(self.scan_out)};')
        self.emit(f'  "_fi" = {group(self.functional_in)};')
        self.emit(f'  "_fo" = {group(self.functional_out)};')
        self.emit("}")
        self.emit()

        # inputs change at 0 ns, outputs are strobed at 6 ns, a pulsed clock rises at 8 ns and
        # falls with the next vector
        self.emit("Timing {")
        self.emit('  WaveformTable "shift" {')
        self.emit(f"    Period '{PERIOD_NS}ns';")
        self.emit("    Waveforms {")
        self.emit("      \"_clocks\" { 0 { '0ns' D; } }")
        self.emit(f"      \"_clocks\" {{ P {{ '0ns' D; '{CLOCK_RISE_NS}ns' U; }} }}")
        for name in self.test:
            self.emit(f"      {quoted(name)} {{ 01 {{ '0ns' D/U; }} }}")
        self.emit("      \"_si\" { 01 { '0ns' D/U; } }")
        self.emit("      \"_fi\" { N { '0ns' N; } }")
        self.emit(f"      \"_so\" {{ LHX {{ '0ns' X; '{STROBE_NS}ns' L/H/X; }} }}")
        self.emit("      \"_fo\" { X { '0ns' X; } }")
        self.emit("    }")
        self.emit("  }")
        if self.at_speed:
            self.pulse_table()
        self.emit("}")
        self.emit()

        self.emit("ScanStructures {")
        for chain in self.chains["chains"]:
            self.emit(f'  ScanChain "{chain["name"]}" {{')
            self.emit(f"    ScanLength {chain['length']};")
            self.emit(f"    ScanIn {quoted(chain['scan_in'])};")
            self.emit(f"    ScanOut {quoted(chain['scan_out'])};")
            self.emit(f"    ScanInversion {chain['inversion']};")
            self.emit(f"    ScanMasterClock {quoted(chain['clock'])};")
            self.emit("    ScanCells")
            before = 0
            for cell in chain["cells"]:
                parity = chain["inversion"] ^ cell["parity"]
                self.emit(f"      {'! ' if parity != before else ''}{quoted(cell['path'])}")
                before = parity
            if before != chain["inversion"]:
                self.emit("      !")
            self.emit("    ;")
            self.emit("  }")
        self.emit("}")
        self.emit()

    def pulse_table(self):
        period = self.at_speed
        rise = period - period // 2
        self.emit(f"  // A vector of this table lasts one functional period, and a pulsed clock rises {rise} ps into")
        self.emit("  // it and falls as the next vector starts, so that two pulsed vectors in a row put the launch")
        self.emit("  // and capture edges exactly one period apart. Nothing is strobed here.")
        self.emit(f'  WaveformTable "{PULSE_TABLE}" {{')
        self.emit(f"    Period '{period}ps';")
        self.emit("    Waveforms {")
        self.emit("      \"_clocks\" { 0 { '0ps' D; } }")
        self.emit(f"      \"_clocks\" {{ P {{ '0ps' D; '{rise}ps' U; }} }}")
        for name in self.test:
            self.emit(f"      {quoted(name)} {{ 01 {{ '0ps' D/U; }} }}")
        self.emit("      \"_si\" { 01 { '0ps' D/U; } }")
        self.emit("      \"_fi\" { N { '0ps' N; } }")
        self.emit("      \"_so\" { X { '0ps' X; } }")
        self.emit("      \"_fo\" { X { '0ps' X; } }")
        self.emit("    }")
        self.emit("  }")

    def burst(self, name):
        self.emit(f'PatternBurst "{name}_burst" {{')
        self.emit("  PatList {")
        self.emit(f"    {quoted(name)};")
        self.emit("  }")
        self.emit("}")
        self.emit()
        self.emit("PatternExec {")
        self.emit('  Timing "";')
        self.emit(f'  PatternBurst "{name}_burst";')
        self.emit("}")
        self.emit()

    def assignments(self, values):
        return " ".join(f"{quoted(name)} = {value};" for name, value in values)

    def procedures(self, capture=None):
        held = self.protocol["held"]
        scan_enable = self.protocol["scan_enable"]
        quiet = "0" * len(self.clocks)
        self.emit("Procedures {")
        self.emit('  "load_unload" {')
        self.emit('    W "shift";')
        condition = [(scan_enable, 1)] + list(held.items())
        condition += [("_clocks", quiet), ("_so", "X" * len(self.scan_out)), ("_fi", "N" * len(self.functional_in)),
                      ("_fo", "X" * len(self.functional_out))]
        self.emit(f"    C {{ {self.assignments(condition)} }}")
        self.emit("    Shift {")
        pulse = "P" * len(self.clocks)
        shift = [("_clocks", pulse), ("_si", "#" * len(self.scan_in)), ("_so", "#" * len(self.scan_out))]
        self.emit(f"      V {{ {self.assignments(shift)} }}")
        self.emit("    }")
        self.emit("  }")
        for clock in self.clocks:
            if self.at_speed and clock != capture:
                continue
            pulse = "".join("P" if c == clock else "0" for c in self.clocks)
            self.emit(f'  "capture_{clock}" {{')
            self.emit('    W "shift";')
            self.emit(f"    C {{ {self.assignments([('_so', 'X' * len(self.scan_out))])} }}")
            if self.at_speed:
                self.emit(f"    V {{ {self.assignments([(scan_enable, 0), ('_clocks', quiet)])} }}")
                self.emit(f'    W "{PULSE_TABLE}";')
                self.emit(f"    V {{ {self.assignments([('_clocks', pulse)])} }}")
                self.emit(f"    V {{ {self.assignments([('_clocks', pulse)])} }}")
                self.emit('    W "shift";')
                self.emit(f"    V {{ {self.assignments([('_clocks', quiet)])} }}")
            else:
                self.emit(f"    V {{ {self.assignments([(scan_enable, 0), ('_clocks', pulse)])} }}")
            self.emit("  }")
        self.emit("}")
        self.emit()

    def macros(self):
        self.emit("MacroDefs {")
        self.emit('  "test_setup" {')
        self.emit('    W "shift";')
        condition = [("_si", "0" * len(self.scan_in)), ("_so", "X" * len(self.scan_out)),
                     ("_fi", "N" * len(self.functional_in)), ("_fo", "X" * len(self.functional_out))]
        self.emit(f"    C {{ {self.assignments(condition)} }}")
        pulse = "P" * len(self.clocks)
        for pins, cycles in self.protocol["setup"]:
            self.emit(f"    Loop {cycles} {{")
            self.emit(f"      V {{ {self.assignments(list(pins.items()) + [('_clocks', pulse)])} }}")
            self.emit("    }")
        self.emit("  }")
        self.emit("}")
        self.emit()

    def load_unload(self, label, loads, unloads):
        """loads and unloads: per chain, QN values from the scan_in end (unload may hold X)."""
        self.emit(f'  "{label}": Call "load_unload" {{')
        for chain, values in zip(self.chains["chains"], loads):
            self.emit(f"    {quoted(chain['scan_in'])} = {self.load_string(chain, values)};")
        for chain, values in zip(self.chains["chains"], unloads):
            self.emit(f"    {quoted(chain['scan_out'])} = {self.unload_string(chain, values)};")
        self.emit("  }")

    def unknown(self):
        return self.values({}, "X")

    def flush_values(self):
        """Cell values that make the stream at every scan_in read 0011 repeated."""
        result = []
        for chain in self.chains["chains"]:
            values = []
            for index, cell in enumerate(chain["cells"]):
                stream = FLUSH[(self.longest - 1 - index) % len(FLUSH)]
                values.append(str(int(stream) ^ chain["inversion"] ^ cell["parity"]))
            result.append(values)
        return result

    def text(self):
        return "\n".join(self.lines) + "\n"


def write_patterns(chains, model, patterns, responses, flush, title, at_speed=None, start=0):
    writer = Writer(chains, at_speed)
    level = writer.level
    if model.name is not None:
        unplaced = [name for name in model.inputs if name not in writer.position]
        if unplaced:
            raise StilError(f"{len(unplaced)} scan inputs of {model.path} are on no chain, first {unplaced[0]}")
        inputs = set(model.inputs)
        missing = [path for path in writer.position if path not in inputs]
        if missing:
            raise StilError(f"{len(missing)} flip-flops on the chains have no input in {model.path}, "
                            f"first {missing[0]}")
        foreign = [name for name in model.ports if name not in writer.inputs and name not in writer.outputs]
        if foreign:
            raise StilError(f"{model.path} names ports that {level} does not have, first {foreign[0]}")

    clock_of = {cell["path"]: chain["clock"] for chain in chains["chains"] for cell in chain["cells"]}
    observed = set()
    for name in model.outputs:
        if name not in writer.position:
            raise StilError(f"scan output {name} of {model.path} is not a flip-flop on a chain")
        observed.add(clock_of[name])
    if len(observed) > 1:
        raise StilError(f"{model.path} observes flip-flops of {', '.join(sorted(observed))} at once")
    if patterns and not observed:
        raise StilError(f"{model.path} observes no scan flip-flop, so its capture clock is not known")
    capture = observed.pop() if observed else None
    if at_speed and capture is None:
        raise StilError("an at-speed file needs patterns, which give its capture clock")
    if capture is not None:
        outputs = set(model.outputs)
        unobserved = [p for p, c in clock_of.items() if c == capture and p not in outputs]
        if unobserved:
            raise StilError(f"{len(unobserved)} flip-flops on {capture} chains are not observed in {model.path}, "
                            f"first {unobserved[0]}")

    writer.head(title)
    name = re.sub(r"\W", "_", title)
    writer.burst(name)
    writer.procedures(capture)
    writer.macros()
    writer.emit(f'Pattern "{name}" {{')
    writer.emit('  W "shift";')
    writer.emit('  "setup": Macro "test_setup";')
    previous = writer.unknown()
    if flush:
        loads = writer.flush_values()
        writer.load_unload("flush", loads, previous)
        previous = loads
    for offset, bits in enumerate(patterns):
        index = start + offset
        assigned = dict(zip(model.inputs, bits))
        loads = writer.values(assigned, None)
        writer.load_unload(f"pattern {index}", loads, previous)
        writer.emit(f'  "capture {index}": Call "capture_{capture}";')
        # flip-flops of the other clock hold their load through the capture
        expected = dict(assigned)
        for path, clock in clock_of.items():
            if clock == capture:
                expected[path] = "X"
        if responses is not None:
            expected.update(zip(model.outputs, responses[offset]))
        previous = writer.values(expected, "X")
    writer.load_unload("unload", writer.values({}, "0"), previous)
    writer.emit("}")
    return writer.text()


def write_clamp(chains, description, title):
    writer = Writer(chains)
    if writer.level != "cluster":
        raise StilError("the clamp pattern is written for the cluster")
    for key in ("load", "fill", "unload", "strobe_low", "regulator_wait", "settle", "capture_clock"):
        if key not in description:
            raise StilError(f"the clamp description has no {key}")
    clock = description["capture_clock"]
    if clock not in writer.clocks:
        raise StilError(f"the clamp description's clock {clock} is not a clock of the cluster")

    # the description gives register values; a cell's value is its QN
    def pick(rules):
        chosen = {}
        for rule in rules:
            pattern = re.compile(rule["registers"])
            paths = [p for p in writer.position if pattern.search(p)]
            if "count" in rule and len(paths) != rule["count"]:
                raise StilError(f"{rule['registers']} matches {len(paths)} flip-flops, the description expects "
                                f"{rule['count']}")
            if not paths:
                raise StilError(f"{rule['registers']} matches no flip-flop on a chain")
            for path in paths:
                chosen.setdefault(path, str(1 - int(rule["value"])))
        return chosen

    loads = writer.values(pick(description["load"]), str(1 - int(description["fill"])))
    unloads = writer.values(pick(description["unload"]), "X")
    low = description["strobe_low"]
    for name in low:
        if name not in writer.scan_out:
            raise StilError(f"{name} is not a scan output")

    writer.head(title)
    name = re.sub(r"\W", "_", title)
    writer.burst(name)
    writer.procedures()
    writer.macros()
    scan_enable = writer.protocol["scan_enable"]
    quiet = "0" * len(writer.clocks)
    pulse = "".join("P" if c == clock else "0" for c in writer.clocks)
    strobe = "".join("L" if n in low else "X" for n in writer.scan_out)
    unknown = "X" * len(writer.scan_out)
    writer.emit(f'Pattern "{name}" {{')
    writer.emit('  W "shift";')
    writer.emit('  "setup": Macro "test_setup";')
    writer.load_unload("load", loads, writer.unknown())
    writer.emit(f'  "reset": V {{ {writer.assignments([(scan_enable, 0), ("fab_rst_n", 0), ("_clocks", quiet)])} }}')
    writer.emit(f'  "clamp": V {{ {writer.assignments([("test_mode", 0), ("_clocks", pulse), ("_so", strobe)])} }}')
    writer.emit(f'  "test": V {{ {writer.assignments([("test_mode", 1), ("_clocks", quiet), ("_so", unknown)])} }}')
    writer.emit(f'  "release": V {{ {writer.assignments([("fab_rst_n", 1)])} }}')
    # The clocks stay stopped while the rail comes back, so that no register captures again and the
    # unload shows the one clamp pulse alone, as the test model grades it.
    writer.emit(f'  "wait": Loop {int(description["regulator_wait"]) + int(description["settle"])} {{')
    writer.emit(f"    V {{ {writer.assignments([('_clocks', quiet)])} }}")
    writer.emit("  }")
    writer.load_unload("unload", writer.values({}, "0"), unloads)
    writer.emit("}")
    return writer.text()


def pulse_period(period_ns):
    """The pulse pair's spacing in whole picoseconds, inside one shift period."""
    picoseconds = round(period_ns * 1000)
    if abs(picoseconds - period_ns * 1000) > 1e-6 or not 0 < picoseconds < PERIOD_NS * 1000:
        raise StilError(f"an at-speed period of {period_ns} ns is not a whole number of picoseconds below "
                        f"{PERIOD_NS} ns")
    return picoseconds


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    patterns = commands.add_parser("patterns", help="the engine's patterns of one model")
    patterns.add_argument("--model", required=True)
    patterns.add_argument("--patterns", required=True)
    patterns.add_argument("--responses", help="good-machine responses; without them every unload is X")
    patterns.add_argument("--flush", action="store_true", help="a chain flush ahead of the patterns")
    patterns.add_argument("--at-speed", type=float, metavar="PERIOD_NS",
                          help="launch on capture: two pulses of the set's clock this far apart")
    patterns.add_argument("--first", type=int, metavar="N", help="only the first N patterns")
    patterns.add_argument("--start", type=int, default=0, metavar="K", help="from pattern K on, labelled as in the set")
    flush = commands.add_parser("flush", help="the chain flush alone")
    clamp = commands.add_parser("clamp", help="the clamp pattern from its description")
    clamp.add_argument("--description", required=True)
    for command in (patterns, flush, clamp):
        command.add_argument("--chains", required=True, help="chains.json")
        command.add_argument("--out", required=True)
        command.add_argument("--title", help="name of the pattern block")
    args = parser.parse_args()

    try:
        chains = load_chains(args.chains)
        level = chains["design"]
        if args.command == "patterns":
            model = Model(args.model)
            rows = read_bits(args.patterns, "patterns", model, len(model.inputs), "01")
            responses = None
            if args.responses:
                responses = read_bits(args.responses, "responses", model, len(model.outputs), "01X")
                if len(responses) != len(rows):
                    raise StilError(f"{args.responses} has {len(responses)} responses for {len(rows)} patterns")
            if args.first is not None or args.start:
                end = len(rows) if args.first is None else args.start + args.first
                if not 0 <= args.start < end <= len(rows):
                    raise StilError(f"{args.patterns} has {len(rows)} patterns, not {args.start} to {end - 1}")
                rows = rows[args.start:end]
                responses = responses[args.start:end] if responses is not None else None
            at_speed = pulse_period(args.at_speed) if args.at_speed is not None else None
            text = write_patterns(chains, model, rows, responses, args.flush, args.title or model.name, at_speed,
                                  args.start)
            summary = f"{len(rows)} patterns of {model.name}{' after the flush' if args.flush else ''}"
            if at_speed:
                summary += f", launch and capture {at_speed} ps apart"
        elif args.command == "flush":
            text = write_patterns(chains, EmptyModel(), [], None, True, args.title or f"{level}_flush")
            summary = "the chain flush"
        else:
            try:
                description = json.loads(Path(args.description).read_text())
            except (OSError, ValueError) as error:
                raise StilError(f"{args.description}: {error}") from None
            text = write_clamp(chains, description, args.title or f"{level}_clamp")
            summary = "the clamp pattern"
    except (StilError, ChainError) as error:
        sys.exit(f"stil: {error}")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"{out}: {summary}, {len(chains['chains'])} chains, {max(c['length'] for c in chains['chains'])} "
          f"shifts a load")


class EmptyModel:
    """Stands for a model where the file has no patterns."""

    def __init__(self):
        self.path = "no model"
        self.name = None
        self.inputs = []
        self.outputs = []
        self.ports = set()


if __name__ == "__main__":
    main()
