#!/usr/bin/env python3
import argparse
import json
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import stil  # noqa: E402


class EnableError(Exception):
    pass


def read_sinks(path):
    flops, gates, faults = {}, {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "flop" and len(fields) == 4:
            flops[fields[1]] = (int(fields[2]), fields[3] == "1")
        elif fields[0] == "gate" and len(fields) >= 4:
            gates[fields[1]] = (int(fields[2]), fields[3] == "1", fields[4:])
        elif fields[0] == "fault" and len(fields) >= 2:
            faults[int(fields[1])] = [tuple(word.split(":", 1)) for word in fields[2:]]
        else:
            raise EnableError(f"{path}:{number}: line not understood")
    return flops, gates, faults


def run(args):
    flops, gates, faults = read_sinks(args.sinks)
    model = stil.Model(args.model)
    chains = json.loads(Path(args.chains).read_text())
    rows = stil.read_bits(args.patterns, "patterns", model, len(model.inputs), "01")
    responses = stil.read_bits(args.responses, "responses", model, len(model.outputs), "01X")
    if len(rows) != len(responses):
        raise EnableError(f"{len(rows)} patterns and {len(responses)} responses")

    # the capture-frame value of each flip-flop's D and each gate's enable, from the generator
    probes = [node for node, _ in flops.values()] + [node for node, _, _ in gates.values()]
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "probe.txt").write_text(" ".join(str(node) for node in probes) + "\n")
    command = shlex.split(args.engine) + ["sim", "--frames", "2", "--model", args.model, "--patterns", args.patterns,
                                          "--responses-out", str(work / "two_frames.responses"),
                                          "--probe", str(work / "probe.txt"), "--probe-out", str(work / "probe.out")]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise EnableError(f"the generator's simulation failed: {result.stdout.strip()[-300:]}")
    probed = []
    with open(work / "probe.out") as handle:
        header = handle.readline().split()
        if header[:1] != ["probe"] or int(header[2]) != len(rows) or int(header[3]) != len(probes):
            raise EnableError("the probe file does not match the patterns")
        for line in handle:
            fields = line.split()
            if len(fields) != 3 or fields[0] != "v" or len(fields[2]) != len(probes):
                raise EnableError(f"probe line not understood: {line[:60]}")
            probed.append(fields[2])
    column = {name: k for k, name in enumerate(flops)}
    gate_column = {name: len(flops) + k for k, name in enumerate(gates)}

    # chain neighbours: the cell ahead of each one and the parity between them
    ahead = {}
    for chain in chains["chains"]:
        cells = chain["cells"]
        for position in range(1, len(cells)):
            ahead[cells[position]["path"]] = (cells[position - 1]["path"],
                                              cells[position - 1]["parity"] ^ cells[position]["parity"])
    observed = {name: k for k, name in enumerate(model.outputs)}
    loaded = {name: k for k, name in enumerate(model.inputs)}

    def captured(pattern, path):
        if path in observed:
            return responses[pattern][observed[path]]
        return rows[pattern][loaded[path]]

    credited = {}
    for ident, sinks in faults.items():
        delayed = {path for kind, path in sinks if kind == "se"}
        stopped = {}
        for kind, path in sinks:
            if kind == "te":
                for member in gates[path][2]:
                    stopped.setdefault(member, []).append(path)
        for pattern in range(len(rows)):
            for path in sorted(delayed | set(stopped)):
                if path not in ahead:
                    continue
                before, parity = ahead[path]
                previous = captured(pattern, before)
                if previous == "X":
                    continue
                good = int(previous) ^ parity
                # with SE still low the flip-flop takes D (QN is its complement), and with its clock
                # gate's test enable still low it is clocked only where the gate's enable is high
                if path in delayed:
                    node, through_enable = flops[path]
                    value = probed[pattern][column[path]]
                    taken = None if through_enable or value == "X" else 1 - int(value)
                else:
                    taken = good
                for gate in stopped.get(path, []):
                    enable = probed[pattern][gate_column[gate]]
                    if gates[gate][1] or enable == "X":
                        taken = None
                    elif enable == "0":
                        held = captured(pattern, path)
                        taken = None if held == "X" else int(held)
                        break
                if taken is not None and taken != good:
                    credited[ident] = (pattern, path)
                    break
            if ident in credited:
                break
    with open(args.out, "w") as handle:
        handle.write(f"# written by dft/enable_rise.py: slow rises on the scan enable tree that the stuck-at set "
                     f"{args.patterns} shows at its first unload edge: id pattern flip-flop\n")
        for ident in sorted(credited):
            pattern, path = credited[ident]
            handle.write(f"{ident} {pattern} {path}\n")
    print(f"{len(credited)} of {len(faults)} slow rises on the scan enable tree shown by the stuck-at set")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sinks", required=True, help="enable_rise.txt of the transition fault folder")
    parser.add_argument("--model", required=True, help="the fab_clk test model")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--patterns", required=True, help="the stuck-at fab_clk set")
    parser.add_argument("--responses", required=True)
    parser.add_argument("--engine", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        run(args)
    except (EnableError, stil.StilError, OSError, KeyError) as error:
        sys.exit(f"enable rise: {error}")


if __name__ == "__main__":
    main()
