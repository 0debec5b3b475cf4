# Per-lane spread of the flat hierarchy

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_report import Check, CheckError
from flat_timing import annotation, flat_settings, run_sta, tcl_list
from lane_spread import PASS_THROUGH_CELLS, judge_lane, mean_arrivals

CHECKS = os.path.dirname(os.path.abspath(__file__))
LANE_SESSION = os.path.join(CHECKS, "flat_lanes.tcl")
# OpenROAD's estimate_parasitics writes this date into every SPEF that it writes
ESTIMATE_DATE = "11:11:11 Fri 11 11, 1111"
ARRIVAL_KEYS = ("min_rise", "min_fall", "max_rise", "max_fall")


def spef_header(path):
    """The header fields of a SPEF file, up to its first section."""
    fields = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r'\*(\w+)\s+"?([^"\n]*)"?', line)
            if match and match.group(1) in ("NAME_MAP", "PORTS", "D_NET", "POWER_NETS", "GROUND_NETS"):
                break
            if match:
                fields[match.group(1)] = match.group(2).strip()
    if "DESIGN" not in fields:
        raise CheckError(f"{path} has no SPEF header")
    return fields


def arrivals(fields, where):
    times = dict(zip(ARRIVAL_KEYS, map(float, fields)))
    for key, value in times.items():
        if abs(value) > 1e9:
            raise CheckError(f"no arrival ({key}) at {where}, so it is not timed")
    return times


def read_rows(path, expected_lanes, expected_clocks, bits):
    """Bits of each lane and arrivals of each forwarded clock from the session's rows."""
    lanes = {}
    clocks = {}
    errors = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "error" and len(fields) == 3:
            errors.append(f"{fields[1]}: {fields[2]}")
        elif fields[0] == "clock" and len(fields) == 6:
            clocks[fields[1]] = arrivals(fields[2:], fields[1])
        elif fields[0] in ("rx", "tx") and len(fields) == (18 if fields[0] == "rx" else 14):
            lane, bit, register, pin = fields[1], int(fields[2]), fields[3], fields[5]
            row = {"register": register, "cell": fields[4], "pin": pin, "level": fields[6],
                   "top_buffers": int(fields[7]), "block_buffers": int(fields[8]), "fanout": int(fields[9]),
                   "data": arrivals(fields[10:14], f"{register}/{pin}" if fields[0] == "rx" else f"{lane}[{bit}]")}
            if fields[0] == "rx":
                row["clock"] = arrivals(fields[14:18], f"the clock pin of {register}")
            lanes.setdefault(lane, {})[bit] = row
        else:
            raise CheckError(f"unparsed line in {path}: {line.strip()}")
    for lane in expected_lanes:
        if len(lanes.get(lane, {})) != bits:
            errors.append(f"{lane}: {len(lanes.get(lane, {}))} of {bits} bits measured")
    for clock in expected_clocks:
        if clock not in clocks:
            errors.append(f"{clock}: no arrival at the pin")
    return lanes, clocks, errors


def lane_level(check, lane, rows, instances, limit):
    """The partition copy that holds every register of a lane, or a failure."""
    levels = sorted({row["level"] for row in rows.values()})
    if len(levels) != 1 or levels[0] not in instances:
        where = ", ".join(level or "the top" for level in levels)
        raise CheckError(f"{lane}: registers in {where}, not in one copy of the partition")
    fanout = max(row["fanout"] for row in rows.values())
    if fanout > limit:
        check.fail(f"{lane}: no built tree, a register's clock net has {fanout} register clock pins")
        return None
    return levels[0]


