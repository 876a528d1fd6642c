#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from netlist import Design, NetlistError, escaped, plain  # noqa: E402
from scan_chains import ASYNC_FLOP, FLOP, Tracer  # noqa: E402
import sim_cells  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "sim"
RESET_PROBE = re.compile(r"u_control\.(reset\[\d\]|port_reset)\$")
TILES = [f"u_tile_{r}_{c}" for r in range(2) for c in range(4)]
CLUSTER_CHAINS = TILES + ["fab_clk", "apb_clk"]
FAB_CHAIN = 8
APB_CHAIN = 9
MODEL = "tb/cluster_model.sv"
REGULATOR = "tb/regulator_model.sv"
DEFAULT_QUIET = 1024
QUIET_PLUSARG = re.compile(r'\$value\$plusargs\("quiet_cycles=')

# the benches follow the interfaces of the sources' models by these defines
MODEL_DEFINES = [
    ("REGULATOR_IN_NS", REGULATOR, re.compile(r"^\s*int\s+on_ns\b", re.M)),
    ("MODEL_OUTCOMES", MODEL, re.compile(r"^\s*input\s+logic\s+outcome_free\b", re.M)),
]
BENCH_LINE = re.compile(r"^(PASS|FAIL|NOTE) (.+)$")
END_LINE = re.compile(r"^END (\d+) failures$")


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


def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def sv_array(kind, name, values):
    return f"localparam {kind} {name} [{len(values)}] = '{{{', '.join(values)}}};\n"


def grade_plusargs(args):
    return [f"+period_ps={args.period_ps}", f"+response={args.response_cycles}", f"+quiet_cycles={args.quiet_cycles}"]


def reference(path):
    """A hierarchical reference below dut to a cell instance, in netlist names."""
    return ".".join(escaped(part) for part in path)


class Check:
    def __init__(self, args, verdicts):
        self.args = args
        self.verdicts = verdicts
        self.work = Path(args.work)
        self.work.mkdir(parents=True, exist_ok=True)
        self.sources = ROOT / args.sources
        self.cells = sim_cells.kit_modules(args.flow_home)
        self.netlists = []

    def need(self, *paths):
        ok = True
        for path in paths:
            if path is None or not Path(path).is_file():
                self.verdicts.record(False, f"input {path} is missing")
                ok = False
        return ok

    def design(self, paths):
        self.netlists = [str(p) for p in paths]
        try:
            return Design(self.netlists, self.cells)
        except NetlistError as error:
            self.verdicts.record(False, f"netlist not read: {error}")
            return None

    def source(self, name):
        return self.sources / name

    def simulate(self, top, bench_files, plusargs=(), options=(), settings=()):
        if not self.need(*bench_files):
            return
        defines = [name for name, path, declaration in MODEL_DEFINES
                   if self.source(path) in bench_files and declaration.search(self.source(path).read_text())]
        cell_file = self.work / "cells.v"
        try:
            sim_cells.write_wrappers(self.cells, self.netlists, cell_file)
        except sim_cells.ModelError as error:
            self.verdicts.record(False, str(error))
            return
        files = [str(p) for p in sim_cells.kit_files(self.args.flow_home)]
        files += [str(cell_file)] + self.netlists + [str(f) for f in bench_files]
        file_list = self.work / "files.f"
        file_list.write_text("".join(f"+incdir+{d}\n" for d in (self.work, BENCH, self.source("tb")))
                             + "".join(f"+define+{name}\n" for name in defines)
                             + "".join(f"{f}\n" for f in files))
        command = shlex.split(self.args.sim) + list(options) + ["-f", str(file_list), "--top", top, "--seed", "1",
                                                                f"+chains={self.work}"] + grade_plusargs(self.args)
        command += list(plusargs) + list(settings) + list(self.args.plusarg)
        log = self.work / ("sim.log" if not plusargs else "sim" + "".join(plusargs).replace("+", "_") + ".log")
        start = time.time()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=self.args.timeout)
            output, code = result.stdout, result.returncode
        except subprocess.TimeoutExpired as expired:
            output = expired.stdout or ""
            if isinstance(output, bytes):
                output = output.decode(errors="replace")
            code = None
        except OSError as error:
            self.verdicts.record(False, f"simulator not started: {error}")
            return
        log.write_text(output)
        seconds = time.time() - start

        ended = None
        for line in output.splitlines():
            match = BENCH_LINE.match(line)
            end = END_LINE.match(line)
            if match and match.group(1) == "NOTE":
                print(line, flush=True)
            elif match:
                self.verdicts.record(match.group(1) == "PASS", match.group(2))
            elif end and ended is None:
                ended = int(end.group(1))
            elif line.strip():
                self.verdicts.record(False, f"unparsed line in {log}: {line.strip()[:200]}")
        if code is None:
            self.verdicts.record(False, f"simulation timed out after {self.args.timeout} s")
        elif code != 0:
            self.verdicts.record(False, f"simulator exited with {code}")
        if ended is None:
            self.verdicts.record(False, "the bench did not reach its end")
        print(f"NOTE simulation took {seconds:.0f} s, log in {log}", flush=True)


