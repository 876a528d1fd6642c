"""Outlines each spare group on a layout picture drawn over exactly the die area."""
import argparse
import re
import sys
from collections import defaultdict

import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+spare_(\w+?)_([a-z]+\d*)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
COLOURS = {"band": 0xFFFF00FF, "default": 0xFFFFFFFF}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True, help="picture of the die area, rewritten with the outlines")
    parser.add_argument("--margin", type=float, default=1.0, help="um around each group's cells")
    args = parser.parse_args()

    units = None
    die = None
    groups = defaultdict(list)
    with open(args.def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            else:
                match = COMPONENT.match(line)
                if match:
                    groups[match.group(1)].append((int(match.group(4)), int(match.group(5))))
    if units is None or die is None or not groups:
        sys.exit(f"FAIL {args.def_file}: no units, die area or spare cells")

    picture = lay.PixelBuffer.read_png(args.png)
    scale_x = picture.width() / ((die[2] - die[0]) / units)
    scale_y = picture.height() / ((die[3] - die[1]) / units)
    margin = args.margin
    for name, points in groups.items():
        x0 = min(x for x, _ in points) / units - margin
        y0 = min(y for _, y in points) / units - margin
        x1 = max(x for x, _ in points) / units + 1.5 + margin
        y1 = max(y for _, y in points) / units + 0.27 + margin
        colour = COLOURS["band"] if name.startswith("band") else COLOURS["default"]
        left = max(0, int(x0 * scale_x))
        right = min(picture.width() - 1, int(x1 * scale_x))
        top = max(0, int(picture.height() - y1 * scale_y))
        bottom = min(picture.height() - 1, int(picture.height() - y0 * scale_y))
        for thickness in range(3):
            for column in range(left, right + 1):
                picture.set_pixel(column, min(bottom, top + thickness), colour)
                picture.set_pixel(column, max(top, bottom - thickness), colour)
            for row in range(top, bottom + 1):
                picture.set_pixel(min(right, left + thickness), row, colour)
                picture.set_pixel(max(left, right - thickness), row, colour)
    picture.write_png(args.png)
    print(f"{args.png}: {len(groups)} spare groups outlined")


if __name__ == "__main__":
    main()
