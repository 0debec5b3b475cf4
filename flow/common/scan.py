# Scan flop swap

import collections
import os
import re
import sys

import odb

from openroad import Design, Tech

design_name = os.environ["DESIGN"]
out = os.environ["BUILD_DIR"]
enable_port = os.environ.get("SCAN_ENABLE", "scan_en")

# Read the kit and the netlist
tech = Tech()
for lef in [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readVerilog(f"{out}/synth.v")
design.link(design_name)
block = design.getBlock()
db = tech.getDB()

# Find the scan enable
enable_term = block.findBTerm(enable_port)
if enable_term is None:
    sys.exit(f"scan: no port {enable_port}")
enable_net = enable_term.getNet()
print(f"scan: enable net {enable_net.getName()}")

# Swap every plain rising-edge flop for its scan twin
# DFFASRHQN (the reset synchronizers) and DFFHQx4 have no twin and are left alone.
pattern = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")
swapped = collections.Counter()
kept = collections.Counter()
for inst in list(block.getInsts()):
    master = inst.getMaster()
    match = pattern.match(master.getName())
    if not match:
        if master.isSequential():
            kept[master.getName()] += 1
        continue
    twin_name = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    twin = db.findMaster(twin_name)
    if twin is None:
        sys.exit(f"scan: no master {twin_name}")
    # Replace the cell under its own name, since the twin has two more pins
    name = inst.getName()
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, twin, name)
    for pin, net in nets.items():
        if net is not None:
            scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(enable_net)

    # Tie SI to the flop's own QN until chains are stitched by location
    scan_flop.findITerm("SI").connect(nets["QN"])
    swapped[twin_name] += 1

# Report the result
for name, count in sorted(swapped.items()):
    print(f"scan: swapped {count:6d} to {name}")
for name, count in sorted(kept.items()):
    print(f"scan: kept    {count:6d} {name}")
print(f"scan: {sum(swapped.values())} scan flops, {sum(kept.values())} other sequential cells")

design.evalTclString(f"write_verilog {out}/scan.v")
design.writeDb(f"{out}/scan.odb")
