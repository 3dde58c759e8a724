#!/usr/bin/env python3
# Copy of a GDS with one placement removed

import argparse

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Delete the first placement of the cell in the top
    layout = kdb.Layout()
    layout.read(args.gds)
    target = layout.cell(args.cell).cell_index()
    instance = next(instance for instance in layout.cell(args.top).each_inst() if instance.cell_index == target)
    print(f"handoff_damage: removing {args.cell} at {instance.dtrans} from {args.top}", flush=True)
    instance.delete()
    layout.write(args.out)
    print(f"handoff_damage: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
