# RTL against the synthesized netlist

import argparse
import collections
import concurrent.futures
import fnmatch
import gzip
import json
import os
import re
import resource
import signal
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
from check_report import Check, CheckError

SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
PASS_THROUGH = re.compile(r"(BUF|INV|CKINV|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
GOLD_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr",
              "$dffsre"}
GOLD_UNSUPPORTED = {"$ff", "$dlatch", "$adlatch", "$dlatchsr", "$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr",
                    "$memwr_v2", "$meminit", "$meminit_v2"}
FLOP_NAME = re.compile(r"(?P<wire>.+?)(\[(?P<index>-?\d+)\])?\$_[A-Z0-9_]+_")
SHOWN = 4
CUT = "rtl_equiv.register."


class Kit:
    """Flip-flops and latches of the kit's Liberty files, with their clock pin, edge and outputs."""

    def __init__(self, paths):
        self.flops = {}
        self.latches = set()
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as stream:
                text = stream.read()
            for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
                name = chunk[:chunk.index(")")].strip().strip('"')
                if re.search(r"\blatch\s*\(", chunk):
                    self.latches.add(name)
                if not re.search(r"\bff\s*\(", chunk):
                    continue
                clocked_on = re.search(r"clocked_on\s*:\s*\"([^\"]+)\"", chunk)
                if not clocked_on:
                    raise CheckError(f"{path}: flop {name} has no clocked_on")
                clock = clocked_on.group(1).strip()
                pins = {}
                places = [(found.start(), found.group(1))
                          for found in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", chunk)]
                for index, (start, pin) in enumerate(places):
                    end = places[index + 1][0] if index + 1 < len(places) else len(chunk)
                    direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk[start:end])
                    if direction:
                        pins[pin] = direction.group(1)
                self.flops[name] = {
                    "clock": clock.lstrip("!"),
                    "rising": not clock.startswith("!"),
                    "outputs": [pin for pin, direction in pins.items() if direction == "output"],
                }


