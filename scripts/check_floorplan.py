# Floorplan and scan check of the placed partition
#
# Run as: openroad -python -exit scripts/check_floorplan.py -- --odb PLACED.odb --config flow/tmb_part/config.mk

import argparse
import re
import sys

import odb

BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"
LOADING = "RM_IHPSG13_1P_512x32_c2_bm_bist"
CLOCK_GATE = "sg13g2_slgcp_1"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_LAYER = "TopMetal1"
UTILIZATION_RANGE = (40.0, 54.0)
HALO_UM = 10.0
CHAINS = 4
SOUTH = re.compile(r"^(clk|rst_n|part_id|smp_|ctl_active|scan_en|test_mode|scan_in)")
NORTH = re.compile(r"^(cfg_|ctl_load|ctl_emit|ctl_abort|ctl_map_last|sts_|dst_|tmo_|scan_out)")
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")

failures = []


def check(condition, message):
    status = "pass" if condition else "FAIL"
    print(f"check_floorplan: {status} {message}")
    if not condition:
        failures.append(message)


def um(value, dbu):
    return value / dbu


# Read the database and the flow settings
parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--config", required=True)
args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
settings = {}
for line in open(args.config):
    match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
    if match:
        settings[match.group(1)] = match.group(2).strip()
print(f"check_floorplan: {args.odb}")

# Sort the instances
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and not PHYSICAL.match(inst.getMaster().getName())]
check(len(cells) > 0, f"{len(cells)} standard cells are placed")
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
check(not unplaced, f"every instance is placed ({len(unplaced)} are not)")

# Compute utilization outside the macros
core = block.getCoreArea()
core_area = um(core.dx(), dbu) * um(core.dy(), dbu)
macro_area = sum(um(inst.getBBox().getDX(), dbu) * um(inst.getBBox().getDY(), dbu) for inst in macros)
cell_area = sum(um(inst.getMaster().getWidth(), dbu) * um(inst.getMaster().getHeight(), dbu) for inst in cells)
utilization = 100.0 * cell_area / (core_area - macro_area)
low, high = UTILIZATION_RANGE
check(low <= utilization <= high,
      f"placed utilization {utilization:.1f}% lies in {low:.0f}% to {high:.0f}% "
      f"(cells {cell_area:.0f} um2, core {core_area:.0f} um2, macros {macro_area:.0f} um2)")

# Check the memories and their orientation
banks = sorted((inst for inst in macros if inst.getMaster().getName() == BANK), key=lambda inst: inst.getName())
loading = [inst for inst in macros if inst.getMaster().getName() == LOADING]
check(len(banks) == 4 and len(loading) == 1, f"4 banks and 1 loading memory ({len(banks)} and {len(loading)})")
channel_x = (core.xMin() + core.xMax()) / 2.0


def pin_centre(inst):
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        box = iterm.getBBox()
        xs.append((box.xMin() + box.xMax()) / 2.0)
    return sum(xs) / len(xs) if xs else None


for inst in banks + loading:
    box = inst.getBBox()
    upright = box.getDY() > box.getDX()
    check(upright, f"{inst.getName()} is rotated, {um(box.getDX(), dbu):.1f} x {um(box.getDY(), dbu):.1f} um "
          f"({inst.getOrient()})")
for inst in banks:
    box = inst.getBBox()
    centre = (box.xMin() + box.xMax()) / 2.0
    pins = pin_centre(inst)
    west = centre < channel_x
    facing = pins is not None and ((pins > centre) if west else (pins < centre))
    check(facing, f"{inst.getName()} stands on the {'west' if west else 'east'} side with its pins toward the channel")
if loading and banks:
    box = loading[0].getBBox()
    inside = all(box.xMin() >= bank.getBBox().xMax() or box.xMax() <= bank.getBBox().xMin() for bank in banks)
    north = box.yMax() >= max(bank.getBBox().yMax() for bank in banks) - 5 * dbu
    check(inside and north, f"{loading[0].getName()} sits in the channel at its north end")

# Check the keep-outs around every macro
halo = int(HALO_UM * dbu)
for inst in macros:
    box = inst.getBBox()
    intruders = [cell.getName() for cell in cells
                 if cell.getBBox().xMax() > box.xMin() - halo and cell.getBBox().xMin() < box.xMax() + halo
                 and cell.getBBox().yMax() > box.yMin() - halo and cell.getBBox().yMin() < box.yMax() + halo]
    check(not intruders, f"no cell within {HALO_UM:.0f} um of {inst.getName()} ({len(intruders)} found)")
for first in range(len(macros)):
    for second in range(first + 1, len(macros)):
        a = macros[first].getBBox()
        b = macros[second].getBBox()
        apart = a.xMax() <= b.xMin() or b.xMax() <= a.xMin() or a.yMax() <= b.yMin() or b.yMax() <= a.yMin()
        check(apart, f"{macros[first].getName()} and {macros[second].getName()} do not overlap")

