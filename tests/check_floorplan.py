# Floorplan and scan targets

import argparse
import collections
import re
import sys

import odb

# Targets of the specification, by level
TARGETS = {
    "rua_port": {
        "utilization": 58.0,
        "top_layer": "M6",
        "lane_pins": r"(rx|tx)_lane(\d)(\[\d+\])?",
        "south_pins": r"(rx|tx)_lane\d(\[\d+\])?|rx_fclk|tx_fclk",
        "scan_chains": 8,
    },
    "rua_top": {
        "utilization": 46.0,
        "top_layer": "M7",
        "lane_pins": r"(rx|tx)\d_lane(\d)(\[\d+\])?",
        "south_pins": r"(rx|tx)\d_lane\d(\[\d+\])?|rx_fclk\d|tx_fclk\d",
        "scan_chains": 38,
    },
}
UTILIZATION_TOLERANCE = 3.0
KEEPOUT_WIDTH = 10.0
KEEPOUT_DEPTH = 4.0
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4"]
MACRO_ORIENTS = {"fakeram_256x128": {"MX", "R180"}, "rua_port": {"R0"}}
CHANNEL_MAX = 12.0
NON_SCAN_FLOPS = r"DFFASRHQN.*"

failures = []


def check(condition, text):
    print(("   ok    " if condition else "   FAIL  ") + text, flush=True)
    if not condition:
        failures.append(text)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def keepouts(block, level):
    """Keep-out boxes at the south edge, in database units."""
    dbu = block.getDbUnitsPerMicron()
    half = int(KEEPOUT_WIDTH * dbu / 2)
    depth = int(KEEPOUT_DEPTH * dbu)
    if level == "rua_port":
        die = block.getDieArea()
        center = (die.xMin() + die.xMax()) // 2
        return [odb.Rect(center - half, die.yMin(), center + half, die.yMin() + depth)]
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().getName() == "rua_port":
            box = inst.getBBox()
            center = (box.xMin() + box.xMax()) // 2
            # The 4 um inside the partition belong to its own floorplan
            boxes.append(odb.Rect(center - half, box.yMin() - depth, center + half, box.yMin()))
    return boxes


def net_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def single_input(inst):
    pins = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return pins[0] if len(pins) == 1 else None


def clock_source(net, cache):
    """The clock port behind a clock pin's net, through buffers, inverters and clock gates, and
    whether the edge arrives inverted."""
    if net in cache:
        return cache[net]
    cache[net] = (None, False)
    source = net_driver(net)
    result = (None, False)
    if isinstance(source, odb.dbBTerm):
        result = (source.getName(), False)
    elif source is not None:
        inst = source.getInst()
        master = inst.getMaster().getName()
        upstream = inst.findITerm("CLK") if master.startswith("ICG") else single_input(inst)
        if upstream is not None and upstream.getNet() is not None:
            port, inverted = clock_source(upstream.getNet(), cache)
            result = (port, inverted != master.startswith(("INV", "CKINV")))
    cache[net] = result
    return result


def flop_clock(inst, cache):
    net = inst.findITerm("CLK").getNet()
    return clock_source(net, cache) if net is not None else (None, False)


def synchronizer_first_stage(inst, cache):
    """A flop whose data comes straight from a flop of another clock."""
    net = inst.findITerm("D").getNet()
    for _ in range(8):
        if net is None:
            return False
        source = net_driver(net)
        if not isinstance(source, odb.dbITerm):
            return False
        upstream = source.getInst()
        if upstream.getMaster().isSequential():
            clock_pin = upstream.findITerm("CLK")
            if clock_pin is None or clock_pin.getNet() is None:
                return False
            return clock_source(clock_pin.getNet(), cache)[0] != flop_clock(inst, cache)[0]
        pin = single_input(upstream)
        if pin is None:
            return False
        net = pin.getNet()
    return False


def chain_source(net):
    """Whether a scan output is driven by a flop, through buffers and inverters."""
    for _ in range(16):
        source = net_driver(net)
        if not isinstance(source, odb.dbITerm):
            return False
        inst = source.getInst()
        if inst.getMaster().isSequential():
            return True
        pin = single_input(inst)
        if pin is None or pin.getNet() is None:
            return False
        net = pin.getNet()
    return False


