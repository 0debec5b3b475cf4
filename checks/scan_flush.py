# Scan shift through every chain

import argparse
import collections
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_models
import netlist
from check_report import Check, CheckError

SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
PASS_THROUGH = re.compile(r"(BUF|INV|HB)\w*_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_(L|R|SL)$")
ENABLE_GATE = re.compile(r"AND2x\d+_ASAP7_75t_(L|R|SL)$")
RESET_PORT = re.compile(r"\w*rst_n\d*$")
PERIOD_NS = 5.0
WINDOW = 64
MARGIN = 96


class Graph:
    """Drivers and loads of every net of a flat design."""

    def __init__(self, design, directions, enable=None):
        self.design = design
        self.enable = enable
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        self.fights = collections.defaultdict(list)
        unknown = collections.Counter()
        for index, (name, cell, pins) in enumerate(design.cells):
            cell_pins = directions.get(cell)
            if cell_pins is None:
                unknown[cell] += 1
                continue
            for pin, nets in pins.items():
                for net in nets:
                    if cell_pins.get(pin) == "input":
                        self.loads[net].append((index, pin))
                    elif cell_pins.get(pin) == "output":
                        if net in self.drivers:
                            self.fights[net].append((index, pin))
                        self.drivers[net] = (index, pin)
        self.unknown = unknown

    def cell(self, index):
        return self.design.cells[index]

    def reach(self, net, stops):
        """Scan inputs and ports that net reaches through buffers, inverters and AND gates with the scan
        enable, with inversions on the way."""
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in stops:
                found.append(("port", stops[net], inversions))
            for index, pin in self.loads.get(net, []):
                name, cell, pins = self.cell(index)
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", index, inversions))
                elif PASS_THROUGH.match(cell) and pin == "A" and "Y" in pins:
                    frontier.append((pins["Y"][0], inversions + cell.startswith("INV")))
                elif ENABLE_GATE.match(cell) and pin in ("A", "B") and "Y" in pins:
                    other = pins["B" if pin == "A" else "A"][0]
                    if self.buffered_from(other, self.enable):
                        frontier.append((pins["Y"][0], inversions))
        return found

    def buffered_from(self, net, root):
        """Whether net is root, or comes from it through buffers alone."""
        while root is not None and net != root:
            driver = self.drivers.get(net)
            if driver is None:
                return False
            name, cell, pins = self.cell(driver[0])
            if not PASS_THROUGH.match(cell) or cell.startswith("INV") or "A" not in pins:
                return False
            net = pins["A"][0]
        return root is not None

    def clock_root(self, net, ports, cache):
        """The input port that a clock net comes from, through buffers, inverters and clock gates."""
        start = net
        path = []
        while net not in cache:
            if net in ports:
                cache[net] = ports[net]
                break
            driver = self.drivers.get(net)
            if driver is None:
                cache[net] = f"undriven net {net}"
                break
            name, cell, pins = self.cell(driver[0])
            source = "A" if PASS_THROUGH.match(cell) else "CLK" if CLOCK_GATE.match(cell) else None
            if source is None or source not in pins:
                cache[net] = f"{cell} {name}"
                break
            path.append(net)
            net = pins[source][0]
        for step in path:
            cache[step] = cache[net]
        return cache[start]


def trace(graph, design, scan_in, scan_out):
    """Flops and inversions of each chain, from its scan input to its scan output."""
    inputs = design.top.bits(scan_in)[::-1]
    outputs = {design.port_net(name): bit for bit, name in enumerate(design.top.bits(scan_out)[::-1])}
    chains = []
    used = set()
    for bit, name in enumerate(inputs):
        net = design.port_net(name)
        flops = []
        inverters = 0
        while True:
            found = graph.reach(net, outputs)
            where = f"chain {bit}, after {len(flops)} flops"
            if not found:
                raise CheckError(f"{where}: net {net} reaches no scan input and no {scan_out} bit")
            if len(found) > 1:
                raise CheckError(f"{where}: net {net} forks to {len(found)} scan inputs or outputs")
            kind, target, inversions = found[0]
            inverters += inversions
            if kind == "port":
                if target != bit:
                    raise CheckError(f"{where}: the chain ends at {scan_out}[{target}]")
                break
            if target in used:
                raise CheckError(f"{where}: flop {graph.cell(target)[0]} is on two chains or in a loop")
            used.add(target)
            flops.append(target)
            net = graph.cell(target)[2]["QN"][0]
        chains.append({"bit": bit, "flops": flops, "inverters": inverters,
                       "parity": (len(flops) + inverters) % 2})
    return chains


