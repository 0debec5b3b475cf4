# Port partition regions

import os
import re

import odb
from openroad import Design, Tech

out = os.environ["BUILD_DIR"]
edge_margin = 1.0
center_gap = 14.0
lane_height = 14.0

tech = Tech()
design = Design(tech)
design.readDb(f"{out}/pdn.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
width = die.dx() / dbu
height = die.dy() / dbu
lane_width = (width - 2 * edge_margin - center_gap) / 4


def lane_start(lane):
    start = edge_margin + lane * lane_width
    return start + center_gap if lane >= 2 else start


def lane_patterns(lane):
    """Capture, framing and FIFO write side of one lane."""
    return [f"g_lane[{lane}].u_lane_rx.*",
            f"g_lane[{lane}].u_fifo.storage*",
            f"g_lane[{lane}].u_fifo.write_*",
            f"g_lane[{lane}].u_fifo.u_write_sync.async_in*",
            f"g_lane[{lane}].u_fifo.u_read_sync.*"]


def output_registers(lane):
    """The registers behind a lane's transmit pins, with any inverter or buffer between."""
    found = []
    for term in block.getBTerms():
        if not re.fullmatch(rf"tx_lane{lane}\[\d+\]", term.getName()):
            continue
        net = term.getNet()
        for _ in range(3):
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers:
                break
            inst = drivers[0].getInst()
            found.append(inst)
            if inst.getMaster().isSequential():
                break
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
            if len(inputs) != 1:
                break
            net = inputs[0].getNet()
    return found


def matcher(patterns):
    """One expression for names in which * is the only wildcard."""
    return re.compile("|".join("".join(".*" if char == "*" else re.escape(char) for char in pattern)
                               for pattern in patterns) + "$")


# Lane columns over their own pins
# The receive and TX buffers get no region, because the placer keeps every other cell out of one
# and their rxq and txq pins already hold them to the north edge.
groups = [(f"lane{lane}", lane_patterns(lane), output_registers(lane),
           (lane_start(lane), 0.0, lane_start(lane) + lane_width, lane_height))
          for lane in range(4)]


def clip(box):
    x0, y0, x1, y1 = (int(round(value * dbu)) for value in box)
    return (max(x0, core.xMin()), max(y0, core.yMin()), min(x1, core.xMax()), min(y1, core.yMax()))


# Make one inclusive region and group each, with its cells by name
instances = [(inst.getName().replace("\\", ""), inst) for inst in block.getInsts()
             if not inst.getMaster().getType().startswith(("ENDCAP", "CORE_WELLTAP"))]
for name, patterns, extra, box in groups:
    region = odb.dbRegion_create(block, name)
    region.setRegionType("INCLUSIVE")
    odb.dbBox_create(region, *clip(box))
    group = odb.dbGroup_create(region, name)
    expression = matcher(patterns)
    members = [inst for inst_name, inst in instances if expression.match(inst_name)]
    members += [inst for inst in extra if inst not in members]
    for inst in members:
        group.addInst(inst)
    x0, y0, x1, y1 = box
    print(f"regions: {name:8s} {len(members):6d} cells in {x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f} um")
    if not members:
        raise SystemExit(f"regions: {name} matches no cell")

design.writeDb(f"{out}/regions.odb")