def trace_chain(block, bit):
    """Walk a chain back from scan_out[bit] to the port that feeds it, through buffers."""
    term = block.findBTerm(f"scan_out[{bit}]")
    if term is None or term.getNet() is None:
        return None, [], "no scan_out port"
    net = term.getNet()
    flops = []
    seen = set()
    for _ in range(100000):
        source = net_driver(net)
        if source is None:
            return None, flops, "undriven net " + net.getName()
        if isinstance(source, odb.dbBTerm):
            return source.getName(), list(reversed(flops)), ""
        inst = source.getInst()
        if inst.getMaster().getName().startswith(("SDFH", "SDFL")):
            if inst.getName() in seen:
                return None, flops, "loop at " + inst.getName()
            seen.add(inst.getName())
            flops.append(inst)
            pin = inst.findITerm("SI")
        else:
            pin = single_input(inst)
        if pin is None or pin.getNet() is None:
            return None, flops, "chain breaks at " + inst.getName()
        net = pin.getNet()
    return None, flops, "chain too long"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("odb")
    parser.add_argument("--settings", help="the level's flow settings (make include file)")
    parser.add_argument("--plant", choices=["cell_in_keepout", "pin_side", "macro_orient", "chain_mix"],
                        help="damage the database in memory first, to see the check fail")
    args = parser.parse_args()
    settings = read_settings(args.settings) if args.settings else {}
    targets = TARGETS[args.level]

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    boxes = keepouts(block, args.level)
    print(f"check_floorplan: {args.level} {args.odb}, die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um")

    # Plant a fault when asked
    if args.plant == "cell_in_keepout":
        victim = next(inst for inst in block.getInsts() if not inst.getMaster().isBlock()
                      and inst.getMaster().getType() == "CORE")
        victim.setLocation(boxes[0].xMin(), boxes[0].yMin())
        victim.setPlacementStatus("PLACED")
        print(f"check_floorplan: planted {victim.getName()} in the keep-out")
    elif args.plant == "pin_side":
        term = next(term for term in block.getBTerms() if re.fullmatch(targets["lane_pins"], term.getName()))
        for pin in term.getBPins():
            for box in pin.getBoxes():
                odb.dbBox_destroy(box)
            odb.dbBox_create(pin, tech.findLayer("M5"), die.xMin(), die.yMax() - 100, die.xMin() + 24, die.yMax())
        print(f"check_floorplan: planted {term.getName()} on the north edge")
    elif args.plant == "macro_orient":
        victim = next(inst for inst in block.getInsts() if inst.getMaster().getName() in MACRO_ORIENTS)
        victim.setPlacementStatus("PLACED")
        victim.setOrient("R90")
        print(f"check_floorplan: planted {victim.getName()} in R90")

    elif args.plant == "chain_mix":
        cache = {}
        first = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")
                     and flop_clock(inst, cache)[0] == "core_clk")
        second = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")
                      and flop_clock(inst, cache)[0] == "rx_fclk")
        first_net = first.findITerm("SI").getNet()
        second_net = second.findITerm("SI").getNet()
        first.findITerm("SI").disconnect()
        second.findITerm("SI").disconnect()
        first.findITerm("SI").connect(second_net)
        second.findITerm("SI").connect(first_net)
        print(f"check_floorplan: planted swapped scan inputs of {first.getName()} and {second.getName()}")

    # Utilization over the core less the keep-outs
    print("== utilization")
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
            continue
        cell_area += master.getWidth() * master.getHeight()
    keepout_core = 0
    for box in boxes:
        width = max(0, min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin()))
        height = max(0, min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin()))
        keepout_core += width * height
    utilization = 100.0 * cell_area / (core.dx() * core.dy() - keepout_core)
    # The placed design is held to the utilization that the core was sized for, which lies below the
    # specification's target where the tree and hold buffers are left room to grow into it
    # (make check-cells judges the routed design against the target).
    sizing = float(settings.get("CORE_UTILIZATION", targets["utilization"]))
    check(abs(utilization - sizing) <= UTILIZATION_TOLERANCE,
          f"utilization {utilization:.1f}% within {UTILIZATION_TOLERANCE} points of the {sizing}% sizing")

    # Keep-outs: no cells, blockages on the lower metals, no supply rails
    print("== keep-outs")
    check(len(boxes) == (1 if args.level == "rua_port" else 4), f"{len(boxes)} keep-outs found")
    for box in boxes:
        where = f"keep-out at x {box.xMin() / dbu:.2f}..{box.xMax() / dbu:.2f} um"
        inside = [inst.getName() for inst in block.getInsts()
                  if inst.isPlaced() and not inst.getMaster().isBlock() and overlaps(inst.getBBox(), box)]
        check(not inside, f"{where}: no cell inside ({len(inside)} found{', e.g. ' + inside[0] if inside else ''})")
        inner = odb.Rect(max(box.xMin(), die.xMin()), max(box.yMin(), die.yMin()),
                         min(box.xMax(), die.xMax()), min(box.yMax(), die.yMax()))
        placement_blocked = any(blockage.getBBox().xMin() <= inner.xMin() and blockage.getBBox().xMax() >= inner.xMax()
                                and blockage.getBBox().yMin() <= inner.yMin()
                                and blockage.getBBox().yMax() >= inner.yMax()
                                for blockage in block.getBlockages())
        check(placement_blocked, f"{where}: placement blockage covers it")
        for name in KEEPOUT_LAYERS:
            covered = any(obstruction.getBBox().getTechLayer() is not None
                          and obstruction.getBBox().getTechLayer().getName() == name
                          and obstruction.getBBox().xMin() <= inner.xMin()
                          and obstruction.getBBox().xMax() >= inner.xMax()
                          and obstruction.getBBox().yMin() <= inner.yMin()
                          and obstruction.getBBox().yMax() >= inner.yMax()
                          for obstruction in block.getObstructions())
            check(covered, f"{where}: {name} routing blockage covers it")
        rails = 0
        for net in block.getNets():
            for swire in net.getSWires():
                for wire in swire.getWires():
                    layer = wire.getTechLayer()
                    if layer is not None and layer.getName() in KEEPOUT_LAYERS and overlaps(wire, inner):
                        rails += 1
        check(rails == 0, f"{where}: no supply shape below M5 ({rails} found)")

    # Pin sides and lane order
    print("== pins")
    south = []
    north = []
    lanes = {}
    for term in block.getBTerms():
        name = term.getName()
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            box = pin.getBBox()
            if box.yMin() <= die.yMin():
                side = "south"
            elif box.yMax() >= die.yMax():
                side = "north"
            else:
                side = "other"
            if re.fullmatch(targets["south_pins"], name):
                south.append((name, side))
            else:
                north.append((name, side))
            match = re.fullmatch(targets["lane_pins"], name)
            if match:
                lane = int(match.group(2)) if args.level == "rua_port" else int(name[2]) * 4 + int(match.group(2))
                lanes.setdefault(lane, []).append((box.xMin() + box.xMax()) // 2)
    wrong = [name for name, side in south if side != "south"]
    check(not wrong, f"{len(south)} lane, lane clock and lane reset pins on the south edge"
          + (f" ({len(wrong)} not, e.g. {wrong[0]})" if wrong else ""))
    wrong = [name for name, side in north if side != "north"]
    check(not wrong, f"{len(north)} core-side pins on the north edge"
          + (f" ({len(wrong)} not, e.g. {wrong[0]})" if wrong else ""))
    order = sorted(lanes)
    in_order = all(max(lanes[a]) < min(lanes[b]) for a, b in zip(order, order[1:]))
    check(bool(lanes) and in_order, f"{len(order)} lanes in lane order from west to east")
    pin_layers = {box.getTechLayer().getName() for term in block.getBTerms()
                  if term.getSigType() not in ("POWER", "GROUND")
                  for pin in term.getBPins() for box in pin.getBoxes()}
    top_level = tech.findLayer(targets["top_layer"]).getRoutingLevel()
    check(all(tech.findLayer(name).getRoutingLevel() <= top_level for name in pin_layers),
          f"signal pin layers {' '.join(sorted(pin_layers))} at or below {targets['top_layer']}")

    # Macro orientation and channels
    print("== macros")
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        allowed = MACRO_ORIENTS.get(inst.getMaster().getName(), {"R0"})
        check(inst.getOrient() in allowed, f"{inst.getName()} {inst.getMaster().getName()} in {inst.getOrient()}")
    partitions = sorted((inst for inst in macros if inst.getMaster().getName() == "rua_port"),
                        key=lambda inst: inst.getBBox().xMin())
    if args.level == "rua_top":
        names = [inst.getName() for inst in partitions]
        check(names == ["u_port0", "u_port1", "u_port2", "u_port3"], f"partitions from west to east: {' '.join(names)}")
        sram_boxes = [inst.getBBox() for inst in macros if inst.getMaster().getName() == "fakeram_256x128"]
        cluster_west = min(box.xMin() for box in sram_boxes)
        cluster_east = max(box.xMax() for box in sram_boxes)
        edges = [partitions[0].getBBox().xMax(), partitions[1].getBBox().xMin(), partitions[1].getBBox().xMax(),
                 cluster_west, cluster_east, partitions[2].getBBox().xMin(), partitions[2].getBBox().xMax(),
                 partitions[3].getBBox().xMin()]
        for west, east in zip(edges[0::2], edges[1::2]):
            check((east - west) / dbu <= CHANNEL_MAX, f"channel {(east - west) / dbu:.2f} um at most {CHANNEL_MAX} um")

    # Scan flops
    print("== scan")
    flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential()]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith(("SDFH", "SDFL"))
             and not re.fullmatch(NON_SCAN_FLOPS, inst.getMaster().getName())
             and not inst.getMaster().getName().startswith("ICG")]
    check(not plain, f"{len(flops)} sequential cells, every flop a scan flop but the reset synchronizers"
          + (f" ({len(plain)} plain, e.g. {plain[0]})" if plain else ""))
    scan_outs = [term for term in block.getBTerms() if term.getName().startswith("scan_out")]
    stitched = [term for term in scan_outs if term.getNet() is not None and chain_source(term.getNet())]
    expected = {}
    if args.settings:
        for item in settings.get("SCAN_CHAINS", "").split():
            clock, bits = item.split(":")
            first, _, last = bits.partition("-")
            for bit in range(int(first), int(last or first) + 1):
                expected[bit] = clock
    if not stitched:
        print(f"   note  chains not stitched yet: {len(scan_outs)} scan outputs are tied, so only the flop swap is checked")
    elif not expected:
        print("   note  no SCAN_CHAINS in the settings, so chains are not traced")
    else:
        print("== scan chains")
        cache = {}
        scan_flops = {inst.getName() for inst in flops if inst.getMaster().getName().startswith(("SDFH", "SDFL"))}
        on_chains = collections.Counter()
        traced = 0
        for bit, clock in sorted(expected.items()):
            source, chain, problem = trace_chain(block, bit)
            where = f"chain {bit}"
            if problem or not chain:
                check(False, f"{where}: traced from scan_out[{bit}] ({problem or 'no flop on it'})")
                continue
            traced += 1
            check(source == f"scan_in[{bit}]", f"{where}: {len(chain)} flops from {source} to scan_out[{bit}]")
            clocks = collections.Counter(flop_clock(inst, cache) for inst in chain)
            text = ", ".join(f"{count} on {port}{' inverted' if inverted else ''}"
                             for (port, inverted), count in sorted(clocks.items(), key=str))
            check(set(clocks) == {(clock, False)}, f"{where}: every flop on the rising edge of {clock} ({text})")
            check(not synchronizer_first_stage(chain[-1], cache),
                  f"{where}: ends on {chain[-1].getName()}, no synchronizer's first stage")
            for inst in chain:
                on_chains[inst.getName()] += 1
        check(traced == targets["scan_chains"], f"{traced} chains of {targets['scan_chains']} traced")
        missing = sorted(scan_flops - set(on_chains))
        repeated = sorted(name for name, count in on_chains.items() if count > 1)
        check(not missing and not repeated,
              f"{len(scan_flops)} scan flops, each on exactly one chain ({len(missing)} on none"
              + (f", e.g. {missing[0]}" if missing else "") + f", {len(repeated)} on more than one)")

    # Flow settings: routing layers and keep-out layers
    print("== flow settings")
    if args.settings:
        layer = settings.get("MAX_ROUTING_LAYER") or settings.get("SIGNAL_LAYERS", "").split("-")[-1]
        check(layer == targets["top_layer"], f"top signal layer {layer or 'unset'} of the flow is {targets['top_layer']}")
        check(settings.get("KEEPOUT_LAYERS", "").split() == KEEPOUT_LAYERS,
              f"KEEPOUT_LAYERS {settings.get('KEEPOUT_LAYERS')} are {' '.join(KEEPOUT_LAYERS)}")
        check(float(settings.get("UTILIZATION_TARGET", "0")) == targets["utilization"],
              f"UTILIZATION_TARGET {settings.get('UTILIZATION_TARGET')} is {targets['utilization']}")
        check(float(settings.get("CORE_UTILIZATION", "100")) <= targets["utilization"],
              f"CORE_UTILIZATION {settings.get('CORE_UTILIZATION')} is at most {targets['utilization']}")
    routed_above = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for box in wire.getGeometry():
            layer = box.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                routed_above += 1
    check(routed_above == 0, f"no signal wire above {targets['top_layer']} ({routed_above} found)")

    print(f"check_floorplan: {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
