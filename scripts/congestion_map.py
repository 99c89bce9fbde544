#!/usr/bin/env python3
"""Congestion map of a global route: the router's congestion report drawn over the die and macros."""

import argparse
import re
import subprocess
import sys

SCALE = 4  # pixels per um

# usage over capacity, lowest share first, and its colour
BANDS = [(1.00, (230, 210, 60)), (1.15, (240, 140, 40)), (1.30, (220, 40, 40)), (1.60, (255, 255, 255))]


def fail(message):
    print(f"congestion_map: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} has no units or die area")
    dbu = int(units.group(1))
    width, height = int(die.group(3)) / dbu, int(die.group(4)) / dbu
    return dbu, width, height, text


def macro_boxes(text, dbu, lef_sizes):
    boxes = []
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \) (\S+)", text):
        master = match.group(2)
        if master not in lef_sizes:
            continue
        x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
        w, h = lef_sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes.append((x, y, x + w, y + h))
    return boxes


def lef_macro_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def read_congestion(path):
    entries = []
    ratio = None
    for line in open(path):
        found = re.search(r"capacity:(\d+) usage:(\d+)", line)
        if found:
            capacity, usage = int(found.group(1)), int(found.group(2))
            ratio = usage / capacity if capacity else float("inf")
            continue
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found:
            if ratio is None:
                fail(f"a box in {path} has no capacity line before it: {line.strip()}")
            entries.append((tuple(float(value) for value in found.groups()), ratio))
            ratio = None
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the router's congestion report")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed database's DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    dbu, die_width, die_height, text = read_def(args.def_path)
    boxes = macro_boxes(text, dbu, lef_macro_sizes(args.lef))
    if not boxes:
        fail(f"no macro of the LEF files is placed in {args.def_path}")
    entries = read_congestion(args.report)

    width, height = int(die_width * SCALE) + 1, int(die_height * SCALE) + 1
    pixels = bytearray([20, 20, 30] * width * height)

    def fill(box, colour):
        x0, y0, x1, y1 = (int(value * SCALE) for value in box)
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, x0), min(width, x1 + 1)):
                pixels[3 * (row + x):3 * (row + x) + 3] = bytes(colour)

    for box in boxes:
        fill(box, (70, 90, 70))
    worst = {}
    for box, ratio in entries:
        worst[box] = max(ratio, worst.get(box, 0.0))
    counts = [0] * len(BANDS)
    for box, ratio in sorted(worst.items(), key=lambda item: item[1]):
        band = max(index for index, (low, _) in enumerate(BANDS) if ratio >= low or index == 0)
        counts[band] += 1
        fill(box, BANDS[band][1])

    ppm = args.out + ".ppm"
    with open(ppm, "wb") as handle:
        handle.write(f"P6 {width} {height} 255\n".encode())
        handle.write(pixels)
    subprocess.run(["convert", ppm, args.out], check=True)
    subprocess.run(["rm", ppm], check=True)
    print(f"congestion map: {len(worst)} gcells over capacity, by usage/capacity "
          + ", ".join(f"from {low:.2f}: {count}" for (low, _), count in zip(BANDS, counts)) + f"; {args.out}")


if __name__ == "__main__":
    main()
