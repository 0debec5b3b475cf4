# Flat timing across the hierarchy

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_report import Check, CheckError
from clock_latency import clock_limits, judge

SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")


def tcl_list(items):
    return "[list " + " ".join("{" + item + "}" for item in items) + "]"


def flat_settings(args, block_spefs, top_spef, clocks, sinks):
    """The flat session's settings, one Tcl line each, ahead of sourcing flat_timing.tcl."""
    return [f"set flat(liberty) {tcl_list(args.liberty)}",
            f"set flat(netlists) {tcl_list([args.block_netlist, args.netlist])}",
            f"set flat(top) {args.top}",
            f"set flat(top_spef) {{{top_spef}}}",
            f"set flat(block_spefs) {tcl_list(block_spefs)}",
            f"set flat(mode) {args.mode}",
            "set flat(tree_built) 1",
            f"set flat(sdc) {tcl_list(args.sdc)}",
            f"set flat(clocks) {tcl_list(clocks)}",
            f"set flat(sinks) {sinks}",
            f"source {SESSION}"]


def run_sta(check, session, log_path, done):
    """Run a session in sta and return its log lines; stop on an error or a missing end line."""
    check.say(f"timing in sta, log {log_path}")
    with open(log_path, "w") as log:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", session], stdout=log,
                                stderr=subprocess.STDOUT).returncode
    lines = open(log_path).read().splitlines()
    errors = [line for line in lines if line.startswith(("Error", "[ERROR"))]
    if status != 0 or errors or done not in lines:
        raise CheckError(f"sta failed ({errors[0] if errors else f'exit {status}'}), see {log_path}")
    return lines


def annotation_report(lines, log_path):
    """Driver pins of report_parasitic_annotation, unannotated and partially annotated."""
    if lines.count("FLAT annotation begin") != 1 or lines.count("FLAT annotation end") != 1:
        raise CheckError(f"no parasitic annotation report in {log_path}")
    report = lines[lines.index("FLAT annotation begin") + 1:lines.index("FLAT annotation end")]
    sections = {}
    current = None
    for line in report:
        unannotated = re.fullmatch(r"Found (\d+) unannotated drivers\.", line)
        partial = re.fullmatch(r"Found (\d+) partially unannotated drivers\.", line)
        if unannotated or partial:
            current = "unannotated" if unannotated else "partial"
            if current in sections:
                raise CheckError(f"two '{line}' sections in {log_path}")
            sections[current] = (int((unannotated or partial).group(1)), [])
        elif current and re.fullmatch(r" \S+", line):
            sections[current][1].append(line[1:])
        elif current == "partial" and sections["partial"][1] and re.fullmatch(r"  \S+", line):
            continue
        else:
            raise CheckError(f"unparsed line in the annotation report: '{line}'")
    for name in ("unannotated", "partial"):
        if name not in sections:
            raise CheckError(f"no {name} section in the annotation report in {log_path}")
        count, pins = sections[name]
        if count != len(pins):
            raise CheckError(f"the annotation report counts {count} {name} drivers and lists {len(pins)}")
    return sections["unannotated"][1], sections["partial"][1]


def annotation(check, corner, lines, log_path, show):
    """Fail on every driver with loads and without parasitics."""
    unannotated, partial = annotation_report(lines, log_path)
    drivers = {}
    for line in lines:
        if line.startswith("FLAT driver\t"):
            fields = line.split("\t")
            if len(fields) != 4 or not (fields[3].isdigit() or fields[3] == "?"):
                raise CheckError(f"unparsed driver line in {log_path}: {line}")
            drivers[fields[1]] = (fields[2], fields[3])
    if set(drivers) != set(unannotated) | set(partial):
        raise CheckError(f"the loads of {len(set(unannotated) | set(partial) - set(drivers))} listed drivers "
                         f"were not counted, see {log_path}")
    missing = [pin for pin, (net, _) in drivers.items() if net == "?"]
    if missing:
        raise CheckError(f"sta found no pin {missing[0]}, which its own report lists")
    check.say(f"sta reports {len(unannotated)} drivers without parasitics and {len(partial)} partially annotated")

    # Allow a driver without a load, since it times no path and has no wire for the SPEF to hold
    no_net = [pin for pin in unannotated if drivers[pin][0] == "-"]
    no_load = [pin for pin in unannotated if drivers[pin][0] != "-" and drivers[pin][1] == "0"]
    loaded = [pin for pin in unannotated if drivers[pin][1] != "0"]
    check.say(f"allowed without parasitics: {len(no_net)} drivers on no net and {len(no_load)} on a net "
              f"with no load, since no path is timed through them")
    for pin in no_net[:show]:
        check.say(f"  on no net {pin}")
    for pin in no_load[:show]:
        check.say(f"  on a net with no load {pin} (net {drivers[pin][0]})")
    check.figure(f"{corner}.unloaded_drivers", len(no_net) + len(no_load), "drivers")

    # Name the first drivers of each failing list
    for label, pins in (("unannotated", loaded), ("partially annotated", partial)):
        for pin in pins[:show]:
            net, loads = drivers[pin]
            check.say(f"  {label} {pin} (net {net}, {loads} load{'' if loads == '1' else 's'})")
        if len(pins) > show:
            check.say(f"  and {len(pins) - show} more {label} drivers, listed in {log_path}")
    check.figure(f"{corner}.unannotated_drivers", len(loaded), "drivers", limit=0)
    check.figure(f"{corner}.partially_annotated_drivers", len(partial), "drivers", limit=0)


