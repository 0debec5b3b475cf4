# Top level floorplan

import math
import os

import odb
from openroad import Design, Tech

out = os.environ["BUILD_DIR"]
platform = os.environ["PLATFORM_DIR"]
utilization = float(os.environ["CORE_UTILIZATION"]) / 100
aspect = float(os.environ["CORE_ASPECT"])
margin_x, margin_y = (float(value) for value in os.environ["CORE_MARGIN"].split())
port_lift = float(os.environ["PORT_LIFT"])
port_channel = float(os.environ["PORT_CHANNEL"])
edge_gap_min = float(os.environ["EDGE_GAP_MIN"])
pair_gap = float(os.environ["PAIR_GAP"])
halo = float(os.environ["MACRO_HALO"])
keepout_width, keepout_height = (float(value) for value in os.environ["KEEPOUT_SIZE"].split())
site_name = "asap7sc7p5t"
row_height = 0.27
site_width = 0.054

# Macros go on the M5 track pitch, so that partition and SRAM pins land on the top's tracks.
macro_grid = 0.048

tech = Tech()
for lef in [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDb(f"{out}/scan.odb")
design.evalTclString(f"set_thread_count {os.environ['THREADS']}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * dbu))


def snap(value, pitch):
    return round(value / pitch) * pitch


def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


# Find the partitions and SRAMs by master
ports = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "rua_port"),
               key=lambda inst: inst.getName())
srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("fakeram")),
               key=lambda inst: inst.getName())
if len(ports) != 4 or len(srams) != 8:
    raise SystemExit(f"floorplan: expected 4 partitions and 8 SRAMs, found {len(ports)} and {len(srams)}")
port_width = ports[0].getMaster().getWidth() / dbu
port_height = ports[0].getMaster().getHeight() / dbu
sram_width = srams[0].getMaster().getWidth() / dbu
sram_height = srams[0].getMaster().getHeight() / dbu

# Size the core from the cell and macro area
cell_area = sum(area(inst.getMaster()) for inst in block.getInsts() if not inst.getMaster().isBlock())
macro_area = sum(area(inst.getMaster()) for inst in ports + srams)
keepout_area = len(ports) * keepout_width * keepout_height / 2
core_area = (cell_area + macro_area) / utilization + keepout_area
core_height = math.ceil(math.sqrt(core_area * aspect) / row_height) * row_height
core_width = math.ceil(core_area / core_height / site_width) * site_width
die_width = core_width + 2 * margin_x
die_height = core_height + 2 * margin_y
print(f"floorplan: cells {cell_area:.1f} um2 + macros {macro_area:.1f} um2 "
      f"({len(ports)} x {port_width:.2f} x {port_height:.2f}, {len(srams)} x {sram_width:.2f} x {sram_height:.2f})")
print(f"floorplan: core = {cell_area + macro_area:.1f} / {utilization:.2f} + keep-outs {keepout_area:.1f} "
      f"= {core_area:.1f} um2, aspect {1 / aspect:.1f}:1")
print(f"floorplan: core {core_width:.3f} x {core_height:.3f} um, die {die_width:.3f} x {die_height:.3f} um")

# Make the die, rows and tracks
design.evalTclString(
    f"initialize_floorplan -site {site_name} -die_area {{0 0 {die_width} {die_height}}} "
    f"-core_area {{{margin_x} {margin_y} {margin_x + core_width} {margin_y + core_height}}}")
design.evalTclString(f"source {platform}/openRoad/make_tracks.tcl")

# Share the south row between partitions, channels and the bank cluster
# What is left after the partitions, their channels and the SRAMs widens the four pair channels.
pairs = len(srams) // 2
pair_channel = (core_width - len(ports) * port_width - len(ports) * port_channel - 2 * edge_gap_min
                - (pairs - 1) * pair_gap - len(srams) * sram_width) / pairs
if pair_channel < 4.0:
    raise SystemExit(f"floorplan: pair channels of {pair_channel:.2f} um leave no room for the bank registers")
cluster_width = pairs * (2 * sram_width + pair_channel) + (pairs - 1) * pair_gap
print(f"floorplan: channels {port_channel:.2f} um, pair channels {pair_channel:.2f} um, "
      f"bank cluster {cluster_width:.2f} um wide")

core_x0 = margin_x
base_y = snap(margin_y + port_lift, macro_grid)


