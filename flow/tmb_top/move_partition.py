# Copy of a top database with one partition moved
#
# Run as: openroad -python -exit flow/tmb_top/move_partition.py -- --odb IN.odb --instance NAME --dx UM --out OUT.odb

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--instance", required=True)
parser.add_argument("--dx", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:])

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()

# Move the partition east by dx, releasing it from its fixed place first
inst = block.findInst(args.instance)
x, y = inst.getLocation()
inst.setPlacementStatus("PLACED")
inst.setLocation(x + round(args.dx * block.getDbUnitsPerMicron()), y)
print(f"move_partition: {args.instance} moved {args.dx} um east")

odb.write_db(db, args.out)
