# Port partition pins

import os
import re

from openroad import Design, Tech

out = os.environ["BUILD_DIR"]
layer = "M5"
pin_size = "0.024 0.4"
edge_margin = 1.0
center_gap = 14.0
clock_offset = 6.0

tech = Tech()
design = Design(tech)
design.readDb(f"{out}/floorplan_rows.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.dx() / dbu
height = die.dy() / dbu

# Sort the ports by name
ports = {term.getName(): term for term in block.getBTerms()}
placed = set()


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def place(name, x, y):
    design.evalTclString(f"place_pin -pin_name {{{name}}} -layer {layer} "
                         f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{pin_size}}} "
                         f"-force_to_die_boundary")
    placed.add(name)


def matching(pattern):
    return sorted((name for name in ports if re.fullmatch(pattern, name)), key=bit)


# Split each edge into four lane columns around a center gap
lane_width = (width - 2 * edge_margin - center_gap) / 4


def lane_start(lane):
    start = edge_margin + lane * lane_width
    return start + center_gap if lane >= 2 else start


# Place lanes on the south edge, receive then transmit bits of each lane
for lane in range(4):
    names = matching(rf"rx_lane{lane}(\[\d+\])?") + matching(rf"tx_lane{lane}(\[\d+\])?")
    pitch = lane_width / len(names)
    for index, name in enumerate(names):
        place(name, lane_start(lane) + (index + 0.5) * pitch, 0)

# Place the forwarded clocks on either side of the keep-out
place("rx_fclk", width / 2 - clock_offset, 0)
place("tx_fclk", width / 2 + clock_offset, 0)

# Place the update bits on the north edge over the lane that carries them
for lane in range(4):
    names = []
    for index in range(32 * lane, 32 * lane + 32):
        names += [f"rxq_update[{index}]", f"txq_update[{index}]"]
    pitch = lane_width / len(names)
    for index, name in enumerate(names):
        place(name, lane_start(lane) + (index + 0.5) * pitch, height)

# Place control, status, clock, reset and scan ports in the north center gap
west = (matching(r"rxq_valid") + matching(r"rxq_credit") + matching(r"link_up")
        + matching(r"link_peer_freed.*") + matching(r"link_crc_errors.*")
        + matching(r"link_realigns.*") + matching(r"rx_rst_n"))
middle = matching(r"core_clk")
east = (matching(r"core_rst_n") + matching(r"port_enable") + matching(r"txq_valid")
        + matching(r"txq_first") + matching(r"txq_count.*") + matching(r"txq_credit")
        + matching(r"scan_en") + matching(r"scan_in.*") + matching(r"scan_out.*"))
names = west + middle + east
gap_start = edge_margin + 2 * lane_width
pitch = (center_gap - 1.0) / len(names)
for index, name in enumerate(names):
    place(name, gap_start + 0.5 + (index + 0.5) * pitch, height)

# Every port must have a place
missing = sorted(set(ports) - placed)
if missing:
    raise SystemExit(f"pins: no place for {' '.join(missing)}")
print(f"pins: {len(placed)} ports placed on {layer}, lane columns {lane_width:.2f} um wide")

design.writeDb(f"{out}/floorplan.odb")