class ScanCheck(Check):
    def trace(self, design, top, chains):
        tracer = Tracer(design)
        traced = []
        for source, sink in chains:
            chain = tracer.trace(top, source, sink)
            if chain.error:
                self.verdicts.record(False, f"trace {sink}: {chain.error}")
            else:
                self.verdicts.record(True, f"trace {sink}: {len(chain.flops)} flops from {source}"
                                     f"{', inverting' if chain.parity else ''}")
            traced.append(chain)
        return tracer, traced

    def write_chains(self, traced, names):
        probes = []
        for index, chain in enumerate(traced):
            bits = ["0"] * len(chain.flops)
            for position, (path, parity) in enumerate(chain.flops, start=1):
                bits[position - 1] = str(parity)
                if RESET_PROBE.search(path):
                    probes.append((index, position, path))
            (self.work / f"chain{index}.mem").write_text("\n".join(bits) + "\n")
        if not probes:
            probes.append((0, 1, "no reset flop found"))
        text = f"localparam int CHAINS = {len(traced)};\n"
        text += sv_array("int", "LENGTH", [str(0 if c.error else len(c.flops)) for c in traced])
        text += sv_array("bit", "PARITY", [str(c.parity) for c in traced])
        text += sv_array("string", "CHAIN_NAME", [sv_string(n) for n in names])
        text += f"localparam int PROBES = {len(probes)};\n"
        text += sv_array("int", "PROBE_CHAIN", [str(p[0]) for p in probes])
        text += sv_array("int", "PROBE_POSITION", [str(p[1]) for p in probes])
        text += sv_array("string", "PROBE_NAME", [sv_string(p[2]) for p in probes])
        (self.work / "chains.svh").write_text(text)
        return probes

    def run_tile(self):
        if not self.need(self.args.tile):
            return
        design = self.design([self.args.tile])
        if design is None:
            return
        tracer, traced = self.trace(design, "tile", [("scan_in", "scan_out")])
        chain = traced[0]
        flops = tracer.flops("tile")
        on_chain = {path for path, _ in chain.flops}
        off = [name for name, _ in flops if name not in on_chain]
        self.verdicts.record(not off and not chain.error,
                             f"tile flops on the chain: {len(on_chain)} of {len(flops)}"
                             + (f", off it: {', '.join(off[:5])}" if off else ""))
        self.write_chains(traced, ["tile chain"])
        self.simulate("scan_tile_tb", [BENCH / "scan_tile_tb.sv"])

    def run_cluster(self):
        if not self.need(self.args.cluster, self.args.tile):
            return
        if not self.args.random_start:
            self.verdicts.record(False, "no simulator options for a random start state (--random-start)")
            return
        design = self.design([self.args.cluster, self.args.tile])
        if design is None:
            return
        module = design.modules["cluster"]
        widths = [len(module.bits(port)) for port in ("scan_in", "scan_out")]
        if widths != [len(CLUSTER_CHAINS)] * 2:
            self.verdicts.record(False, f"the cluster has {widths[0]} scan inputs and {widths[1]} scan outputs, "
                                 f"not {len(CLUSTER_CHAINS)}")
            return
        chains = [(f"scan_in[{i}]", f"scan_out[{i}]") for i in range(len(CLUSTER_CHAINS))]
        tracer, traced = self.trace(design, "cluster", chains)

        # chain 4r+c runs through tile (r, c) alone and holds every flop of it
        tile_flops = len(tracer.flops("tile"))
        for index, tile in enumerate(TILES):
            chain = traced[index]
            if chain.error:
                continue
            seen = sorted({path.split(".")[0] for path, _ in chain.flops})
            ok = seen == [tile] and len(chain.flops) == tile_flops
            self.verdicts.record(ok, f"chain {index} passes {', '.join(seen) or 'no flop'} with "
                                 f"{len(chain.flops)} flops, {tile} has {tile_flops}")

        # every scannable flop of the top on chain 8 or 9, each chain in its own clock domain
        instances = {plain(name): instance for name, instance in module.instances.items()}
        for index in (FAB_CHAIN, APB_CHAIN):
            chain = traced[index]
            if chain.error:
                continue
            clock = CLUSTER_CHAINS[index]
            outside = [path for path, _ in chain.flops if path.split(".")[0] in TILES or path not in instances]
            other = [path for path, _ in chain.flops if path in instances
                     and tracer.clock_root(module, instances[path]) != clock]
            self.verdicts.record(not outside and not other,
                                 f"chain {index}: {len(chain.flops)} flops of the top, all on {clock}"
                                 + (f", in a tile: {', '.join(outside[:3])}" if outside else "")
                                 + (f", on another clock: {', '.join(other[:3])}" if other else ""))
        top_flops = tracer.flops("cluster")
        on_chain = {path for chain in traced[FAB_CHAIN:] for path, _ in chain.flops}
        scannable = [name for name, cell in top_flops if not ASYNC_FLOP.match(cell)]
        off = [name for name in scannable if name not in on_chain]
        self.verdicts.record(not off, f"top flops on chains {FAB_CHAIN} and {APB_CHAIN}: "
                             f"{len(scannable) - len(off)} of {len(scannable)} without asynchronous reset"
                             + (f", off them: {', '.join(off[:3])} and more" if off else ""))

        self.write_chains(traced, [f"chain {i} ({name})" for i, name in enumerate(CLUSTER_CHAINS)])
        # The run from standby starts every flip-flop at a random value, as after power-up, so that
        # an unknown at a chain output can come only from the rail or the clamps.
        files = [self.source(REGULATOR), BENCH / "scan_cluster_tb.sv"]
        self.simulate("scan_cluster_tb", files, ("+from_standby",), shlex.split(self.args.random_start))
        for plusargs in ((), ("+held_in_reset",)):
            self.simulate("scan_cluster_tb", files, plusargs)


