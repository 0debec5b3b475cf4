# SLVT share, utilization and plain channels

import argparse
import bisect
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_report import Check, CheckError

PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_NAMES = ("TAPCELL", "FILLER", "DECAP")


def kind(master):
    """block, tap, filler (fill and decap) or logic."""
    if master.isBlock():
        return "block"
    name = master.getName()
    if master.getType() == "CORE_WELLTAP" or name.startswith("TAPCELL"):
        return "tap"
    if master.getType() in PHYSICAL_TYPES or name.startswith(PHYSICAL_NAMES):
        return "filler"
    return "logic"


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def channels(core, macros):
    """Gaps between macros side by side, and between a macro and the core edge, free of other macros."""
    found = []
    for index, (name, box) in enumerate(macros):
        x0, y0, x1, y1 = box
        for other_name, (u0, v0, u1, v1) in macros[index + 1:]:
            if overlap(y0, y1, v0, v1) > 0 and (x1 <= u0 or u1 <= x0):
                west, east = (x1, u0) if x1 <= u0 else (u1, x0)
                rect = (west, max(y0, v0), east, min(y1, v1))
                pair = (name, other_name) if x1 <= u0 else (other_name, name)
                found.append((pair, "x", rect))
            elif overlap(x0, x1, u0, u1) > 0 and (y1 <= v0 or v1 <= y0):
                south, north = (y1, v0) if y1 <= v0 else (v1, y0)
                rect = (max(x0, u0), south, min(x1, u1), north)
                pair = (name, other_name) if y1 <= v0 else (other_name, name)
                found.append((pair, "y", rect))
        found.append((("core_west", name), "x", (core[0], y0, x0, y1)))
        found.append(((name, "core_east"), "x", (x1, y0, core[2], y1)))
        found.append((("core_south", name), "y", (x0, core[1], x1, y0)))
        found.append(((name, "core_north"), "y", (x0, y1, x1, core[3])))

    # Keep gaps of some width with no third macro inside
    kept = []
    for pair, axis, rect in found:
        x0, y0, x1, y1 = rect
        if x1 - x0 <= 0 or y1 - y0 <= 0:
            continue
        blocked = any(overlap(x0, x1, u0, u1) > 0 and overlap(y0, y1, v0, v1) > 0 for _, (u0, v0, u1, v1) in macros)
        if not blocked:
            kept.append((pair, axis, rect))
    return kept


def main(check):
    parser = argparse.ArgumentParser(description="SLVT share, utilization and plain channel widths")
    parser.add_argument("database")
    parser.add_argument("--max-slvt", type=float, default=25.0, help="percent of standard cells")
    parser.add_argument("--utilization", type=float, required=True, help="target, percent")
    parser.add_argument("--tolerance", type=float, default=3.0, help="points either side of the target")
    parser.add_argument("--max-channel", type=float, default=12.0, help="um")
    args = parser.parse_args()
    if not os.path.isfile(args.database):
        raise CheckError(f"no file {args.database}")

    db = odb.dbDatabase.create()
    check.say(f"reading {args.database}")
    odb.read_db(db, args.database)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise CheckError(f"{args.database} holds no block")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    if core.dx() == 0 or core.dy() == 0:
        raise CheckError("the database has no core area")

    # Sort the instances
    counts = {"block": 0, "tap": 0, "filler": 0, "logic": 0}
    areas = {"block": 0, "tap": 0, "filler": 0, "logic": 0}
    slvt = 0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        group = kind(master)
        counts[group] += 1
        areas[group] += master.getWidth() * master.getHeight()
        if group == "logic" and master.getName().endswith("_SL"):
            slvt += 1
        if not inst.isPlaced():
            unplaced += 1
    check.say(f"{counts['logic']} standard cells, {counts['tap']} taps, {counts['filler']} fill and decap cells, "
              f"{counts['block']} macros, {unplaced} instances unplaced")
    if counts["logic"] == 0:
        raise CheckError("the database has no standard cells")

    # Count the SLVT cells
    check.say("SLVT cells are masters ending in _SL, counted over standard cells without taps, fill and decap")
    check.figure("slvt_share", 100.0 * slvt / counts["logic"], "%", limit=args.max_slvt)

    # Measure utilization over the core
    core_area = core.dx() * core.dy()
    blocked = 0
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        width = overlap(box.xMin(), box.xMax(), core.xMin(), core.xMax())
        height = overlap(box.yMin(), box.yMax(), core.yMin(), core.yMax())
        if width > 0 and height > 0 and not blockage.isSoft():
            blocked += width * height
    used = areas["logic"] + areas["tap"] + areas["block"]
    check.say(f"core {core_area / dbu ** 2:.0f} um2, of which {blocked / dbu ** 2:.0f} um2 under placement "
              f"blockages; cells {areas['logic'] / dbu ** 2:.0f} um2, taps {areas['tap'] / dbu ** 2:.0f} um2, "
              f"macros {areas['block'] / dbu ** 2:.0f} um2")
    check.say(f"utilization over the core less blockages {100.0 * used / (core_area - blocked):.1f}%")
    utilization = 100.0 * used / core_area
    check.figure("utilization", utilization, "%",
                 band=(args.utilization - args.tolerance, args.utilization + args.tolerance))

    # Find the channels and the cells in them
    macros = sorted((inst.getName(), (inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(),
                                      inst.getBBox().yMax()))
                    for inst in block.getInsts() if inst.getMaster().isBlock())
    if not macros:
        check.say("no macros or partition instances, so there are no channels")
        return
    centers = sorted(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
                     for inst in block.getInsts() if kind(inst.getMaster()) == "logic" and inst.isPlaced()
                     for box in [inst.getBBox()])
    xs = [x for x, _ in centers]
    core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
    found = channels(core_box, macros)
    check.say(f"{len(macros)} macros, {len(found)} channels between them or to the core edge")
    plain = 0
    for pair, axis, (x0, y0, x1, y1) in sorted(found, key=lambda item: (item[2][0], item[2][1])):
        start = bisect.bisect_left(xs, x0)
        stop = bisect.bisect_right(xs, x1)
        inside = sum(1 for x, y in centers[start:stop] if x0 < x < x1 and y0 < y < y1)
        width = (x1 - x0 if axis == "x" else y1 - y0) / dbu
        length = (y1 - y0 if axis == "x" else x1 - x0) / dbu
        label = f"channel({pair[0]},{pair[1]})"
        if inside:
            check.say(f"{label}: {width:.2f} um wide, {length:.1f} um long, {inside} cells, not plain")
            continue
        plain += 1
        check.say(f"{label}: {width:.2f} um wide, {length:.1f} um long, no cells")
        check.figure(f"{label}.width", width, "um", limit=args.max_channel)
    check.say(f"{plain} plain channels")


if __name__ == "__main__":
    Check("cell_figures").run(main)
