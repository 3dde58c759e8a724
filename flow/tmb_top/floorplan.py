#!/usr/bin/env python3
"""Top outline from the partition abstract"""

import argparse
import math
import re
from pathlib import Path

SITE_X = 0.48
ROW = 3.78
PARTITIONS = 4
CHANNEL_MAX = 30.0

# The core margins hold the supply ring and keep sites and rows on the die's grid
MARGIN_X = round(37 * SITE_X, 3)
MARGIN_Y = round(5 * ROW, 3)

# The south strip holds only the input stage, the north strip the rest of the top
SOUTH_SHARE = 0.4
SOUTH_MIN = 60.0
NORTH_MIN = 120.0


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def snap_up(value, grid):
    steps = math.ceil(value / grid - 1e-6)
    return round(steps * grid, 3)


def partition_size(lef):
    text = Path(lef).read_text()
    match = re.search(r"MACRO\s+tmb_part\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise SystemExit(f"floorplan: no tmb_part SIZE in {lef}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height = partition_size(args.lef)
    print(f"floorplan: partition {width} x {height} um")

    # Take the width from the row of partitions and the height from the 2:1 ratio
    step = round(int((width + CHANNEL_MAX) / SITE_X) * SITE_X, 3)
    channel = round(step - width, 3)
    row_width = PARTITIONS * width + (PARTITIONS - 1) * channel
    die_width = snap_up(row_width + 2 * MARGIN_X, SITE_X)
    die_height = snap(die_width / 2, ROW)
    strips = die_height - 2 * MARGIN_Y - height

    # Widen the die if the strips come out too thin for the top's logic
    while strips < SOUTH_MIN + NORTH_MIN:
        die_width = snap_up(die_width + 2 * ROW, SITE_X)
        die_height = snap(die_width / 2, ROW)
        strips = die_height - 2 * MARGIN_Y - height

    # Split the height left over between the strips
    south = max(SOUTH_MIN, snap(strips * SOUTH_SHARE, ROW))
    north = round(strips - south, 3)
    edge = snap((die_width - row_width) / 2, SITE_X)

    # Place the partitions west to east on the site grid, flush with the core
    origins = []
    part_y = round(MARGIN_Y + south, 3)
    for index in range(PARTITIONS):
        part_x = round(edge + index * step, 3)
        origins.append((part_x, part_y))

    # Write the outline for make and the origins for the hooks
    core = (MARGIN_X, MARGIN_Y, round(die_width - MARGIN_X, 3), round(die_height - MARGIN_Y, 3))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    with open(out / "floorplan.mk", "w") as mk:
        mk.write("# Written by flow/tmb_top/floorplan.py\n")
        mk.write(f"export DIE_AREA = 0 0 {die_width} {die_height}\n")
        mk.write("export CORE_AREA = {} {} {} {}\n".format(*core))

    with open(out / "floorplan.tcl", "w") as tcl:
        tcl.write("# Written by flow/tmb_top/floorplan.py\n")
        tcl.write(f"set ::floorplan(die) {{0 0 {die_width} {die_height}}}\n")
        for index, (x, y) in enumerate(origins):
            tcl.write(f"set ::floorplan(part{index}) {{{x} {y}}}\n")

    print(f"floorplan: die {die_width} x {die_height} um, ratio {die_width / die_height:.3f}")
    print(f"floorplan: south strip {south} um, north strip {north} um, channels {channel} um, edges {edge} um")


if __name__ == "__main__":
    main()