class ResetCheck(Check):
    def run(self, cluster):
        if cluster:
            if not self.need(self.args.cluster, self.args.tile) or not self.design([self.args.cluster, self.args.tile]):
                return
            files = [self.source(REGULATOR), BENCH / "reset_cluster_tb.sv"]
            settings = [f"+stale_acknowledge_pending={self.args.stale_acknowledge_pending}"]
            self.simulate("reset_cluster_tb", files, settings=settings)
            # the run with fab_clk stopped from power-up breaks the reset rules, so it only shows what STATUS reads
            self.simulate("reset_cluster_tb", files, ("+fab_stopped_at_power_up",), settings=settings)
        else:
            if not self.need(self.args.tile) or not self.design([self.args.tile]):
                return
            self.simulate("reset_tile_tb", [BENCH / "reset_tile_tb.sv"])


class StandbyCheck(Check):
    def run(self):
        if not self.need(self.args.cluster, self.args.tile):
            return
        design = self.design([self.args.cluster, self.args.tile])
        if design is None:
            return
        module = design.modules["cluster"]
        flops = []
        for instance in module.instances.values():
            if FLOP.match(instance.cell):
                pin = sorted(design.outputs(instance.cell))[0]
                flops.append((plain(instance.name), f"dut.{escaped(plain(instance.name))}.{pin}"))
        missing = [t for t in TILES if t not in module.instances]
        if missing:
            self.verdicts.record(False, f"tile instances missing in the cluster netlist: {', '.join(missing)}")
            return
        text = f"localparam int ALWAYS_ON = {len(flops)};\n"
        text += f"wire [{len(flops) - 1}:0] always_on_q = {{\n"
        text += ",\n".join(f"  {ref}" for _, ref in reversed(flops)) + "\n};\n"
        text += sv_array("string", "ALWAYS_ON_NAME", [sv_string(name) for name, _ in flops])
        (self.work / "always_on.svh").write_text(text)
        print(f"NOTE {len(flops)} always-on flip-flops in the cluster netlist", flush=True)
        model = self.source(MODEL)
        if not self.need(model):
            return
        # a model with a fixed quiet wait would wake at another cycle than the grade's netlist
        if self.args.quiet_cycles != DEFAULT_QUIET and not QUIET_PLUSARG.search(model.read_text()):
            self.verdicts.record(False, f"{model} does not take +quiet_cycles, so it cannot run the quiet wait "
                                 f"of {self.args.quiet_cycles} cycles")
            return
        self.simulate("standby_tb", [self.source("rtl/common/rtc_pkg.sv"), self.source(REGULATOR),
                                     self.source("tb/stream_source.sv"), model, BENCH / "standby_tb.sv"])