class GoldModule:
    """Wires, registers and their clocks of one elaborated RTL module, from Yosys JSON."""

    def __init__(self, name, data, modules):
        self.name = name
        self.ports = data["ports"]
        self.all_wires = {}
        self.name_of_bit = {}
        for wire, info in sorted(data["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
            self.all_wires[wire] = (info["bits"], info.get("offset", 0), bool(info.get("upto", 0)))
            for position, bit in enumerate(info["bits"]):
                self.name_of_bit.setdefault(bit, (wire, position))
        self.wires = {wire: spec for wire, spec in self.all_wires.items()
                      if not data["netnames"][wire].get("hide_name")}
        self.unsupported = collections.Counter()
        self.children = {}
        self.register_bits = set()
        self.clock_of_bit = {}

        # Find what drives each bit, and the clock of each register bit
        source_of_bit = {}
        self.driver_of_bit = {}
        self.inputs_of_cell = {}
        for port, spec in self.ports.items():
            for position, bit in enumerate(spec["bits"]):
                source_of_bit.setdefault(bit, self.bit_name(port, position))
        for cell, info in data["cells"].items():
            kind = info["type"]
            if kind in GOLD_UNSUPPORTED:
                self.unsupported[kind] += 1
            if not kind.startswith("$"):
                self.children[cell] = kind
            directions = info.get("port_directions") or {
                port: spec["direction"] for port, spec in modules.get(kind, {}).get("ports", {}).items()}
            self.inputs_of_cell[cell] = []
            for pin, bits in info["connections"].items():
                if directions.get(pin) == "output":
                    for position, bit in enumerate(bits):
                        self.driver_of_bit[bit] = cell
                        if not kind.startswith("$"):
                            source_of_bit.setdefault(bit, f"{cell}.{pin}" + (f"[{position}]" if len(bits) > 1 else ""))
                else:
                    self.inputs_of_cell[cell] += [bit for bit in bits if isinstance(bit, int)]
        for cell, info in data["cells"].items():
            if info["type"] not in GOLD_FLOPS:
                continue
            clock = info["connections"]["CLK"][0]
            rising = int(str(info["parameters"].get("CLK_POLARITY", "1")), 2) == 1
            for bit in info["connections"]["Q"]:
                self.register_bits.add(bit)
                self.clock_of_bit[bit] = (source_of_bit.get(clock, f"net {clock}"), rising)

    def clocks_behind(self, bit, limit=20000):
        """Clocks and edges of the registers that a bit is or comes from, or None past the limit."""
        found = set()
        stack = [bit]
        seen = set()
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            if len(seen) > limit:
                return None
            if bit in self.clock_of_bit:
                found.add(self.clock_of_bit[bit])
            elif bit in self.driver_of_bit:
                stack += self.inputs_of_cell[self.driver_of_bit[bit]]
        return found

    def bit_name(self, wire, position):
        bits, offset, upto = self.all_wires[wire]
        if len(bits) == 1 and offset == 0:
            return wire
        index = offset + (len(bits) - 1 - position if upto else position)
        return f"{wire}[{index}]"

    def position(self, wire, index):
        bits, offset, upto = self.wires[wire]
        position = offset + len(bits) - 1 - index if upto else index - offset
        return position if 0 <= position < len(bits) else None

    def register(self, flop):
        """The RTL wire and bit that a netlist flop is named after, or None."""
        found = FLOP_NAME.fullmatch(flop)
        if not found:
            return None
        wire, index = found.group("wire"), found.group("index")
        if index is not None and wire in self.wires and self.position(wire, int(index)) is not None:
            return wire, self.position(wire, int(index))
        whole = flop[:found.end("index") + 1] if index is not None else wire
        if whole in self.wires and len(self.wires[whole][0]) == 1:
            return whole, 0
        return None


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return "\\" + name + " "


def verilog_net(bit):
    return escaped(plain(bit)) if bit.startswith("\\") else bit


def run_yosys(script, log_path, timeout, memory_bytes):
    """Run one Yosys script under a memory limit, and return its status, seconds and peak memory in MB."""
    def limit():
        resource.setrlimit(resource.RLIMIT_AS, (memory_bytes, memory_bytes))

    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(["yosys", "-s", script], stdout=log, stderr=subprocess.STDOUT, preexec_fn=limit,
                                   start_new_session=True)
        expired = threading.Event()

        def stop():
            expired.set()
            os.killpg(process.pid, signal.SIGKILL)

        timer = threading.Timer(timeout, stop)
        timer.start()
        # Reap the process here rather than in Popen, since only wait4 gives its own peak memory
        pid, status, usage = os.wait4(process.pid, 0)
        timer.cancel()
        process.returncode = os.waitstatus_to_exitcode(status)
    status = "timeout" if expired.is_set() else process.returncode
    return status, time.time() - start, usage.ru_maxrss / 1024

def elaborate(args, work, check):
    """The RTL as synthesis reads it, with processes turned into cells, written to gold.il and gold.json."""
    design = json.load(open(args.design))
    top = design["top"]
    boxes = []
    for path in args.partition:
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")
        boxes.append(json.load(open(path)))
    box_names = [box["top"] for box in boxes]
    files = [path for path in design["files"]
             if not any(fnmatch.fnmatch(path, f"*/{name}*.sv") for name in box_names)]
    for path in files + [path for box in boxes for path in box["files"]]:
        if not os.path.isfile(path):
            raise CheckError(f"no RTL file {path}")
    check.say(f"{len(files)} RTL files of {len(design['files'])} read for {top}, and "
              f"{', '.join(box_names) or 'no partition'} as a black box with its own RTL's ports")

    # Read the RTL as flow/common/synth.tcl does, then only turn processes into cells
    script = os.path.join(work, "gold.ys")
    slang = "read_slang -D SYNTHESIS --ignore-assertions --no-implicit-memories"
    with open(script, "w") as out:
        out.write(f"read_liberty -lib -setattr liberty_cell {' '.join(args.liberty + args.macro_liberty)}\n")
        for box in boxes:
            out.write(f"{slang} --top {box['top']} {' '.join(box['files'])}\n")
            out.write(f"blackbox {box['top']}\n")
            out.write("delete A:blackbox=1 %n\n")
        out.write(f"{slang} --top {top} --keep-hierarchy {' '.join(files)}\n")
        out.write("setattr -unset init\n")
        out.write(f"hierarchy -check -top {top}\n")
        out.write("proc\nopt_expr\nopt_clean\n")
        out.write("delete =A:liberty_cell\n")
        out.write(f"write_rtlil {os.path.join(work, 'gold.il')}\n")
        out.write(f"write_json {os.path.join(work, 'gold.json')}\n")
    log_path = os.path.join(work, "gold.log")
    status, seconds, peak = run_yosys(script, log_path, args.timeout, args.memory_gb << 30)
    if status != 0:
        raise CheckError(f"the RTL's elaboration failed ({status}), see {log_path}")
    check.say(f"RTL elaborated in {seconds:.0f} s and {peak or 0:.0f} MB, log {log_path}")
    return top, box_names, json.load(open(os.path.join(work, "gold.json")))["modules"]


def split_modules(path):
    """Text of each module of a netlist, by its name without the escape."""
    text = open(path).read()
    spans = {}
    for found in re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule\b", text, flags=re.S | re.M):
        spans[plain(found.group(1))] = found.group(0) + "\n"
    return spans


def split_rtlil(path):
    """Text of each module of an RTLIL file, with the attributes before it, by name without the escape."""
    texts = {}
    lines = []
    name = None
    for line in open(path):
        if line.startswith("module "):
            name = plain(line.split()[1])
        if name or line.startswith("attribute "):
            lines.append(line)
        if line.rstrip() == "end" and name:
            texts[name] = "".join(lines)
            lines, name = [], None
    return texts


def clock_sources(module, child_ports):
    """A function from a netlist clock net to the port or child pin behind it, through buffers and inverters."""
    drivers = {}
    for cell, instance, pins in module.instances:
        if PASS_THROUGH.match(cell) and "Y" in pins and "A" in pins:
            drivers[pins["Y"][0]] = (None, pins["A"][0], bool(INVERTER.match(cell)))
        elif plain(cell) in child_ports:
            for pin, bits in pins.items():
                spec = child_ports[plain(cell)].get(pin)
                if spec and spec["direction"] == "output":
                    for order, net in enumerate(bits):
                        position = len(bits) - 1 - order
                        drivers[net] = (f"{plain(instance)}.{pin}" + (f"[{position}]" if len(bits) > 1 else ""),
                                        None, False)
    ports = {net: plain(net) for port in module.ports for net in module.bits(port)}

    def source(net):
        inversions = 0
        seen = set()
        while net not in ports and net in drivers and net not in seen:
            seen.add(net)
            name, upstream, inverts = drivers[net]
            if name:
                return name, inversions
            inversions += inverts
            net = upstream
        return (ports[net] if net in ports else f"net {plain(net)}"), inversions

    return source


def rewire(text, instance, pin, net):
    """The module text with one pin of one instance connected to another net."""
    start = re.search(re.escape(instance) + r"\s*\(", text)
    if not start:
        raise CheckError(f"no instance {instance} in the netlist text")
    end = text.index(");", start.end())
    statement = text[start.start():end]
    connection = re.search(r"\." + pin + r"\((?:\\\S+\s|[^()\\])*\)", statement)
    if connection:
        statement = statement[:connection.start()] + f".{pin}({net})" + statement[connection.end():]
    else:
        opening = statement.index("(", len(instance))
        statement = statement[:opening + 1] + f"\n    .{pin}({net})," + statement[opening + 1:]
    return text[:start.start()] + statement + text[end:]


def prepare(job, kit, work):
    """Both sides of one module, each register of the netlist on a net that the RTL side names too."""
    module, gold = job["gate"], job["gold"]
    source = clock_sources(module, job["child_ports"])
    found = {"matched": set(), "renamed": [], "clock_faults": [], "clocks": collections.Counter()}
    cuts = []
    for cell, instance, pins in module.instances:
        if cell not in kit.flops:
            continue
        info = kit.flops[cell]
        clock_net = pins.get(info["clock"], [None])[0]
        clock, inversions = source(clock_net) if clock_net else ("nothing", 0)
        rising = info["rising"] != bool(inversions % 2)
        found["clocks"][(clock, rising)] += 1
        target = gold.register(plain(instance))
        if target is None:
            found["renamed"].append(plain(instance))
            continue
        wire, position = target
        gold_bit = gold.wires[wire][0][position]
        found["matched"].add(gold_bit)

        # Compare the clock and its edge with the RTL's
        rtl_clocks = gold.clocks_behind(gold_bit)
        name = gold.bit_name(wire, position)
        if rtl_clocks is None:
            found["clock_faults"].append(f"{plain(instance)}: the fan-in of {name} is too large to find its clock")
        elif len(rtl_clocks) != 1:
            found["clock_faults"].append(f"{plain(instance)}: {name} comes from {len(rtl_clocks)} clocks in the RTL")
        elif rtl_clocks != {(clock, rising)}:
            rtl_clock, rtl_rising = next(iter(rtl_clocks))
            found["clock_faults"].append(f"{plain(instance)}: clock {clock} {'rise' if rising else 'fall'}, in the RTL "
                                         f"{rtl_clock} {'rise' if rtl_rising else 'fall'}")

        outputs = [pin for pin in info["outputs"] if pin in ("Q", "QN")]
        if len(outputs) != 1:
            raise CheckError(f"flop cell {cell} has outputs {' '.join(info['outputs'])}")
        cuts.append((wire, position, instance, outputs[0], pins.get(outputs[0], [None])[0]))

    # Give each flop's state a net of its own, which every reader of the flop then reads. Each RTL register gets
    # one such bus, named alike on both sides, so that equiv_make cuts both sides there and equiv_simple proves
    # each bus as one group.
    text = re.sub(r"^module\s+\S+\s*\(", "module gate(", job["text"], count=1)
    gate_lines = []
    gold_lines = []
    buses = sorted({wire for wire, position, instance, pin, old in cuts})
    for wire in buses:
        width = len(gold.wires[wire][0])
        gate_lines.append(f"  wire {f'[{width - 1}:0] ' if width > 1 else ''}{escaped(CUT + wire)};")
        gold_lines += [f"  wire {f'width {width} ' if width > 1 else ''}\\{CUT + wire}",
                       f"  connect \\{CUT + wire} \\{wire}"]
    for number, (wire, position, instance, pin, old) in enumerate(cuts, 1):
        state = f"\\rtl_equiv.state{number} "
        cut = escaped(CUT + wire) + (f"[{position}]" if len(gold.wires[wire][0]) > 1 else "")
        invert = "~" if pin == "QN" else ""
        text = rewire(text, instance, pin, state)
        gate_lines += [f"  wire {state};", f"  assign {cut} = {invert}{state};"]
        if old is not None:
            gate_lines.append(f"  assign {verilog_net(old)} = {invert}{cut};")
    cut_at = text.rindex("endmodule")
    text = text[:cut_at] + "\n".join(gate_lines) + "\n" + text[cut_at:]
    gate_path = os.path.join(work, "gate.v")
    with open(gate_path, "w") as out:
        out.write(text)

    gold_text = job["gold_text"]
    gold_text = re.sub(r"^attribute \\top .*\n", "", gold_text, flags=re.M)
    gold_text = re.sub(r"^module \S+$", lambda line: "module \\gold", gold_text, count=1, flags=re.M)
    cut_at = gold_text.rindex("\nend")
    gold_text = gold_text[:cut_at] + "\n" + "\n".join(gold_lines) + gold_text[cut_at:]
    gold_path = os.path.join(work, "gold.il")
    with open(gold_path, "w") as out:
        out.write("".join(job["child_texts"]) + gold_text)
    found["cuts"] = len(cuts)
    found["buses"] = len(buses)
    return gate_path, gold_path, found


def write_script(job, args, work, gate_path, gold_path, absent_wires):
    """Yosys script that proves one netlist module against its RTL."""
    script = os.path.join(work, "equiv.ys")
    with open(script, "w") as out:
        # Read the kit, with working flops and black-box clock gates and SRAMs
        out.write(f"read_liberty -lib {' '.join(args.liberty + args.macro_liberty)}\n")
        out.write(f"read_liberty -ignore_miss_func {' '.join(args.liberty)}\n")

        # Read the RTL module as gold, with its children as black boxes
        out.write(f"read_rtlil {gold_path}\n")
        for child in job["children"]:
            out.write(f"blackbox ={child}\n")

        # Let the RTL's registers that the netlist lacks settle to constants where they can
        if absent_wires:
            out.write("select -set absent " + " ".join(f"gold/w:{wire}" for wire in sorted(absent_wires)) + "\n")
            for round in range(3):
                out.write("opt_dff -sat @absent %ci1\n")
            out.write("opt_clean gold\n")

        # Read the netlist module as gate, with its cells' functions
        out.write(f"read_verilog -noautowire {gate_path}\n")
        out.write("hierarchy -check\n")
        out.write("flatten gate\n")
        out.write("async2sync gold gate\n")
        out.write("opt_clean gold gate\n")
        out.write("stat gold gate\n")

        # Prove
        out.write("equiv_make gold gate equiv\n")
        out.write("hierarchy -top equiv\n")
        out.write("equiv_simple\n")
        out.write(f"equiv_induct -ignore-unknown-cells -seq {args.seq}\n")
        out.write("equiv_status\n")
        out.write("equiv_status -assert\n")
    return script


def prove(job, args, kit):
    """Prove one module and return its result."""
    name = job["name"]
    work = os.path.join(args.work, "modules", re.sub(r"[^\w.]+", "_", name))
    os.makedirs(work, exist_ok=True)
    result = {"name": name, "cells": len(job["gate"].instances), "proved": 0, "unproved": None, "points": 0,
              "seconds": 0.0, "memory": None, "faults": [], "by_induction": 0, "constant": 0}
    try:
        gate_path, gold_path, found = prepare(job, kit, work)
    except CheckError as error:
        result["faults"].append(str(error))
        return result
    gold = job["gold"]
    absent = [gold.name_of_bit[bit] for bit in gold.register_bits - found["matched"]]
    result.update(registers=len(gold.register_bits), matched=len(found["matched"] & gold.register_bits),
                  absent=sorted(gold.bit_name(wire, position) for wire, position in absent),
                  renamed=found["renamed"], clocks=found["clocks"], clock_faults=len(found["clock_faults"]),
                  cuts=found["cuts"])
    result["faults"] += found["clock_faults"]

    # Run the proof
    script = write_script(job, args, work, gate_path, gold_path, {wire for wire, position in absent})
    log_path = os.path.join(work, "equiv.log")
    status, seconds, peak = run_yosys(script, log_path, args.timeout, args.memory_gb << 30)
    result.update(seconds=seconds, memory=peak, log=log_path)
    text = open(log_path, errors="replace").read()

    # Read the verdict
    result["constant"] = len(re.findall(r"^Setting constant \d-bit at position", text, flags=re.M))
    stages = [int(count) for count in re.findall(r"^Proved (\d+) previously unproven \$equiv cells\.$", text,
                                                 flags=re.M)]
    result["by_induction"] = stages[1] if len(stages) > 1 else 0
    result["undriven"] = [net for net in re.findall(r"^Setting undriven nets to undef: (.*)$", text, flags=re.M)
                          if CUT not in net]
    counts = re.search(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) are "
                       r"unproven\.", text)
    if status == "timeout":
        result["faults"].append(f"no verdict within {args.timeout} s")
    elif "std::bad_alloc" in text or status in (-6, -9):
        result["faults"].append(f"out of memory at {args.memory_gb} GB")
    elif not counts:
        errors = re.findall(r"^ERROR: (.*)$", text, flags=re.M)
        result["faults"].append(errors[0] if errors else f"Yosys ended with status {status} and no verdict")
    else:
        total, proved, unproved = (int(value) for value in counts.groups())
        result.update(points=total, proved=proved, unproved=unproved)
        if unproved:
            first = text[counts.start():]
            first = first[:first.find("Executing EQUIV_STATUS")]
            points = re.findall(r"^\s+Unproven \$equiv (.*)$", first, flags=re.M)
            points_path = os.path.join(work, "points.txt")
            with open(points_path, "w") as out:
                out.write("\n".join(points) + "\n")
            result["faults"].append(f"{unproved} of {total} points unproved, see {points_path}")
        elif status != 0:
            result["faults"].append(f"Yosys ended with status {status}, see {log_path}")
        if total == 0:
            result["faults"].append("nothing to compare")

        # Trust the lock-step model of the clocks only where one clock drives every register
        unsettled = len(result["absent"]) - result["constant"] + len(found["renamed"])
        if len(found["clocks"]) > 1 and (result["by_induction"] or unsettled > 0):
            result["faults"].append(f"{len(found['clocks'])} clocks, and the proof steps all registers at once "
                                    f"({result['by_induction']} points by induction, {unsettled} registers "
                                    "matched by no name)")

        # Check that every register took part
        compared = set(re.findall(r"^Presumably equivalent wires: .* -> " + re.escape(CUT) + r"(\S+)$", text,
                                  flags=re.M))
        if len(compared) != found["buses"]:
            result["faults"].append(f"{found['buses'] - len(compared)} of {found['buses']} registers not compared")
    return result


def family(name):
    return name.split("$")[0]


def main(check):
    parser = argparse.ArgumentParser(description="Prove, one module at a time, that a synthesized netlist with its "
                                                 "hierarchy kept implements the RTL")
    parser.add_argument("--design", default="designs/rua_top.json", help="design file that lists the RTL")
    parser.add_argument("--partition", nargs="*", default=[], help="design files of hardened partitions, read as "
                                                                   "black boxes with their RTL's ports")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, before scan insertion")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty files that synthesis mapped to")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="Liberty files of macros, read as black boxes")
    parser.add_argument("--work", required=True, help="folder for the runs")
    parser.add_argument("--jobs", type=int, default=4, help="modules proved at once")
    parser.add_argument("--timeout", type=int, default=900, help="seconds allowed for one module")
    parser.add_argument("--memory-gb", type=int, default=12, help="memory allowed for one Yosys run")
    parser.add_argument("--seq", type=int, default=2, help="cycles that equiv_induct unrolls")
    parser.add_argument("--only", nargs="*", default=[], help="prove only these modules, by name or by RTL module; "
                                                              "the rest then count as not proved")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    for path in [args.design, args.netlist] + args.liberty + args.macro_liberty:
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")
    started = time.time()

    # Read the netlist, every line of it
    try:
        gates = {plain(name): module for name, module in netlist.parse([args.netlist]).items()}
    except netlist.NetlistError as error:
        raise CheckError(f"{args.netlist}: {error}")
    texts = split_modules(args.netlist)
    if set(texts) != set(gates):
        raise CheckError(f"{args.netlist}: the module texts do not match the parsed modules")
    kit = Kit(args.liberty)
    cells = collections.Counter(cell for module in gates.values() for cell, instance, pins in module.instances)
    check.say(f"{len(gates)} modules and {sum(cells.values())} instances in {args.netlist}")

    # Check that the netlist is from before scan insertion
    scan = sum(count for cell, count in cells.items() if SCAN_FLOP.match(cell))
    flops = sum(count for cell, count in cells.items() if cell in kit.flops)
    latches = sum(count for cell, count in cells.items() if cell in kit.latches)
    check.say(f"{flops} flops ({', '.join(f'{count} {cell}' for cell, count in cells.items() if cell in kit.flops)}), "
              f"{scan} scan flops, {latches} latches")
    if scan:
        check.fail(f"{scan} scan flops in {args.netlist}: the netlist is after scan insertion")
    if latches:
        check.fail(f"{latches} latch cells in {args.netlist}, which the proof does not model")

    # Elaborate the RTL
    top, boxes, gold_modules = elaborate(args, args.work, check)
    gold_names = [name for name, data in gold_modules.items() if not int(data.get("attributes", {}).get("blackbox", "0")
                                                                         or "0", 2)]
    missing = sorted(set(gold_names) - set(gates))
    extra = sorted(set(gates) - set(gold_names))
    if missing:
        check.fail(f"{len(missing)} RTL modules have no netlist module, among them {', '.join(missing[:SHOWN])}")
    if extra:
        check.fail(f"{len(extra)} netlist modules have no RTL module, among them {', '.join(extra[:SHOWN])}")

    # Gather the jobs, largest first
    gold_texts = split_rtlil(os.path.join(args.work, "gold.il"))
    jobs = []
    for name in sorted(set(gold_names) & set(gates), key=lambda module: -len(gates[module].instances)):
        gold = GoldModule(name, gold_modules[name], gold_modules)
        if gold.unsupported:
            check.fail(f"{name}: the RTL has {', '.join(f'{count} {kind}' for kind, count in gold.unsupported.items())}"
                       ", which the proof does not model")
            continue
        children = sorted({kind for kind in gold.children.values() if kind in gold_texts})
        jobs.append({"name": name, "gold": gold, "gate": gates[name], "text": texts[name], "gold_text": gold_texts[name],
                     "children": children, "child_texts": [gold_texts[kind] for kind in children],
                     "child_ports": {kind: gold_modules[kind]["ports"] for kind in gold.children.values()
                                     if kind in gold_modules}})
    left_out = [job["name"] for job in jobs if args.only and family(job["name"]) not in args.only
                and job["name"] not in args.only]
    jobs = [job for job in jobs if job["name"] not in left_out]
    check.say(f"proving {len(jobs)} modules, {args.jobs} at a time, {args.timeout} s and {args.memory_gb} GB each")

    # Prove each module
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(prove, job, args, kit) for job in jobs]
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            results.append(result)
            unproved = "no verdict" if result["unproved"] is None else f"{result['unproved']} unproved"
            induction = f" ({result['by_induction']} by induction)" if result["by_induction"] else ""
            memory = f"{result['memory']:.0f} MB" if result["memory"] else "no memory figure"
            check.say(f"{result['name']}: {result['cells']} cells, {result['proved']} proved{induction}, {unproved}, "
                      f"{result['seconds']:.0f} s, {memory}, {'NOT PROVED' if result['faults'] else 'proved'}")
            for fault in result["faults"][:SHOWN]:
                check.say(f"  {fault}")
    results.sort(key=lambda result: result["name"])

    # Registers that synthesis merged, removed or renamed, and nets left undriven
    for result in results:
        report_registers(result, check)
        if result.get("undriven"):
            check.say(f"{result['name']}: undriven nets read as 0: {', '.join(result['undriven'][:SHOWN])}")

    # Clocks
    traced = sum(sum(result.get("clocks", {}).values()) for result in results)
    mismatches = sum(result.get("clock_faults", 0) for result in results)
    check.say(f"{traced} flops traced to their clock through buffers and inverters, {mismatches} differ from the RTL")

    # Table and verdict
    print_table(results, check)
    check.figure("clock_mismatches", mismatches, "flops", limit=0)
    for result in results:
        if result["unproved"] is not None:
            check.figure(f"{result['name']}.unproved", result["unproved"], "points", limit=0)
        for fault in result["faults"]:
            if result["unproved"] is None or "points unproved" not in fault and ": clock " not in fault:
                check.fail(f"{result['name']}: {fault}")
    if left_out:
        check.fail(f"{len(left_out)} modules left out by --only")
    proved = sum(1 for result in results if not result["faults"])
    check.say(f"{proved} of {len(results) + len(left_out)} modules proved, {sum(r['proved'] for r in results)} points, "
              f"{time.time() - started:.0f} s")


