#!/usr/bin/env python3
"""TopMetal2 lines that break TM2.bR"""

import argparse

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Draw two 6 um lines 4 um apart over 100 um, and a third 6 um from the second
layout = kdb.Layout()
layout.dbu = 0.001
cell = layout.create_cell("tm2_close")
metal = layout.layer(134, 0)
for bottom in (0.0, 10.0, 22.0):
    cell.shapes(metal).insert(kdb.DBox(0.0, bottom, 100.0, bottom + 6.0))
layout.write(args.out)
print(f"tm2_sample: wrote {args.out}")