def main(check):
    parser = argparse.ArgumentParser(description="Data-to-clock spread of each lane, flat from the top's pins")
    parser.add_argument("--corner", required=True, help="name of the corner, for the reports")
    parser.add_argument("--top", default="rua_top")
    parser.add_argument("--netlist", default="build/rua_top/final.v", help="the top's netlist")
    parser.add_argument("--block", default="rua_port", help="module of the hardened partition")
    parser.add_argument("--block-netlist", default="build/rua_port/final.v")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the corner, kit cells and SRAMs")
    parser.add_argument("--sdc", nargs="+", default=["flow/rua_top.sdc", os.path.join(CHECKS, "flat_crossings.sdc")],
                        help="the top's constraints, then the partitions' crossings")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--top-spef", help="default build/rua_top/final_CORNER.spef")
    parser.add_argument("--block-spef", nargs="+", metavar="[INSTANCE=]SPEF",
                        help="one file for every copy, or one for each copy; default build/rua_port/final_CORNER.spef")
    parser.add_argument("--ports", nargs="+", default=["0", "1", "2", "3"],
                        help="fabric ports, whose lanes are rxN_laneL and txN_laneL and forwarded clock tx_fclkN")
    parser.add_argument("--lanes", type=int, default=4, help="lanes of each port and direction")
    parser.add_argument("--bits", type=int, default=32)
    parser.add_argument("--max-spread", type=float, default=40.0, help="ps")
    parser.add_argument("--max-leaf-fanout", type=int, default=40,
                        help="more register clock pins on one net means that no tree was built")
    parser.add_argument("--show", type=int, default=5, help="drivers to name from each list")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    top_spef = args.top_spef or f"build/rua_top/final_{args.corner}.spef"
    block_spef = args.block_spef or [f"build/rua_port/final_{args.corner}.spef"]
    for path in [args.netlist, args.block_netlist, *args.liberty, *args.sdc]:
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")

    # Find the copies of the partition and their parasitics
    instances = re.findall(rf"^\s*{re.escape(args.block)}\s+(\S+)\s*\(", open(args.netlist).read(), flags=re.M)
    if not instances:
        raise CheckError(f"{args.netlist} holds no instance of {args.block}")
    check.say(f"{args.top} with {len(instances)} copies of {args.block}: {' '.join(instances)}")
    named = dict(entry.split("=", 1) for entry in block_spef if "=" in entry)
    shared = [entry for entry in block_spef if "=" not in entry]
    block_spefs = []
    for instance in instances:
        spef = named.get(instance, shared[0] if shared else None)
        if spef is None:
            raise CheckError(f"no parasitics for {instance}")
        block_spefs += [instance, spef]
    for path in [top_spef, *block_spefs[1::2]]:
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")

    # Say where the parasitics come from
    estimated = []
    for path, owner in [(top_spef, "the top")] + [(spef, instance) for instance, spef in
                                                   zip(block_spefs[::2], block_spefs[1::2])]:
        header = spef_header(path)
        estimate = header.get("DATE") == ESTIMATE_DATE
        if estimate:
            estimated.append(owner)
        check.say(f"parasitics of {owner}: {path}, written by {header.get('PROGRAM') or 'no program named'}"
                  f"{', a placement estimate' if estimate else ''}")
    if estimated:
        check.say(f"ESTIMATE: the parasitics of {', '.join(estimated)} are OpenROAD's placement estimate and not "
                  f"an extraction of routed wires, so these figures are estimates")

    # Run one corner in one session, the flat timing session first
    rx_lanes = [f"rx{port}_lane{lane}" for port in args.ports for lane in range(args.lanes)]
    tx_lanes = [f"tx{port}_lane{lane}" for port in args.ports for lane in range(args.lanes)]
    tx_clocks = {lane: f"tx_fclk{port}" for port in args.ports for lane in
                 (f"tx{port}_lane{index}" for index in range(args.lanes))}
    os.makedirs(args.work, exist_ok=True)
    rows_path = os.path.join(args.work, f"lanes_{args.corner}.tsv")
    session = os.path.join(args.work, f"session_{args.corner}.tcl")
    with open(session, "w") as out:
        sinks = os.path.join(args.work, f"sinks_{args.corner}.tsv")
        out.write("\n".join(flat_settings(args, block_spefs, top_spef, [], sinks)) + "\n")
        out.write(f"set lanes(rx) {tcl_list(rx_lanes)}\n")
        out.write(f"set lanes(tx) {tcl_list(tx_lanes)}\n")
        out.write(f"set lanes(tx_clocks) {tcl_list(sorted(set(tx_clocks.values())))}\n")
        out.write(f"set lanes(bits) {args.bits}\n")
        out.write(f"set lanes(pass_through) {{^{PASS_THROUGH_CELLS.pattern}}}\n")
        out.write(f"set lanes(rows) {rows_path}\n")
        out.write(f"source {LANE_SESSION}\n")
    log_path = os.path.join(args.work, f"sta_{args.corner}.log")
    lines = run_sta(check, session, log_path, "LANES done")
    # Stop on SPEF lines that name what the linked netlists lack
    strangers = [line for line in lines if line.startswith("Warning") and ".spef line" in line and "not found" in line]
    if strangers:
        raise CheckError(f"{len(strangers)} SPEF lines name nets or pins that the netlists lack, first "
                         f"'{strangers[0]}'")
    annotation(check, args.corner, lines, log_path, args.show)

    # Read every bit, and stop on any that could not be followed or timed
    lanes, clocks, errors = read_rows(rows_path, rx_lanes + tx_lanes, set(tx_clocks.values()), args.bits)
    for error in errors:
        check.say(f"cannot measure {error}")
    if errors:
        raise CheckError(f"{len(errors)} items cannot be measured, first {errors[0]}")
    check.say("each offset is the mean of early and late arrival; a lane's spread covers its bits' rises and "
              "falls together")

    # Measure the receive lanes at the partitions' capture flops
    for lane in rx_lanes:
        rows = lanes[lane]
        for bit, row in rows.items():
            if row["pin"] != "D":
                raise CheckError(f"{lane}[{bit}] reaches pin {row['pin']} of {row['register']}, not its D")
        level = lane_level(check, lane, rows, instances, args.max_leaf_fanout)
        if level is None:
            continue
        check.say(f"{lane}: capture flops in {level}, {sum(row['top_buffers'] for row in rows.values())} buffers "
                  f"at the top and {sum(row['block_buffers'] for row in rows.values())} in the partition ahead of "
                  f"them, clock nets of at most {max(row['fanout'] for row in rows.values())} sinks")
        offsets = []
        for bit in range(args.bits):
            clock = (rows[bit]["clock"]["min_rise"] + rows[bit]["clock"]["max_rise"]) / 2
            offsets.append({edge: value - clock for edge, value in mean_arrivals(rows[bit]["data"]).items()})
        judge_lane(check, f"{args.corner}.{lane}", offsets, args.max_spread)

    # Measure the transmit lanes at the top's pins against their forwarded clock
    for name, row in sorted(clocks.items()):
        check.say(f"{name}: rise at the pin {(row['min_rise'] + row['max_rise']) / 2:.1f} ps after the "
                  f"core_clk rise")
    for lane in tx_lanes:
        rows = lanes[lane]
        level = lane_level(check, lane, rows, instances, args.max_leaf_fanout)
        if level is None:
            continue
        check.say(f"{lane}: launch flops in {level}, {sum(row['block_buffers'] for row in rows.values())} buffers "
                  f"in the partition and {sum(row['top_buffers'] for row in rows.values())} at the top behind "
                  f"them, clock nets of at most {max(row['fanout'] for row in rows.values())} sinks")
        forwarded = clocks[tx_clocks[lane]]
        clock = (forwarded["min_rise"] + forwarded["max_rise"]) / 2
        offsets = [{edge: value - clock for edge, value in mean_arrivals(rows[bit]["data"]).items()}
                   for bit in range(args.bits)]
        judge_lane(check, f"{args.corner}.{lane}", offsets, args.max_spread)
    if estimated:
        check.say(f"ESTIMATE: figures taken on the placement estimate of {', '.join(estimated)}, "
                  f"not on routed parasitics")


if __name__ == "__main__":
    Check("flat_lanes").run(main)
