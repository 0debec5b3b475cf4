# Top level grid over the bank cluster

import os
import re

import odb
from openroad import Design, Tech

out = os.environ["BUILD_DIR"]
wide = float(os.environ["CLUSTER_STRAP_WIDTH"])

tech = Tech()
design = Design(tech)
design.readDb(f"{out}/pdn.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
half = int(round(wide * dbu / 2))

# Find the bank cluster from its SRAMs
boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName().startswith("fakeram")]
cluster = odb.Rect(min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
                   max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))
print(f"regions: bank cluster {cluster.xMin() / dbu:.3f} to {cluster.xMax() / dbu:.3f} um")

# Widen the M8 and M9 straps where they cross the cluster
# The SRAMs draw about 1.8 W/mm2 against well under 1 W/mm2 elsewhere, so only there do the top
# layers carry enough current to matter. A wider shape goes over each strap, centered on it.
widened = {"M8": 0, "M9": 0}
for net in block.getNets():
    if not net.isSpecial():
        continue
    for wire in net.getSWires():
        for box in list(wire.getWires()):
            if box.isVia():
                continue
            layer = box.getTechLayer()
            name = layer.getName()
            if name == "M9":
                center = (box.xMin() + box.xMax()) // 2
                if not cluster.xMin() <= center <= cluster.xMax():
                    continue
                odb.dbSBox_create(wire, layer, center - half, box.yMin(), center + half, box.yMax(), "STRIPE")
            elif name == "M8":
                center = (box.yMin() + box.yMax()) // 2
                x0 = max(box.xMin(), cluster.xMin())
                x1 = min(box.xMax(), cluster.xMax())
                if x1 <= x0:
                    continue
                odb.dbSBox_create(wire, layer, x0, center - half, x1, center + half, "STRIPE")
            else:
                continue
            widened[name] += 1
print(f"regions: widened {widened['M8']} M8 and {widened['M9']} M9 straps to {wide:.3f} um over the cluster")

# Keep the placer's cells out of the channels between the SRAMs of a pair, where their pins face
# each other. With cells there, global routing overflowed 6,871 times, nearly all of it in and
# beside the bank cluster's middle, on the banks' read data and the read crossbar (run T5). A soft
# blockage still lets repair buffers in.
srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("fakeram")),
               key=lambda inst: inst.getBBox().xMin())
channels = 0
for west, east in zip(srams[0::2], srams[1::2]):
    x0 = west.getBBox().xMax()
    x1 = east.getBBox().xMin()
    if x1 <= x0:
        raise SystemExit(f"regions: {west.getName()} and {east.getName()} leave no channel")
    y0 = min(west.getBBox().yMin(), east.getBBox().yMin())
    y1 = max(west.getBBox().yMax(), east.getBBox().yMax())
    blockage = odb.dbBlockage_create(block, x0, y0, x1, y1)
    blockage.setSoft()
    channels += 1
    print(f"regions: soft blockage over the channel from {x0 / dbu:.3f} to {x1 / dbu:.3f} um, "
          f"{y0 / dbu:.3f} to {y1 / dbu:.3f} um")
if channels != len(srams) // 2:
    raise SystemExit(f"regions: {channels} channels for {len(srams)} SRAMs")

# Region groups by name
def make_region(name, box, members):
    x0, y0, x1, y1 = box
    if y1 <= y0:
        print(f"regions: {name} left out")
        return
    region = odb.dbRegion_create(block, name)
    region.setRegionType("INCLUSIVE")
    odb.dbBox_create(region, x0, y0, x1, y1)
    group = odb.dbGroup_create(region, name)
    for inst in members:
        group.addInst(inst)
    print(f"regions: {name} {len(members)} cells in {x0 / dbu:.1f} {y0 / dbu:.1f} {x1 / dbu:.1f} {y1 / dbu:.1f} um")
    if not members:
        raise SystemExit(f"regions: {name} matches no cell")


core = block.getCoreArea()

# Put the read crossbar's first stage just above the bank cluster, so that each SRAM output
# reaches its select registers over a short wire. In runs T10 and T11 those outputs ran to
# registers placed towards the ports, over about 100 fF and 500 to 840 ps of wire.
select_height = int(round(float(os.environ["READ_SELECT_HEIGHT"]) * dbu))
select = [inst for inst in block.getInsts()
          if inst.getName().replace("\\", "").startswith("u_read_xbar/select_update_q[")]
make_region("read_select", (cluster.xMin(), cluster.yMax(), cluster.xMax(),
                            min(cluster.yMax() + select_height, core.yMax())), select)


# Registers that drive a port through buffers and inverters alone
def port_registers(pattern):
    found = []
    for term in block.getBTerms():
        if not re.fullmatch(pattern, term.getName()) or term.getNet() is None:
            continue
        net = term.getNet()
        for _ in range(8):
            driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
            if driver is None:
                break
            inst = driver.getInst()
            master = inst.getMaster().getName()
            if not re.match(r"(BUF|INV|HB)", master):
                if re.match(r"(DFF|SDF)", master) and inst not in found:
                    found.append(inst)
                break
            net = next(iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal())
    return found


# Keep the host port's output registers in a band along the north edge, where their pins are (run
# T7: 17 host_out_update endpoints missed by up to 34 ps over the wire from the bank cluster). The
# band runs the core's width because the placer counts the channels' soft blockages (about
# 7,090 um2) into the fixed area of every region, and diverges on a region smaller than that.
host_depth = int(round(float(os.environ["HOST_OUTPUT_DEPTH"]) * dbu))
make_region("host_output", (core.xMin(), core.yMax() - host_depth, core.xMax(), core.yMax()),
            port_registers(r"host_out_.*"))

design.writeDb(f"{out}/regions.odb")
