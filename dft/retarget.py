#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

TILE = re.compile(r"^(u_tile_\d+_\d+)\.(.+)$")


def scan_inputs(path):
    names = []
    header = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["model"]:
                header = fields[1]
            elif fields[:1] == ["i"] and fields[2] == "s":
                names.append(fields[4])
    if header is None:
        sys.exit(f"retarget: {path} has no model header")
    return header, names


def main():
    parser = argparse.ArgumentParser(description="the tile's patterns loaded into every tile of the cluster")
    parser.add_argument("--tile-model", required=True)
    parser.add_argument("--tile-patterns", required=True)
    parser.add_argument("--cluster-model", required=True)
    parser.add_argument("--seed", type=int, default=1, help="for a random fill of the top's flip-flops")
    parser.add_argument("--fill", default="random", choices=["random", "0", "1"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    _, tile_names = scan_inputs(args.tile_model)
    column = {name: k for k, name in enumerate(tile_names)}
    name, cluster_names = scan_inputs(args.cluster_model)
    source = []
    tiles = set()
    for cluster_name in cluster_names:
        match = TILE.match(cluster_name)
        if match and match.group(2) in column:
            source.append(column[match.group(2)])
            tiles.add(match.group(1))
        elif match:
            sys.exit(f"retarget: {cluster_name} is in a tile but not in the tile's model")
        else:
            source.append(-1)
    rows = []
    with open(args.tile_patterns) as handle:
        header = handle.readline().split()
        if len(header) != 4 or header[0] != "patterns" or int(header[3]) != len(tile_names):
            sys.exit(f"retarget: {args.tile_patterns} does not fit {args.tile_model}")
        for line in handle:
            fields = line.split()
            if len(fields) != 3 or fields[0] != "p" or len(fields[2]) != len(tile_names):
                sys.exit(f"retarget: pattern line not understood: {line[:60]}")
            rows.append(fields[2])
    if len(rows) != int(header[2]):
        sys.exit(f"retarget: {args.tile_patterns} holds {len(rows)} patterns, its header {header[2]}")
    fill = random.Random(args.seed)
    with open(args.out, "w") as out:
        out.write(f"patterns {name} {len(rows)} {len(cluster_names)}\n")
        for index, bits in enumerate(rows):
            line = "".join(bits[k] if k >= 0 else fill.choice("01") if args.fill == "random" else args.fill
                           for k in source)
            out.write(f"p {index} {line}\n")
    print(f"{len(rows)} tile patterns loaded into {len(tiles)} tiles, "
          f"{sum(1 for k in source if k < 0)} top flip-flops filled with {args.fill} (seed {args.seed})")


if __name__ == "__main__":
    main()