def add_grade_options(parser):
    parser.add_argument("--period-ps", type=int, default=909, help="fab_clk period of the grade")
    parser.add_argument("--response-cycles", type=int, default=1000,
                        help="the regulator's maximum response in fab_clk cycles of the grade")
    parser.add_argument("--quiet-cycles", type=int, default=DEFAULT_QUIET,
                        help="the power controller's wait after a fab_clk reset")
    parser.add_argument("--stale-acknowledge-pending", type=int, choices=(0, 1), default=0,
                        help="STATUS bit 3 after an apb_clk reset over an acknowledge held by a stopped fab_clk: "
                             "1 from release 2.2, whose acknowledge synchronizer has no reset")
    parser.add_argument("--sources", default=".",
                        help="folder with the rtl/ and tb/ of the models, relative to the repository's root")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["scan-tile", "scan-cluster", "reset-tile", "reset-cluster",
                                          "standby"])
    parser.add_argument("--tile", help="tile netlist")
    parser.add_argument("--cluster", help="cluster netlist, tiles as instances of tile")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", required=True, help="simulator command and its options")
    parser.add_argument("--timeout", type=int, default=240)
    parser.add_argument("--random-start", default="", help="simulator options for a random start state")
    parser.add_argument("--plusarg", action="append", default=[], help="plusarg for every run")
    add_grade_options(parser)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    args = parser.parse_args()

    verdicts = Verdicts()
    print(f"NOTE {args.check} on {args.cluster or ''}{' and ' if args.cluster else ''}{args.tile}", flush=True)
    print(f"NOTE fab_clk at {args.period_ps} ps, regulator response {args.response_cycles} cycles, "
          f"quiet wait {args.quiet_cycles} cycles, models from {ROOT / args.sources}", flush=True)
    try:
        if args.check == "scan-tile":
            ScanCheck(args, verdicts).run_tile()
        elif args.check == "scan-cluster":
            ScanCheck(args, verdicts).run_cluster()
        elif args.check.startswith("reset"):
            ResetCheck(args, verdicts).run(args.check == "reset-cluster")
        else:
            StandbyCheck(args, verdicts).run()
    except (NetlistError, sim_cells.ModelError, OSError) as error:
        verdicts.record(False, str(error))
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(main())