def testbench(design, path, cycles, clocks, holds, scan_in, scan_out, scan_enable, pattern_file):
    top = design.top
    lines = ["`timescale 1ns/10ps", "module scan_flush_tb;"]
    for port in top.ports:
        width = len(top.bits(port))
        vector = f"[{width - 1}:0] " if port in top.ranges else ""
        kind = "reg" if top.directions[port] == "input" else "wire"
        lines.append(f"  {kind} {vector}{port};")
    count = len(top.bits(scan_in))
    lines += [f"  reg [{count - 1}:0] pattern [0:{cycles - 1}];", "  integer cycle;", ""]
    lines.append(f"  {top.name} dut (" + ", ".join(f".{port}({port})" for port in top.ports) + ");")
    lines += ["", "  initial begin", f"    $readmemb(\"{pattern_file}\", pattern);"]
    for port in top.ports:
        if top.directions[port] != "input" or port == scan_in:
            continue
        value = 1 if port == scan_enable else holds.get(port, 0)
        lines.append(f"    {port} = {value};")
    half = PERIOD_NS / 2
    clock_up = " ".join(f"{clock} = 1;" for clock in clocks)
    clock_down = " ".join(f"{clock} = 0;" for clock in clocks)
    lines += [
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      {scan_in} = pattern[cycle];",
        f"      #({half * 0.8});",
        f"      $display(\"OUT %b\", {scan_out});",
        f"      #({half * 0.2});",
        f"      {clock_up}",
        f"      #({half});",
        f"      {clock_down}",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def measure(outputs, pattern, bit, longest):
    """Delay and polarity with which the chain's output repeats its input over the last cycles."""
    cycles = len(outputs)
    window = range(cycles - WINDOW, cycles)
    seen = "".join(outputs[cycle][bit] for cycle in window)
    if any(value not in "01" for value in seen):
        return None, f"unknown values at the output in the last {WINDOW} cycles ({seen[:16]}...)"
    for delay in range(0, min(longest, cycles - WINDOW) + 1):
        sent = "".join(pattern[cycle - delay][bit] for cycle in window)
        if sent == seen:
            return (delay, 0), ""
        if sent == seen.translate(str.maketrans("01", "10")):
            return (delay, 1), ""
    return None, "the output repeats no delayed copy of the input"


def main(check):
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", nargs="+", required=True, help="the top's netlist first, then its blocks'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--hold", nargs="*", default=[], metavar="PORT=VALUE",
                        help="input values in shift; resets (*rst_n*) default to 1, other inputs to 0")
    parser.add_argument("--sram", nargs="*", default=["fakeram_256x128"], help="SRAM models of the kit")
    parser.add_argument("--work", required=True, help="folder for the testbench and the simulation")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.chains < 1:
        raise CheckError("no chains to flush")

    # Read and flatten the netlists
    for path in args.netlist:
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")
    check.say(f"reading {' '.join(args.netlist)}")
    try:
        modules = netlist.parse(args.netlist)
        design = netlist.Design(modules, args.top)
    except netlist.NetlistError as error:
        raise CheckError(f"netlist: {error}")
    check.say(f"{len(design.cells)} leaf cells under {args.top}")
    if len(design.top.bits(args.scan_in)) != args.chains or len(design.top.bits(args.scan_out)) != args.chains:
        raise CheckError(f"{args.top} has {len(design.top.bits(args.scan_in))} {args.scan_in} and "
                         f"{len(design.top.bits(args.scan_out))} {args.scan_out} bits, not {args.chains}")

    # Trace each chain from its scan input
    directions = kit_models.directions()
    graph = Graph(design, directions, design.port_net(args.scan_enable))
    for cell, count in sorted(graph.unknown.items()):
        check.say(f"{count} instances of {cell}, which is no kit cell, are left out of the trace")
    if graph.fights:
        net = sorted(graph.fights)[0]
        raise CheckError(f"{len(graph.fights)} nets have more than one driver, among them {net}")
    chains = trace(graph, design, args.scan_in, args.scan_out)
    ports = {design.port_net(bit): port for port in design.top.ports if design.top.directions[port] == "input"
             for bit in design.top.bits(port)}
    cache = {}
    clocks = set()
    for chain in chains:
        roots = collections.Counter(graph.clock_root(graph.cell(index)[2]["CLK"][0], ports, cache)
                                    for index in chain["flops"])
        chain["clock"] = " ".join(sorted(roots))
        if len(roots) > 1:
            check.fail(f"chain {chain['bit']} mixes clocks: {dict(roots)}")
        clocks.update(root for root in roots if root in design.top.ports)
        check.say(f"chain {chain['bit']:2d}: {len(chain['flops']):5d} flops, {chain['inverters']} inverters, "
                  f"{'inverts' if chain['parity'] else 'keeps polarity'}, clock {chain['clock']}")
    scan_flops = sum(1 for _, cell, _ in design.cells if SCAN_FLOP.match(cell))
    on_chains = sum(len(chain["flops"]) for chain in chains)
    check.say(f"{on_chains} of {scan_flops} scan flops are on the {args.chains} chains")
    if on_chains != scan_flops:
        check.fail(f"{scan_flops - on_chains} scan flops are on no chain")
    if not clocks:
        raise CheckError("no chain is clocked from an input port")

    # Simulate the shift
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + MARGIN + WINDOW
    randomizer = random.Random(args.seed)
    pattern = ["".join(randomizer.choice("01") for _ in range(args.chains)) for _ in range(cycles)]
    os.makedirs(args.work, exist_ok=True)
    pattern_file = os.path.join(args.work, "pattern.txt")
    with open(pattern_file, "w") as out:
        out.write("\n".join(pattern) + "\n")
    holds = {port: 1 for port in design.top.ports if RESET_PORT.fullmatch(port)}
    for entry in args.hold:
        port, _, value = entry.partition("=")
        holds[port] = int(value)
    check.say(f"shifting {cycles} cycles at {PERIOD_NS} ns with {args.scan_enable} high, clocks "
              f"{' '.join(sorted(clocks))}, held {' '.join(f'{port}={value}' for port, value in sorted(holds.items()))}")
    bench = os.path.join(args.work, "scan_flush_tb.v")
    testbench(design, bench, cycles, sorted(clocks), holds, args.scan_in, args.scan_out, args.scan_enable,
              pattern_file)
    models = kit_models.write(args.work, args.sram)
    binary = os.path.join(args.work, "scan_flush.vvp")
    compile_log = os.path.join(args.work, "compile.log")
    with open(compile_log, "w") as log:
        status = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_flush_tb", bench, models,
                                 *args.netlist], stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CheckError(f"iverilog failed, see {compile_log}")
    check.say("compiled with Icarus; running")
    run_log = os.path.join(args.work, "run.log")
    with open(run_log, "w") as log:
        status = subprocess.run(["vvp", "-n", binary], stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CheckError(f"vvp failed, see {run_log}")
    outputs = [line.split()[1][::-1] for line in open(run_log) if line.startswith("OUT ")]
    if len(outputs) != cycles:
        raise CheckError(f"the simulation gave {len(outputs)} of {cycles} cycles, see {run_log}")
    pattern = [row[::-1] for row in pattern]

    # Compare each output with its input, delayed by the chain's length
    for chain in chains:
        bit = chain["bit"]
        measured, problem = measure(outputs, pattern, bit, cycles)
        label = f"chain{bit}"
        if measured is None:
            check.fail(f"{label}: {problem}")
            check.say(f"{label}: {problem}")
            continue
        delay, inverted = measured
        check.figure(f"{label}.length", delay, "flops")
        if delay != len(chain["flops"]):
            check.fail(f"{label}: shifts through {delay} flops, traced {len(chain['flops'])}")
        if inverted != chain["parity"]:
            check.fail(f"{label}: output {'inverted' if inverted else 'upright'}, traced the other way")
        check.say(f"{label}: pattern out after {delay} cycles, {'inverted' if inverted else 'upright'}, "
                  f"{'as traced' if delay == len(chain['flops']) and inverted == chain['parity'] else 'NOT as traced'}")


if __name__ == "__main__":
    Check("scan_flush").run(main)
