# Scan chain stitching
#
# Chains follow clock gates and lane regions, so that shift neighbors share their clock branch.

import collections
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

out = os.environ["BUILD_DIR"]
strip_width = float(os.environ.get("SCAN_STRIP_WIDTH", "3.0"))
buffer_master = os.environ.get("SCAN_BUFFER", "BUFx2_ASAP7_75t_L")

# Chains by clock, as CLOCK:FIRST-LAST ranges of scan_in and scan_out bits
chain_bits = collections.OrderedDict()
for item in os.environ["SCAN_CHAINS"].split():
    clock, bits = item.split(":")
    first, _, last = bits.partition("-")
    chain_bits[clock] = list(range(int(first), int(last or first) + 1))

tech = Tech()
design = Design(tech)
design.readDb(f"{out}/placed.odb")
design.evalTclString(f"set_thread_count {os.environ['THREADS']}")
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def driver(net):
    """The output pin or port that drives a net."""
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


clock_cache = {}


def clock_root(net):
    """Trace a clock net back to its port through buffers, inverters and clock gates.
    Gives the port's name and whether the edge arrives inverted."""
    if net in clock_cache:
        return clock_cache[net]
    source = driver(net)
    result = (None, False)
    if isinstance(source, odb.dbBTerm):
        result = (source.getName(), False)
    elif source is not None:
        inst = source.getInst()
        master = inst.getMaster().getName()
        upstream = inst.findITerm("CLK") if master.startswith("ICG") else single_input(inst)
        if upstream is not None and upstream.getNet() is not None:
            port, inverted = clock_root(upstream.getNet())
            result = (port, inverted != master.startswith(("INV", "CKINV")))
    clock_cache[net] = result
    return result


def flop_clock(inst):
    net = inst.findITerm("CLK").getNet()
    return clock_root(net) if net is not None else (None, False)


