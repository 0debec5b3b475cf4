# Floorplan

import math
import os

import odb
from openroad import Design, Tech

out = os.environ["BUILD_DIR"]
platform = os.environ["PLATFORM_DIR"]
utilization = float(os.environ["CORE_UTILIZATION"]) / 100
aspect = float(os.environ["CORE_ASPECT"])
margin_x, margin_y = (float(value) for value in os.environ["CORE_MARGIN"].split())
site_name = "asap7sc7p5t"
row_height = 0.27
site_width = 0.054

# Read the scan netlist
tech = Tech()
design = Design(tech)
design.readDb(f"{out}/scan.odb")
design.evalTclString(f"set_thread_count {os.environ['THREADS']}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * dbu))


def keepout_boxes(width, height):
    """Keep-outs in um, from expressions in the die's width W and height H."""
    numbers = os.environ.get("KEEPOUTS", "").split()
    values = [eval(number, {"W": width, "H": height}) for number in numbers]
    return [values[index:index + 4] for index in range(0, len(values), 4)]


# Sum the cell area
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area
print(f"floorplan: {len(block.getInsts())} instances, cell area {cell_area:.1f} um2, "
      f"macro area {macro_area:.1f} um2")

# Size the core from the utilization target, or take a fixed die
if os.environ.get("DIE_SIZE"):
    die_width, die_height = (float(value) for value in os.environ["DIE_SIZE"].split())
    core_width = die_width - 2 * margin_x
    core_height = die_height - 2 * margin_y
else:
    keepout_estimate = float(os.environ.get("KEEPOUT_AREA", "0"))
    core_area = (cell_area + macro_area) / utilization + keepout_estimate
    core_height = math.sqrt(core_area * aspect)
    core_width = core_area / core_height
    core_height = math.ceil(core_height / row_height) * row_height
    core_width = math.ceil(core_width / site_width) * site_width
    die_width = core_width + 2 * margin_x
    die_height = core_height + 2 * margin_y
print(f"floorplan: core {core_width:.3f} x {core_height:.3f} um = {core_width * core_height:.1f} um2, "
      f"die {die_width:.3f} x {die_height:.3f} um")

# Make the die, rows and tracks
design.evalTclString(
    f"initialize_floorplan -site {site_name} -die_area {{0 0 {die_width} {die_height}}} "
    f"-core_area {{{margin_x} {margin_y} {margin_x + core_width} {margin_y + core_height}}}")
design.evalTclString(f"source {platform}/openRoad/make_tracks.tcl")

# Cut the keep-outs out of rows, placement and the lower metals
keepouts = keepout_boxes(die_width, die_height)
blocked_layers = os.environ.get("KEEPOUT_LAYERS", "").split()
keepout_core_area = 0.0
for index, (x0, y0, x1, y1) in enumerate(keepouts):
    box = odb.Rect(um(x0), um(y0), um(x1), um(y1))
    odb.dbBlockage_create(block, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for name in blocked_layers:
        layer = tech.getDB().getTech().findLayer(name)
        odb.dbObstruction_create(block, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    core = block.getCoreArea()
    overlap_x = max(0, min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin()))
    overlap_y = max(0, min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin()))
    keepout_core_area += overlap_x * overlap_y / dbu / dbu

    # Split each row that crosses the keep-out, leaving whole sites on both sides
    for row in list(block.getRows()):
        row_box = row.getBBox()
        if row_box.yMax() <= box.yMin() or row_box.yMin() >= box.yMax():
            continue
        if row_box.xMax() <= box.xMin() or row_box.xMin() >= box.xMax():
            continue
        site = row.getSite()
        pitch = row.getSpacing()
        name = row.getName()
        origin_x, origin_y = row.getOrigin()
        orient = row.getOrient()
        west_sites = max(0, (box.xMin() - origin_x) // pitch)
        east_start = origin_x + -(-(box.xMax() - origin_x) // pitch) * pitch
        east_sites = max(0, (row_box.xMax() - east_start) // pitch)
        odb.dbRow_destroy(row)
        if west_sites > 0:
            odb.dbRow_create(block, f"{name}_west{index}", site, origin_x, origin_y, orient,
                             "HORIZONTAL", west_sites, pitch)
        if east_sites > 0:
            odb.dbRow_create(block, f"{name}_east{index}", site, east_start, origin_y, orient,
                             "HORIZONTAL", east_sites, pitch)
    print(f"floorplan: keep-out {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} um, layers {' '.join(blocked_layers)}")

# Place taps and end caps on every row, the rows beside keep-outs included
tap_cell = os.environ["TAP_CELL"]
halo_x, halo_y = os.environ.get("TAP_HALO", "2 2").split()
design.evalTclString(f"tapcell -distance {os.environ['TAP_DISTANCE']} "
                     f"-tapcell_master {tap_cell} -endcap_master {tap_cell} "
                     f"-halo_width_x {halo_x} -halo_width_y {halo_y}")

# Report the utilization over the core less the keep-outs
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
taps = [inst for inst in block.getInsts() if inst.getMaster().getName() == tap_cell]
tap_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in taps) / dbu / dbu
free_area = core_area - keepout_core_area
print(f"floorplan: {len(taps)} taps and end caps, {tap_area:.1f} um2")
print(f"floorplan: core {core_area:.1f} um2, keep-outs {keepout_core_area:.1f} um2 of it")
print(f"floorplan: utilization {100 * (cell_area + macro_area) / free_area:.1f}% of the core less keep-outs, "
      f"{100 * (cell_area + macro_area + tap_area) / free_area:.1f}% with taps")

design.writeDb(f"{out}/floorplan_rows.odb")
