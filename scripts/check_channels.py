# Channels between the partitions
#
# Run as: openroad -python -exit scripts/check_channels.py -- --odb TOP.odb

import argparse
import sys

import odb

CHANNEL_MAX_UM = 30.0
PARTITIONS = 4

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:])

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
print(f"check_channels: {args.odb}")

# Sort the partitions west to east
parts = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "tmb_part"),
               key=lambda inst: inst.getBBox().xMin())
failures = []
if len(parts) != PARTITIONS:
    failures.append(f"{len(parts)} partitions, expected {PARTITIONS}")

# Measure each channel and the rows the partitions stand in
for west, east in zip(parts, parts[1:]):
    west_box, east_box = west.getBBox(), east.getBBox()
    channel = (east_box.xMin() - west_box.xMax()) / dbu
    level = (east_box.yMin() - west_box.yMin()) / dbu
    print(f"check_channels: {west.getName()} to {east.getName()} {channel:.3f} um, rows offset {level:.3f} um")
    if not 0.0 < channel <= CHANNEL_MAX_UM:
        failures.append(f"channel {west.getName()} to {east.getName()} is {channel:.3f} um")
    if level != 0.0:
        failures.append(f"{east.getName()} stands {level:.3f} um off the row of {west.getName()}")

for failure in failures:
    print(f"check_channels: FAIL {failure}")
if failures:
    sys.exit(1)
print(f"check_channels: PASS, every channel within {CHANNEL_MAX_UM} um")