# Check the pin sides
die = block.getDieArea()
edge = int(1.0 * dbu)
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    box = bterm.getBBox()
    if NORTH.match(name):
        wanted, placed = "north", box.yMax() >= die.yMax() - edge
    elif SOUTH.match(name):
        wanted, placed = "south", box.yMin() <= die.yMin() + edge
    else:
        check(False, f"pin {name} belongs to no edge group")
        continue
    if not placed:
        check(False, f"pin {name} on the {wanted} edge")
south = sum(1 for bterm in block.getBTerms() if SOUTH.match(bterm.getName()))
north = sum(1 for bterm in block.getBTerms() if NORTH.match(bterm.getName()))
check(not any("pin " in failure for failure in failures), f"{south} south and {north} north pins on their edges")

# Check the routing layers of the flow
top = settings.get("MAX_ROUTING_LAYER", "")
bottom = settings.get("MIN_ROUTING_LAYER", "")
check(top in LAYERS and LAYERS.index(top) <= LAYERS.index(TOP_LAYER),
      f"signal routing ends at {top or 'an unset layer'}, at or below {TOP_LAYER}")
check(bottom in LAYERS and LAYERS.index(bottom) <= LAYERS.index(top or TOP_LAYER),
      f"signal routing starts at {bottom or 'an unset layer'}")

# Trace the scan enable through buffers
scan_en = block.findBTerm("scan_en")
enable_nets = set()
if scan_en is not None and scan_en.getNet() is not None:
    pending = [scan_en.getNet()]
    while pending:
        net = pending.pop()
        if net.getName() in enable_nets:
            continue
        enable_nets.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and BUFFERS.match(inst.getMaster().getName()):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
gates = [inst for inst in block.getInsts() if inst.getMaster().getName() == CLOCK_GATE]
stray = [inst.getName() for inst in gates
         if inst.findITerm("SCE").getNet() is None or inst.findITerm("SCE").getNet().getName() not in enable_nets]
check(len(gates) > 0 and not stray, f"SCE of all {len(gates)} clock gates on scan_en ({len(stray)} elsewhere"
      + (f", first {stray[0]}" if stray else "") + ")")

# Trace every chain from scan_in to scan_out
# A chain link may pass a buffer tree that also drives functional loads, so each link follows every
# buffer from the driving net and must reach exactly one scan input or the chain's scan_out.
scan_flops = {inst.getName() for inst in block.getInsts() if inst.findITerm("SCD") is not None}
plain_flops = [inst.getName() for inst in block.getInsts()
               if inst.findITerm("SCD") is None and inst.findITerm("CLK") is not None
               and inst.getMaster().getName().startswith("sg13g2_df")]
check(not plain_flops, f"every flip-flop is a scan flip-flop ({len(plain_flops)} are not)")


def link_targets(start, port_net_name):
    flops = []
    reaches_port = False
    pending = [start]
    visited = set()
    while pending:
        net = pending.pop()
        if net.getName() in visited:
            continue
        visited.add(net.getName())
        if net.getName() == port_net_name:
            reaches_port = True
        for iterm in net.getITerms():
            if iterm.getMTerm().getName() == "SCD":
                flops.append(iterm.getInst())
            elif iterm.isInputSignal() and BUFFERS.match(iterm.getInst().getMaster().getName()):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return flops, reaches_port


seen = set()
lengths = []
for chain in range(CHAINS):
    port_in = block.findBTerm(f"scan_in[{chain}]")
    port_out = block.findBTerm(f"scan_out[{chain}]")
    if port_in is None or port_out is None or port_in.getNet() is None or port_out.getNet() is None:
        check(False, f"chain {chain} has both ports")
        continue
    net = port_in.getNet()
    length = 0
    ended = False
    while net is not None and length <= len(scan_flops):
        flops, reaches_port = link_targets(net, port_out.getNet().getName())
        if reaches_port and not flops:
            ended = True
            break
        if len(flops) != 1 or reaches_port or flops[0].getName() in seen:
            break
        seen.add(flops[0].getName())
        length += 1
        net = flops[0].findITerm("Q").getNet()
    check(ended, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] through {length} flip-flops")
    lengths.append(length)
check(len(seen) == len(scan_flops), f"all {len(scan_flops)} scan flip-flops lie on a chain ({len(seen)} traced)")
if lengths:
    check(max(lengths) - min(lengths) <= 1, f"chains are balanced ({min(lengths)} to {max(lengths)} flip-flops)")

# Report
if failures:
    print(f"check_floorplan: FAIL, {len(failures)} failed")
    sys.exit(1)
print("check_floorplan: PASS")
