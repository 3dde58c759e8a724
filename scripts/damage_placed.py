# Damaged copy of a placed database for the floorplan check
#
# Run as: openroad -python -exit scripts/damage_placed.py -- --odb IN.odb --out OUT.odb

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:])

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()

# Tie one clock gate's test enable to a net of its own, as synthesis leaves it
gate = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_slgcp_1")
sce = gate.findITerm("SCE")
sce.disconnect()
sce.connect(odb.dbNet_create(block, "damaged_sce"))
print(f"damage_placed: SCE of {gate.getName()} moved off scan_en")

odb.write_db(db, args.out)