def main(check):
    parser = argparse.ArgumentParser(description="Worst slack and clock skew of the flat hierarchy, one corner")
    parser.add_argument("--corner", required=True, help="name of the corner, for the reports")
    parser.add_argument("--top", default="rua_top")
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--block", default="rua_port", help="module of the hardened block")
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the corner, kit cells and SRAMs")
    parser.add_argument("--sdc", nargs="+", required=True, help="the top's constraints, then the blocks' crossings")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--block-spef", nargs="+", required=True, metavar="[INSTANCE=]SPEF",
                        help="one file for every copy, or one for each copy")
    parser.add_argument("--show", type=int, default=5, help="drivers to name from each list")
    parser.add_argument("--clock", action="append", default=[], type=clock_limits,
                        metavar="NAME:INSERTION_PS:SKEW_PS")
    parser.add_argument("--macro-cells", nargs="*", default=["fakeram_256x128"])
    parser.add_argument("--max-leaf-fanout", type=int, default=40,
                        help="more register clock pins on one net means that no tree was built")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    for path in [args.netlist, args.block_netlist, *args.liberty, *args.sdc]:
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")

    # Find the copies of the block and their parasitics
    instances = re.findall(rf"^\s*{re.escape(args.block)}\s+(\S+)\s*\(", open(args.netlist).read(), flags=re.M)
    if not instances:
        raise CheckError(f"{args.netlist} holds no instance of {args.block}")
    check.say(f"{args.top} with {len(instances)} copies of {args.block}: {' '.join(instances)}")
    block_spefs = []
    named = dict(entry.split("=", 1) for entry in args.block_spef if "=" in entry)
    shared = [entry for entry in args.block_spef if "=" not in entry]
    for instance in instances:
        spef = named.get(instance, shared[0] if shared else None)
        if spef is None:
            raise CheckError(f"no parasitics for {instance}")
        block_spefs += [instance, spef]
    for path in [args.top_spef, *block_spefs[1::2]]:
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")
    check.say(f"parasitics {args.top_spef} for the top, " +
              ", ".join(f"{spef} for {instance}" for instance, spef in zip(block_spefs[::2], block_spefs[1::2])))

    # Run one corner in one session
    os.makedirs(args.work, exist_ok=True)
    sinks = os.path.join(args.work, f"sinks_{args.corner}.tsv")
    session = os.path.join(args.work, f"session_{args.corner}.tcl")
    clocks = [name for name, _, _ in args.clock]
    with open(session, "w") as out:
        out.write("\n".join(flat_settings(args, block_spefs, args.top_spef, clocks, sinks)) + "\n")
    log_path = os.path.join(args.work, f"sta_{args.corner}.log")
    lines = run_sta(check, session, log_path, "FLAT done")
    annotation(check, args.corner, lines, log_path, args.show)

    # Judge the worst slack
    slacks = {}
    for line in lines:
        match = re.fullmatch(r"FLAT (setup|hold) (\S+)", line.strip())
        if match:
            slacks[match.group(1)] = float(match.group(2))
    if set(slacks) != {"setup", "hold"}:
        raise CheckError(f"no worst slack in {log_path}")
    check.figure(f"{args.corner}.setup_slack", slacks["setup"], "ps", least=0.0)
    check.figure(f"{args.corner}.hold_slack", slacks["hold"], "ps", least=0.0)

    # Judge each clock over every register of every level
    edges = {}
    rows = {name: [] for name in clocks}
    for line in open(sinks):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "edges" and len(fields) == 4:
            edges[fields[1]] = [float(value) * 1e12 for value in fields[2:]]
        elif fields[0] == "sink" and len(fields) == 9:
            times = dict(zip(("min_rise", "min_fall", "max_rise", "max_fall"), map(float, fields[5:])))
            if any(abs(value) > 1e9 for value in times.values()):
                raise CheckError(f"no clock arrival at {fields[2]}, so it is not timed")
            rows[fields[1]].append({"pin": fields[2], "cell": fields[3], "net": fields[4], **times})
        else:
            raise CheckError(f"unparsed line in {sinks}: {line.strip()}")
    for name, insertion_limit, skew_limit in args.clock:
        if name not in edges:
            raise CheckError(f"no clock {name}")
        judge(check, f"{args.corner}.{name}", rows[name], edges[name], insertion_limit, skew_limit,
              args.max_leaf_fanout, set(args.macro_cells))


if __name__ == "__main__":
    Check("flat_timing").run(main)
