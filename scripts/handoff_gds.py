#!/usr/bin/env python3
# Partitions and memories in a hand-off GDS

import argparse
import re
import sys

import klayout.db as kdb


def say(text):
    print(f"handoff_gds: {text}", flush=True)


def placements(layout, cell, target, counted):
    """Placements of target anywhere below cell, array members counted one by one"""
    if cell.cell_index() in counted:
        return counted[cell.cell_index()]
    total = 0
    for instance in cell.each_inst():
        child = instance.cell_index
        inside = 1 if child == target else placements(layout, layout.cell(child), target, counted)
        total += instance.size() * inside
    counted[cell.cell_index()] = total
    return total


def lef_sizes(path):
    text = open(path).read()
    return {name: (float(width), float(height))
            for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE (\S+) BY (\S+) ;", text, re.M | re.S)}


def own_shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell", action="append", default=[], metavar="NAME=COUNT",
                        help="a cell that must be placed COUNT times below the top and hold layout")
    parser.add_argument("--lef", action="append", default=[], help="an abstract whose size the cell's extent must match")
    args = parser.parse_args()

    # Read the layout and find its top cell
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None or not top.is_top():
        say(f"{args.gds}: {args.top} is {'absent' if top is None else 'not a top cell'}")
        say("FAIL")
        sys.exit(1)
    say(f"{args.gds}: top {args.top}, {layout.cells()} cells")

    # Count each cell's placements and check that it holds layout of its own
    # A cell written from an abstract alone, or one that is only referenced, holds no shapes.
    failed = 0
    for item in args.cell:
        name, expected = item.split("=")
        cell = layout.cell(name)
        if cell is None:
            say(f"{name}: no such cell")
            failed += 1
            continue
        found = placements(layout, top, cell.cell_index(), {})
        shapes = own_shapes(layout, cell)
        children = sum(1 for _ in cell.each_inst())
        empty = cell.is_empty() or (shapes == 0 and children == 0)
        verdict = "ok" if found == int(expected) and not empty else "wrong"
        failed += verdict != "ok"
        say(f"{name}: {found} placements (expected {expected}), {shapes} shapes and {children} instances of its own,"
            f" {cell.dbbox().width():.2f} x {cell.dbbox().height():.2f} um  {verdict}")

    # Match the extent of each abstract's cell
    for path in args.lef:
        for name, (width, height) in lef_sizes(path).items():
            cell = layout.cell(name)
            extent = cell.dbbox() if cell else kdb.DBox()
            verdict = "ok" if cell and abs(extent.width() - width) < 0.005 and abs(extent.height() - height) < 0.005 else "wrong"
            failed += verdict != "ok"
            say(f"{name}: extent {extent.width():.2f} x {extent.height():.2f} um, abstract {width:.2f} x {height:.2f} um  {verdict}")
    say("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
