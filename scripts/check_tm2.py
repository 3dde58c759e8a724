#!/usr/bin/env python3
"""TopMetal2 wide-line spacing on a GDS"""

import argparse
import sys

import klayout.db as kdb

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def widest(metal, dbu):
    # Find the widest line by shrinking until nothing is left
    low, high = 0, 1
    while not metal.sized(-high).is_empty():
        low, high = high, high * 2
    while high - low > 1:
        middle = (low + high) // 2
        if metal.sized(-middle).is_empty():
            high = middle
        else:
            low = middle
    return 2 * high * dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    # Read the TopMetal2 shapes of the whole hierarchy
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"check_tm2: FAIL no cell {args.top} in {args.gds}")
        return 1
    dbu = layout.dbu
    index = layout.find_layer(*TOPMETAL2)
    metal = kdb.Region(top.begin_shapes_rec(index)) if index is not None else kdb.Region()
    metal.merge()
    if metal.is_empty():
        print(f"check_tm2: FAIL no TopMetal2 in {args.top}")
        return 1
    print(f"check_tm2: {args.gds}, {metal.count()} TopMetal2 polygons, widest line {widest(metal, dbu):.3f} um")

    # Keep the parts wider than the limit, as the kit defines them
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    print(f"check_tm2: {wide.count()} parts wider than {WIDE_UM} um")

    # Measure the space beside each wide part where the parallel run exceeds the limit
    # Shielding stays off, because with it on the wide part's own outline hides its neighbours.
    markers = metal.separation_check(wide, round(SPACE_UM / dbu), False, kdb.Metrics.Euclidian,
                                     None, round(RUN_UM / dbu) + 1, None, False)
    for pair in list(markers.each())[:20]:
        first = pair.first.transformed(kdb.CplxTrans(dbu))
        print(f"check_tm2: {pair.distance() * dbu:.3f} um at {first}")
    if markers.count():
        print(f"check_tm2: FAIL {markers.count()} edge pairs under {SPACE_UM} um beside a line wider than "
              f"{WIDE_UM} um over more than {RUN_UM} um")
        return 1
    print("check_tm2: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
