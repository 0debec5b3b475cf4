# Placed design report

import collections
import os
import re
import sys

from openroad import Design, Tech

out = os.environ["BUILD_DIR"]
stage = sys.argv[1] if len(sys.argv) > 1 else "placed"

tech = Tech()
design = Design(tech)
design.readDb(f"{out}/{stage}.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


# Count cells by kind and threshold voltage
physical_types = ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER")
by_vt = collections.Counter()
area_by_vt = collections.Counter()
tap_area = 0.0
macro_area = 0.0
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macro_area += area(master)
        continue
    if master.getType() in physical_types or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        tap_area += area(master)
        continue
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master.getName())
    vt = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}[match.group(1)] if match else "other"
    by_vt[vt] += 1
    area_by_vt[vt] += area(master)
    cells += 1

# Measure the core less the keep-outs
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
keepout_area = 0.0
for blockage in block.getBlockages():
    box = blockage.getBBox()
    overlap_x = max(0, min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin()))
    overlap_y = max(0, min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin()))
    keepout_area += overlap_x * overlap_y / dbu / dbu
cell_area = sum(area_by_vt.values())
free_area = core_area - keepout_area
die = block.getDieArea()

lines = [
    f"design      {block.getName()} ({stage})",
    f"die         {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um",
    f"core        {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, {core_area:.1f} um2",
    f"keep-outs   {keepout_area:.1f} um2 of the core",
    f"cells       {cells} ({cell_area:.1f} um2), taps {tap_area:.1f} um2, macros {macro_area:.1f} um2",
    f"utilization {100 * (cell_area + macro_area) / free_area:.1f}% of the core less keep-outs, "
    f"{100 * (cell_area + macro_area + tap_area) / free_area:.1f}% with taps",
    "",
    "Vt      cells   share   area um2",
]
for vt in ("LVT", "RVT", "SLVT", "SRAM", "other"):
    if by_vt[vt]:
        lines.append(f"{vt:6s} {by_vt[vt]:6d}  {100 * by_vt[vt] / cells:5.1f}%  {area_by_vt[vt]:9.1f}")
text = "\n".join(lines) + "\n"
print(text, end="")
with open(f"{out}/{stage}_cells.rpt", "w") as report:
    report.write(text)

# Write the boxes of cells, keep-outs and pins for the layout picture
with open(f"{out}/{stage}_boxes.txt", "w") as boxes:
    boxes.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        boxes.write(f"keepout {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            box = pin.getBBox()
            boxes.write(f"pin {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    for inst in block.getInsts():
        box = inst.getBBox()
        name = inst.getName().replace("\\", "")
        boxes.write(f"cell {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()} {name}\n")
