# Top level pins

import os
import re

from openroad import Design, Tech

out = os.environ["BUILD_DIR"]
layer = "M5"
pin_size = "0.024 0.4"
north_pitch = 0.384

tech = Tech()
for lef in [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDb(f"{out}/floorplan_rows.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.dx() / dbu
height = die.dy() / dbu
ports = {term.getName(): term for term in block.getBTerms()}
placed = set()


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def matching(pattern):
    return sorted((name for name in ports if re.fullmatch(pattern, name)), key=bit)


def place(name, x, y):
    design.evalTclString(f"place_pin -pin_name {{{name}}} -layer {layer} "
                         f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{pin_size}}} -force_to_die_boundary")
    placed.add(name)


def partition_pin(term):
    """The partition pin that this port's net reaches, as (instance, x, y) in um, or None."""
    net = term.getNet()
    if net is None:
        return None
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().getName() != "rua_port":
            continue
        box = iterm.getBBox()
        return inst, (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu
    return None


# Place lane and forwarded clock ports under the partition pins they feed
south = 0
for name, term in ports.items():
    found = partition_pin(term)
    if found is None:
        continue
    inst, x, y = found
    if y > inst.getBBox().yMin() / dbu + 1.0:
        continue
    place(name, x, 0)
    south += 1

# Place each receive reset on the north edge above the partition pin that it feeds
# The partition blocks M1 to M6 and its pin is on its north edge, so from the south edge the net had
# to cross the partition on M7, and global routing overflowed in a column through each partition
# (run T21).
for name in matching(r"rx_rst_n\d"):
    inst, x, y = partition_pin(ports[name])
    place(name, x, height)

# Place host, register, clock, reset and scan ports in the middle of the north edge
north = (matching(r"scan_in.*")
         + matching(r"host_in_valid") + matching(r"host_in_update.*") + matching(r"host_in_credit")
         + matching(r"host_ready") + matching(r"core_rst_n") + matching(r"core_clk")
         + matching(r"cfg_clk") + matching(r"cfg_rst_n")
         + matching(r"reg_req") + matching(r"reg_write") + matching(r"reg_addr.*") + matching(r"reg_wdata.*")
         + matching(r"reg_ack") + matching(r"reg_rdata.*")
         + matching(r"host_out_valid") + matching(r"host_out_update.*") + matching(r"host_out_credit")
         + matching(r"scan_en") + matching(r"scan_out.*"))
start = width / 2 - (len(north) - 1) * north_pitch / 2
for index, name in enumerate(north):
    place(name, start + index * north_pitch, height)

# Every port must have a place
missing = sorted(set(ports) - placed)
if missing:
    raise SystemExit(f"pins: no place for {' '.join(missing)}")
print(f"pins: {south} ports on the south edge under the partitions, {len(north)} in the middle of the north edge "
      f"from {start:.2f} to {start + (len(north) - 1) * north_pitch:.2f} um, layer {layer}")

design.writeDb(f"{out}/floorplan.odb")