def report_registers(result, check):
    """Say which RTL register bits have no flop of their name, and which flops have no RTL name."""
    if "registers" not in result:
        return
    absent, renamed = result["absent"], result["renamed"]
    if not absent and not renamed:
        return
    text = f"{result['name']}: {result['matched']} of {result['registers']} RTL register bits have a flop of their name"
    if absent:
        text += (f", {len(absent)} without one ({', '.join(absent[:SHOWN])}{' ...' if len(absent) > SHOWN else ''}), "
                 f"{result['constant']} of which settle to constants")
    if renamed:
        text += (f", {len(renamed)} flops have no RTL name ({', '.join(renamed[:SHOWN])}"
                 f"{' ...' if len(renamed) > SHOWN else ''})")
    check.say(text)


def print_table(results, check):
    check.say(f"{'module':<62}  {'cells':>6}  {'points':>7}  {'unproved':>8}  {'induction':>9}  {'seconds':>7}  "
              f"{'MB':>5}")
    for result in results:
        unproved = "-" if result["unproved"] is None else str(result["unproved"])
        memory = f"{result['memory']:.0f}" if result["memory"] else "-"
        check.say(f"{result['name']:<62}  {result['cells']:>6}  {result['points']:>7}  {unproved:>8}  "
                  f"{result['by_induction']:>9}  {result['seconds']:>7.0f}  {memory:>5}")


if __name__ == "__main__":
    Check("rtl_equiv").run(main)
