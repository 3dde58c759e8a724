#!/usr/bin/env python3
# Partition outline from the first synthesis

import argparse
import math
import os
import re
import sys

PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_LEF = PDK + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{}.lef"
STDCELL_LIB = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"
LOADING = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def macro_size(name):
    with open(SRAM_LEF.format(name)) as lef:
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
    return float(found.group(1)), float(found.group(2))


def cell_areas(path):
    areas = {}
    name = None
    with open(path) as lib:
        for line in lib:
            cell = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if cell:
                name = cell.group(1)
            area = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if area and name and name not in areas:
                areas[name] = float(area.group(1))
    return areas


def synth_counts(path):
    counts = {}
    with open(path) as stat:
        text = stat.read()
    last = text.rsplit("=== tmb_part ===", 1)[-1]
    for count, cell in re.findall(r"^\s+(\d+)\s+\S+\s+(\w+)\s*$", last, re.M):
        counts[cell] = int(count)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True, help="synth_stat.txt of the first synthesis")
    parser.add_argument("--ties", type=int, default=0, help="tie cells that the floorplan adds")
    parser.add_argument("--floorplan-log", help="2_1_floorplan.log, to count the tie cells from")
    parser.add_argument("--growth", type=float, default=0.20, help="area added by tree and repair")
    parser.add_argument("--final-area", type=float, help="cell area measured at a final layout, fill excluded, in um2")
    parser.add_argument("--utilization", type=float, default=0.54)
    parser.add_argument("--margin", type=float, default=17.5)
    parser.add_argument("--width", type=float, default=905.28, help="partition width kept for the top's row")
    parser.add_argument("--bank-gap", type=float, default=2 * ROW_HEIGHT)
    args = parser.parse_args()

    if args.floorplan_log:
        with open(args.floorplan_log) as log:
            args.ties = sum(int(n) for n in re.findall(r"RSZ-0042\] Inserted (\d+) tie", log.read()))

    areas = cell_areas(STDCELL_LIB)
    counts = synth_counts(args.stat)

    # Cell area at synthesis, with and without buffers
    logic = {cell: n for cell, n in counts.items() if cell in areas}
    buffers = {cell: n for cell, n in logic.items() if re.match(r"sg13g2_buf_\d+$", cell)}
    cells_all = sum(logic.values())
    area_all = sum(areas[cell] * n for cell, n in logic.items())
    cells_bare = cells_all - sum(buffers.values())
    area_bare = area_all - sum(areas[cell] * n for cell, n in buffers.items())

    # Scan flops and tie cells
    flops = {cell: n for cell, n in logic.items() if cell in SCAN_TWINS}
    scan = sum((areas[SCAN_TWINS[cell]] - areas[cell]) * n for cell, n in flops.items())
    ties = args.ties * areas["sg13g2_tiehi"]
    start = area_bare + scan + ties
    final = start * (1.0 + args.growth)

    # Take the growth from a final layout where one exists
    # Tree, hold buffers and diodes grew a first layout by 28%, not the 20% assumed from synthesis.
    if args.final_area:
        args.growth = args.final_area / start - 1.0
        final = args.final_area

    # Free area and macro footprints
    bank_width, bank_height = macro_size(BANK)
    loading_width, loading_height = macro_size(LOADING)
    macros = 4 * bank_width * bank_height + loading_width * loading_height
    free = final / args.utilization
    core = free + macros

    # Outline at the given width, with margins on the site grid
    margin_x = math.ceil(args.margin / SITE_WIDTH) * SITE_WIDTH
    margin_y = math.ceil(args.margin / ROW_HEIGHT) * ROW_HEIGHT
    core_width = args.width - 2 * margin_x
    core_height = math.ceil(core / core_width / ROW_HEIGHT) * ROW_HEIGHT
    stack = 2 * bank_width + args.bank_gap
    height = core_height + 2 * margin_y
    channel = core_width - 2 * bank_height

    rows = [
        ("cells at synthesis", f"{cells_all}", f"{area_all:,.0f}"),
        ("without buffers", f"{cells_bare}", f"{area_bare:,.0f}"),
        ("scan flops", f"{sum(flops.values())}", f"+{scan:,.0f}"),
        ("tie cells", f"{args.ties}", f"+{ties:,.0f}"),
        ("tree and repair", f"{args.growth:.0%}", f"+{final - start:,.0f}"),
        ("final cell area", "", f"{final:,.0f}"),
        ("free core area", f"at {args.utilization:.0%}", f"{free:,.0f}"),
        ("macro footprints", "5", f"{macros:,.0f}"),
        ("core area", "", f"{core:,.0f}"),
        ("core", f"{core_width:.2f} x {core_height:.2f}", f"{core_width * core_height:,.0f}"),
        ("bank stack", f"{stack:.2f}", ""),
        ("north strip", f"{core_height - stack:.2f}", ""),
        ("channel", f"{channel:.2f}", ""),
        ("partition", f"{args.width:.2f} x {height:.2f}", ""),
    ]
    for name, value, area in rows:
        print(f"{name:20s} {value:>20s} {area:>12s}")
    if core_height < stack:
        sys.exit("outline: the banks do not fit")


if __name__ == "__main__":
    main()
