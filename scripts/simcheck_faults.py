#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from netlist import Design, NetlistError, plain  # noqa: E402
from simcheck import add_grade_options  # noqa: E402
import sim_cells  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CONTROLLING = {"AND": "1'b1", "NAND": "1'b1", "OR": "1'b0", "NOR": "1'b0"}


def bit_text(bit):
    return bit + " " if bit.startswith("\\") else bit


def pin_text(bits):
    if len(bits) == 1:
        return bit_text(bits[0])
    return "{" + ", ".join(bit_text(b) for b in bits) + "}"


def locate(design, module, spec):
    instances = {plain(name): instance for name, instance in module.instances.items()}
    if "instance" in spec:
        if spec["instance"] not in instances:
            raise NetlistError(f"no instance {spec['instance']}")
        return instances[spec["instance"]]
    target = spec["driver_of"]
    if "." in target and target.rsplit(".", 1)[0] in instances:
        name, pin = target.rsplit(".", 1)
        bit = instances[name].pins[pin][0]
    else:
        bit = target
    # port and repair buffers are passed
    drivers = design.drivers(module)
    driver = drivers.get(bit)
    while driver and driver[0] not in ("port", "assign") and driver[0].cell.startswith("BUF"):
        driver = drivers.get(driver[0].pins["A"][0])
    if driver is None or driver[0] in ("port", "assign"):
        raise NetlistError(f"no cell drives {target}")
    return driver[0]


def from_tile(drivers, bit):
    """Whether a tile drives bit, through buffers only."""
    for _ in range(16):
        driver = drivers.get(bit)
        if not driver or driver[0] in ("port", "assign"):
            return False
        if driver[0].cell == "tile":
            return True
        if not driver[0].cell.startswith("BUF"):
            return False
        bit = driver[0].pins["A"][0]
    return False


def from_port(drivers, bit, port):
    """Whether bit is the port, through buffers and inverters only."""
    for _ in range(16):
        if bit == port:
            return True
        driver = drivers.get(bit)
        if not driver or driver[0] in ("port", "assign") or not re.match(r"(BUF|INV)", driver[0].cell):
            return False
        bit = driver[0].pins["A"][0]
    return False


def edit(design, module, instance, spec):
    pins = {pin: list(bits) for pin, bits in instance.pins.items()}
    cell = instance.cell
    drivers = design.drivers(module)
    for pin, value in spec.get("connect", {}).items():
        if pin == "from_tile":
            choices = [p for p, bits in pins.items() if from_tile(drivers, bits[0])]
            if len(choices) != 1:
                raise NetlistError(f"{len(choices)} inputs of {plain(instance.name)} come from a tile")
            pin = choices[0]
        if pin not in pins:
            raise NetlistError(f"{plain(instance.name)} has no pin {pin}")
        pins[pin] = [pins[value[4:]][0]] if value.startswith("pin:") else [value]
    if spec.get("drop_test_mode"):
        # the input that test_mode reaches through buffers and inverters takes the value that
        # lets the other inputs through
        kind = re.match(r"[A-Z]+", cell).group(0)
        if kind not in CONTROLLING:
            raise NetlistError(f"{plain(instance.name)} is a {cell}, not a simple gate")
        found = []
        outputs = design.outputs(cell)
        for pin, bits in pins.items():
            if pin not in outputs and from_port(drivers, bits[0], "test_mode"):
                found.append(pin)
        if len(found) != 1:
            raise NetlistError(f"test_mode reaches {len(found)} inputs of {plain(instance.name)}")
        pins[found[0]] = [CONTROLLING[kind]]
    if "replace" in spec:
        replace = spec["replace"]
        kept = {}
        for new_pin, old_pin in replace["pins"].items():
            if old_pin == "from_tile":
                choices = [p for p, bits in pins.items() if from_tile(drivers, bits[0])]
                if len(choices) != 1:
                    raise NetlistError(f"{len(choices)} inputs of {plain(instance.name)} come from a tile")
                old_pin = choices[0]
            kept[new_pin] = pins[old_pin]
        pins = kept
        cell = replace["type"]
    connections = ", ".join(f".{pin}({pin_text(bits)})" for pin, bits in pins.items())
    name = instance.name + " " if instance.name.startswith("\\") else instance.name
    return f"{cell} {name} ({connections});"