def place(inst, x, orient):
    inst.setOrient(orient)
    inst.setLocation(um(snap(x, macro_grid)), um(base_y))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"floorplan: {inst.getName():16s} {orient:3s} at {box.xMin() / dbu:8.3f} {box.yMin() / dbu:7.3f} "
          f"to {box.xMax() / dbu:8.3f} {box.yMax() / dbu:7.3f}")


# Place u_port0 and u_port1 from the west edge
x = core_x0 + edge_gap_min
for inst in ports[:2]:
    place(inst, x, "R0")
    x += port_width + port_channel

# Place the SRAM pairs, pins facing the pair channel and read data pins at the north end
# Unflipped, the read data pins lie along the south 37 um of each macro, and the placer packed the
# read crossbar's select gates among them (2,581 cells in the strip under the SRAMs, run T21). Their
# wires to the other banks then ran over the SRAMs, where M6 is the only free horizontal layer, and
# global routing overflowed there in every run from T21 to T24. Flipped, the read data leaves next
# to the crossbar north of the cluster, and the address, control and clock pins face the strip.
for pair in range(pairs):
    west, east = srams[2 * pair], srams[2 * pair + 1]
    place(west, x, "R180")
    x += sram_width + pair_channel
    place(east, x, "MX")
    x += sram_width + pair_gap
cluster_x1 = x - pair_gap

# Place u_port2 and u_port3 towards the east edge
x = cluster_x1 + port_channel
for inst in ports[2:]:
    place(inst, x, "R0")
    x += port_width + port_channel

# Keep cells and wires below M5 out of each partition's keep-out where it reaches into the top
keepouts = []
blocked_layers = os.environ["KEEPOUT_LAYERS"].split()
for inst in ports:
    box = inst.getBBox()
    center = (box.xMin() + box.xMax()) // 2
    keepout = odb.Rect(center - um(keepout_width / 2), box.yMin() - um(keepout_height / 2),
                       center + um(keepout_width / 2), box.yMin())
    keepouts.append(keepout)
    odb.dbBlockage_create(block, keepout.xMin(), keepout.yMin(), keepout.xMax(), keepout.yMax())
    for name in blocked_layers:
        layer = tech.getDB().getTech().findLayer(name)
        odb.dbObstruction_create(block, layer, keepout.xMin(), keepout.yMin(), keepout.xMax(), keepout.yMax())
    print(f"floorplan: keep-out of {inst.getName()} {keepout.xMin() / dbu:.3f} {keepout.yMin() / dbu:.3f} "
          f"{keepout.xMax() / dbu:.3f} {keepout.yMax() / dbu:.3f}, no {' '.join(blocked_layers)}")

# Cut rows at the macros and at the keep-outs, so that no cell or rail enters a keep-out
design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")
for index, keepout in enumerate(keepouts):
    for row in list(block.getRows()):
        box = row.getBBox()
        if box.yMax() <= keepout.yMin() or box.yMin() >= keepout.yMax():
            continue
        if box.xMax() <= keepout.xMin() or box.xMin() >= keepout.xMax():
            continue
        site = row.getSite()
        pitch = row.getSpacing()
        origin_x, origin_y = row.getOrigin()
        west_sites = (keepout.xMin() - origin_x) // pitch
        east_x = origin_x + -(-(keepout.xMax() - origin_x) // pitch) * pitch
        east_sites = (box.xMax() - east_x) // pitch
        name = row.getName()
        orient = row.getOrient()
        odb.dbRow_destroy(row)
        if west_sites > 0:
            odb.dbRow_create(block, f"{name}_w{index}", site, origin_x, origin_y, orient, "HORIZONTAL",
                             west_sites, pitch)
        if east_sites > 0:
            odb.dbRow_create(block, f"{name}_e{index}", site, east_x, origin_y, orient, "HORIZONTAL",
                             east_sites, pitch)

# Add well taps and end caps
tap_cell = os.environ["TAP_CELL"]
design.evalTclString(f"tapcell -distance {os.environ['TAP_DISTANCE']} -tapcell_master {tap_cell} "
                     f"-endcap_master {tap_cell} -halo_width_x {halo} -halo_width_y {halo}")

# Report the utilization over the core less the keep-outs
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
tap_area = sum(area(inst.getMaster()) for inst in block.getInsts()
               if inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP"))
free_area = core_area - sum(box.dx() * box.dy() for box in keepouts) / dbu / dbu
print(f"floorplan: utilization {100 * (cell_area + macro_area) / free_area:.1f}% "
      f"({100 * (cell_area + macro_area + tap_area) / free_area:.1f}% with {tap_area:.1f} um2 of taps)")

design.writeDb(f"{out}/floorplan_rows.odb")