def first_stage(inst):
    """A flop whose data comes straight from a flop of another clock is a synchronizer's first stage."""
    net = inst.findITerm("D").getNet()
    for _ in range(8):
        if net is None:
            return False
        source = driver(net)
        if not isinstance(source, odb.dbITerm):
            return False
        upstream = source.getInst()
        if upstream.getMaster().isSequential():
            clock_pin = upstream.findITerm("CLK")
            if clock_pin is None or clock_pin.getNet() is None:
                return False
            return clock_root(clock_pin.getNet())[0] != flop_clock(inst)[0]
        pin = single_input(upstream)
        if pin is None:
            return False
        net = pin.getNet()
    return False


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def serpentine(flops):
    """Order flops down and up an even number of strips. The strips are SCAN_STRIP_WIDTH wide
    where flops are dense, and wider where they are sparse (about sqrt(3 A / n) for n flops in an
    area A, which keeps the wire short for scattered points)."""
    west = min(center(inst)[0] for inst in flops)
    east = max(center(inst)[0] for inst in flops)
    south = min(center(inst)[1] for inst in flops)
    north = max(center(inst)[1] for inst in flops)
    strip = max(strip_width, math.sqrt(3 * (east - west) * (north - south) / len(flops)))
    count = max(2, 2 * round((east - west) / strip / 2))
    width = (east - west) / count + 1e-6
    strips = collections.defaultdict(list)
    for inst in flops:
        strips[min(count - 1, int((center(inst)[0] - west) // width))].append(inst)
    order = []
    for index in range(count):
        order += sorted(strips[index], key=lambda inst: center(inst)[1], reverse=index % 2 == 0)
    return order


def length_um(order):
    points = [center(inst) for inst in order]
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))


# Sort the scan flops by clock and edge
domains = collections.defaultdict(list)
for inst in block.getInsts():
    if is_scan_flop(inst):
        domains[flop_clock(inst)].append(inst)
for (clock, inverted), flops in sorted(domains.items(), key=lambda item: str(item[0])):
    print(f"stitch: {len(flops):6d} scan flops on {clock}, {'falling' if inverted else 'rising'} edge")
unknown = [key for key in domains if key[0] not in chain_bits or key[1]]
if unknown:
    sys.exit(f"stitch: scan flops on {unknown} have no chain")

def gate_key(inst):
    """The group that a flop's shift path should stay in: its clock gate, else its lane region."""
    net = inst.findITerm("CLK").getNet()
    source = driver(net) if net is not None else None
    if isinstance(source, odb.dbITerm) and source.getInst().getMaster().getName().startswith("ICG"):
        return "gate " + source.getInst().getName()
    group = inst.getGroup()
    if group is not None:
        return "region " + group.getName()
    return None


def end_points(segment):
    return center(segment[0]), center(segment[-1])


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def segments_of(flops):
    """Shift neighbors on one clock gate or in one lane region share most of their clock path, so
    the shift path carries little skew and little derate, and needs no hold buffer. Each gated
    group and each region is one segment, ordered down and up its strips; the remaining flops
    are ordered the same way over their whole area and cut into segments of a gated group's size."""
    grouped = collections.defaultdict(list)
    rest = []
    for inst in flops:
        key = gate_key(inst)
        (grouped[key] if key else rest).append(inst)
    segments = [serpentine(members) for _, members in sorted(grouped.items())]
    if rest:
        size = max(16, max((len(members) for members in grouped.values()), default=128))
        order = serpentine(rest)
        segments += [order[start:start + size] for start in range(0, len(order), size)]
    return segments, len(grouped)


def join(segments):
    """Chain the segments from the north edge, each time to the nearest free end."""
    remaining = list(segments)
    first = max(remaining, key=lambda segment: max(center(segment[0])[1], center(segment[-1])[1]))
    remaining.remove(first)
    if center(first[-1])[1] > center(first[0])[1]:
        first = first[::-1]
    order = list(first)
    while remaining:
        here = center(order[-1])
        best, reverse = None, False
        best_length = None
        for segment in remaining:
            head, tail = end_points(segment)
            for length, flip in ((distance(here, head), False), (distance(here, tail), True)):
                if best_length is None or length < best_length:
                    best, reverse, best_length = segment, flip, length
        remaining.remove(best)
        order += best[::-1] if reverse else best
    return order


# Order each clock's flops by gate and region, then cut the order into chains of equal count
chains = []
for clock, bits in chain_bits.items():
    flops = domains[(clock, False)]
    if not flops:
        sys.exit(f"stitch: no scan flop on {clock}")
    segments, gated = segments_of(flops)
    order = join(segments)
    print(f"stitch: {clock}: {gated} gate and region groups, {len(segments)} segments, "
          f"{length_um(order):.0f} um of shift wire in all")
    size, extra = divmod(len(order), len(bits))
    start = 0
    for index, bit in enumerate(bits):
        count = size + (1 if index < extra else 0)
        chains.append((bit, clock, order[start:start + count]))
        start += count

# Keep every chain's last flop off a synchronizer's first stage
first_stages = 0
for bit, clock, order in chains:
    last = max(index for index, inst in enumerate(order) if not first_stage(inst))
    order.append(order.pop(last))
    first_stages += sum(1 for inst in order if first_stage(inst))
print(f"stitch: {first_stages} synchronizer first stages on the chains, none at a chain's end")


def port_net(name):
    term = block.findBTerm(name)
    if term is None:
        sys.exit(f"stitch: no port {name}")
    net = term.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        term.connect(net)
    return term, net


def output_net(inst):
    pin = inst.findITerm("QN")
    net = pin.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_scan_qn")
        pin.connect(net)
    return net


def place_near(inst, term):
    box = term.getBBox()
    die = block.getDieArea()
    x = min(max(box.xMin(), die.xMin() + 2 * dbu), die.xMax() - 2 * dbu)
    y = min(max(box.yMin(), die.yMin() + 2 * dbu), die.yMax() - 2 * dbu)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


buffer = db.findMaster(buffer_master)
if buffer is None:
    sys.exit(f"stitch: no master {buffer_master}")

# Stitch each chain from its scan_in buffer to its scan_out buffer
report = ["chain  clock       flops  first stages  length um  first flop / last flop"]
for bit, clock, order in chains:
    in_term, in_net = port_net(f"scan_in[{bit}]")
    out_term, out_net = port_net(f"scan_out[{bit}]")

    # Buffer the scan input at its pin
    in_buffer = odb.dbInst_create(block, buffer, f"scan_in_buffer{bit}")
    in_buffer.findITerm("A").connect(in_net)
    chain_net = odb.dbNet_create(block, f"scan_in_buffered{bit}")
    in_buffer.findITerm("Y").connect(chain_net)
    place_near(in_buffer, in_term)

    # Join each SI to the previous flop's QN
    for inst in order:
        pin = inst.findITerm("SI")
        pin.disconnect()
        pin.connect(chain_net)
        chain_net = output_net(inst)

    # Drive the scan output from the last QN, through the port's buffer where it has one
    source = driver(out_net)
    if isinstance(source, odb.dbITerm) and single_input(source.getInst()) is not None:
        pin = single_input(source.getInst())
        pin.disconnect()
        pin.connect(chain_net)
    else:
        if isinstance(source, odb.dbITerm):
            source.disconnect()
        out_buffer = odb.dbInst_create(block, buffer, f"scan_out_buffer{bit}")
        out_buffer.findITerm("A").connect(chain_net)
        out_buffer.findITerm("Y").connect(out_net)
        place_near(out_buffer, out_term)
    stages = sum(1 for inst in order if first_stage(inst))
    report.append(f"{bit:5d}  {clock:10s} {len(order):6d}  {stages:12d}  {length_um(order):9.0f}  "
                  f"{order[0].getName()} / {order[-1].getName()}")

# Gate every scan output with the enable
# A chain's last flip-flop has no reset, so scan_out would be unknown after reset in functional
# operation. The AND gate holds it low there and passes the chain in shift.
gate_master_name = os.environ.get("SCAN_OUTPUT_GATE", "")
if gate_master_name:
    gate_master = db.findMaster(gate_master_name)
    if gate_master is None:
        sys.exit(f"stitch: no master {gate_master_name}")
    enable_term = block.findBTerm("scan_en")
    if enable_term is None or enable_term.getNet() is None:
        sys.exit("stitch: no scan_en net to gate the scan outputs with")
    enable_net = enable_term.getNet()
    gated = 0
    for term in block.getBTerms():
        match = re.fullmatch(r"scan_out\[(\d+)\]", term.getName())
        if not match:
            continue
        net = term.getNet()
        if net is None or driver(net) is None:
            sys.exit(f"stitch: {term.getName()} has no driver to gate")
        bit = match.group(1)
        term.disconnect()
        # Give the port's name to the buffer's output net, since the netlist would merge a net of
        # that name with the port
        if net.getName().replace("\\", "") == term.getName().replace("\\", ""):
            net.rename(f"scan_out_chain{bit}")
        gate = odb.dbInst_create(block, gate_master, f"scan_out_gate{bit}")
        gate.findITerm("A").connect(net)
        gate.findITerm("B").connect(enable_net)
        gated_net = odb.dbNet_create(block, f"scan_out_gated{bit}")
        gate.findITerm("Y").connect(gated_net)
        place_near(gate, term)

        # Buffer the gate at the port, since no logic may drive a port directly
        port_buffer = odb.dbInst_create(block, buffer, f"scan_out_port_buffer{bit}")
        port_buffer.findITerm("A").connect(gated_net)
        port_net = odb.dbNet_create(block, term.getName())
        port_buffer.findITerm("Y").connect(port_net)
        term.connect(port_net)
        place_near(port_buffer, term)
        gated += 1
    print(f"stitch: {gated} scan outputs gated by scan_en through {gate_master_name} and a buffer")

# Remove tie cells that the scan outputs leave without a load
for inst in list(block.getInsts()):
    if not inst.getMaster().getName().startswith(("TIELO", "TIEHI")):
        continue
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    if all(len([pin for pin in net.getITerms() if not pin.isOutputSignal()]) + len(net.getBTerms()) == 0
           for net in nets):
        print(f"stitch: removed {inst.getName()}, which drives nothing now")
        for net in nets:
            odb.dbNet_destroy(net)
        odb.dbInst_destroy(inst)

text = "\n".join(report) + "\n"
print(text, end="")
with open(f"{out}/stitch_chains.rpt", "w") as rpt:
    rpt.write(text)

# Legalize the new buffers
design.evalTclString("detailed_placement")
design.evalTclString("check_placement -verbose")
design.evalTclString(f"write_verilog {out}/stitch.v")
design.writeDb(f"{out}/stitch.odb")