def plant(fault, netlists, cells, folder):
    """A copy of the netlist with the fault, and the other netlists as they are."""
    if "netlist" not in fault:
        return dict(netlists), "the bench"
    path = netlists[fault["netlist"]]
    design = Design([path], cells) if fault["netlist"] == "tile" else Design([path, netlists["tile"]], cells)
    module = design.modules[fault["module"]]
    text = design.texts[str(path)]
    instance = locate(design, module, fault["cell"])
    statement = edit(design, module, instance, fault["edit"])
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / Path(path).name
    copy.write_text(text[:instance.start] + statement + text[instance.end:])
    planted = dict(netlists)
    planted[fault["netlist"]] = str(copy)
    return planted, f"{plain(instance.name)} ({instance.cell})"


def run_check(args, check, netlists, work, plusargs=(), sources=None):
    command = [sys.executable, str(ROOT / "scripts" / "simcheck.py"), check, "--work", str(work),
               "--sim", args.sim, "--timeout", str(args.timeout), "--tile", netlists["tile"],
               f"--random-start={args.random_start}", f"--period-ps={args.period_ps}",
               f"--response-cycles={args.response_cycles}", f"--quiet-cycles={args.quiet_cycles}",
               f"--stale-acknowledge-pending={args.stale_acknowledge_pending}", f"--sources={sources or args.sources}"]
    if check not in ("scan-tile", "reset-tile"):
        command += ["--cluster", netlists["cluster"]]
    command += [f"--plusarg={plusarg}" for plusarg in plusargs]
    Path(work).mkdir(parents=True, exist_ok=True)
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (Path(work) / "check.log").write_text(result.stdout)
    failures = [line[5:] for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    return result.returncode, failures, result.stdout


def pattern(line):
    return re.sub(r"\d+", "N", line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True, nargs="+", help="files of planted faults, run in turn")
    parser.add_argument("--tile", required=True)
    parser.add_argument("--cluster", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--timeout", type=int, default=240)
    parser.add_argument("--random-start", default="", help="simulator options for a random start state")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--only", help="the faults of this check alone")
    add_grade_options(parser)
    args = parser.parse_args()

    passed = failed = 0

    def verdict(ok, text):
        nonlocal passed, failed
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {text}", flush=True)

    netlists = {"tile": args.tile, "cluster": args.cluster}
    for name, path in netlists.items():
        if not Path(path).is_file():
            verdict(False, f"input {path} is missing")
    try:
        faults = [fault for path in args.cases for fault in json.loads(Path(path).read_text())]
        cells = sim_cells.kit_modules(args.flow_home)
    except (OSError, ValueError, sim_cells.ModelError) as error:
        verdict(False, f"fault cases not read: {error}")
        faults = []
    if failed:
        print(f"{passed} passed, {failed} failed")
        return 1
    if args.only:
        faults = [f for f in faults if f["check"] == args.only]
        if not faults:
            verdict(False, f"no planted fault for {args.only}")

    # a fault is caught when its run fails in a way that the run on the netlists as they are does not
    baselines = {}
    for fault in faults:
        check = fault["check"]
        work = Path(args.work) / fault["name"]
        if check not in baselines:
            code, failures, _ = run_check(args, check, netlists, Path(args.work) / f"baseline-{check}")
            baselines[check] = {pattern(line) for line in failures}
            print(f"NOTE {check} on the netlists as they are: exit {code}, {len(failures)} failures", flush=True)
        try:
            planted, where = plant(fault, netlists, cells, work)
        except (NetlistError, KeyError) as error:
            verdict(False, f"fault {fault['name']} not planted: {error}")
            continue
        code, failures, output = run_check(args, check, planted, work, fault.get("plusargs", ()),
                                           fault.get("sources"))
        new = [line for line in failures if pattern(line) not in baselines[check]]
        # a fault with an expected text counts only where that check fails, not another on the way
        if "expect" in fault:
            new = [line for line in new if fault["expect"] in line]
        if code != 0 and new:
            verdict(True, f"fault {fault['name']} at {where} caught by {check}: {new[0][:160]}")
        else:
            verdict(False, f"fault {fault['name']} at {where} not caught by {check} (exit {code})"
                    + (f", no new failure with \"{fault['expect']}\"" if "expect" in fault else ""))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
