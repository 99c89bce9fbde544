#!/usr/bin/env python3
"""ImageMagick draw commands that ring each cell that the ECO added, on a picture of the die."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the ECO stage's report, with its New cells list")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--width", type=int, required=True, help="picture width in pixels")
    parser.add_argument("--radius", type=int, default=9)
    parser.add_argument("--section", default="New cells", help="heading of the report's list of cells to ring")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit("func_eco_marks: ERROR: no UNITS or DIEAREA in the DEF")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    pixels = args.width / (x1 - x0)
    height = round((y1 - y0) * pixels)

    cells = []
    listing = False
    with open(args.report) as handle:
        for line in handle:
            if not line.startswith(" "):
                listing = line.startswith(args.section)
                continue
            fields = line.split()
            if listing and len(fields) == 4:
                cells.append((float(fields[2]), float(fields[3])))
    if not cells:
        sys.exit("func_eco_marks: ERROR: no added cells listed in the report")
    for x, y in cells:
        px = round((x - x0) * pixels)
        py = round(height - (y - y0) * pixels)
        print(f"circle {px},{py} {px + args.radius},{py}")


if __name__ == "__main__":
    main()
