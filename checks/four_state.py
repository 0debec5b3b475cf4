# Four-state simulation of the control outputs after reset

import argparse
import glob
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_models
from check_report import Check, CheckError

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "four_state_tb.sv")
LIBERTY_DIR = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")


def run(command, log_path, check):
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CheckError(f"{command[0]} failed, see {log_path}")
    check.say(f"{command[0]} done, log {log_path}")


def elaborate(design_file, work, check):
    """The RTL as plain Verilog from the flow's front end, unoptimized."""
    design = json.load(open(design_file))
    files = design["files"]
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"no RTL file {path}")
    libraries = sorted(glob.glob(os.path.join(LIBERTY_DIR, "asap7sc7p5t_*_RVT_TT_nldm_*.lib*")))
    libraries += [os.path.join(LIBERTY_DIR, f"{name}.lib") for name in design.get("macros", [])
                  if os.path.isfile(os.path.join(LIBERTY_DIR, f"{name}.lib"))]
    if not libraries:
        raise CheckError(f"no kit Liberty files in {LIBERTY_DIR}")
    output = os.path.join(work, f"{design['top']}_rtl.v")
    script = os.path.join(work, "elaborate.ys")
    with open(script, "w") as out:
        for library in libraries:
            out.write(f"read_liberty -lib {library}\n")
        out.write(f"read_slang --top {design['top']} --keep-hierarchy --ignore-assertions --no-implicit-memories "
                  + " ".join(files) + "\n")
        out.write(f"hierarchy -top {design['top']}\n")
        out.write("bwmuxmap\nbmuxmap\ndemuxmap\n")
        out.write(f"write_verilog -noattr {output}\n")
    run(["yosys", "-q", "-s", script], os.path.join(work, "elaborate.log"), check)
    return output


def main(check):
    parser = argparse.ArgumentParser(description="Control outputs of rua_top in Icarus from an all-X start")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", metavar="DESIGN_JSON", help="simulate the RTL that this design file lists")
    source.add_argument("--netlist", nargs="+", help="simulate these netlists, the top's first")
    parser.add_argument("--sram", nargs="*", default=["fakeram_256x128"], help="SRAM models of the kit")
    parser.add_argument("--work", required=True, help="folder for the run")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Gather the design and the kit's models
    if args.rtl:
        if not os.path.isfile(args.rtl):
            raise CheckError(f"no file {args.rtl}")
        check.say(f"elaborating the RTL of {args.rtl} with Yosys read_slang, since Icarus 13 cannot read "
                  "its CRC package (packed array parameters)")
        sources = [elaborate(args.rtl, args.work, check)]
    else:
        for path in args.netlist:
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        sources = args.netlist
    models = kit_models.write(args.work, args.sram)
    check.say(f"kit models adapted for Icarus in {models}")

    # Compile and run
    binary = os.path.join(args.work, "four_state.vvp")
    run(["iverilog", "-g2012", "-o", binary, "-s", "four_state_tb", BENCH, *sources, models],
        os.path.join(args.work, "compile.log"), check)
    log_path = os.path.join(args.work, "run.log")
    run(["vvp", "-n", binary], log_path, check)

    # Read the counts of unknown samples
    lines = open(log_path).read().splitlines()
    if not any(line.startswith("RELEASED") for line in lines):
        raise CheckError(f"the resets were never released, see {log_path}")
    counts = [re.fullmatch(r"SAMPLED (\S+) (\d+) unknown of (\d+)", line) for line in lines]
    counts = [match for match in counts if match]
    if not counts:
        raise CheckError(f"no samples in {log_path}")
    for line in lines:
        if line.startswith("UNKNOWN"):
            check.say(line.lower().replace("unknown ", "X or Z on ", 1))
        if line.startswith("LAST scan_out"):
            value = line.split()[-1]
            unknown = [str(len(value) - 1 - index) for index, bit in enumerate(value) if bit not in "01"]
            check.say(f"scan_out at the end {value}" + (f", unknown bits {' '.join(unknown)}" if unknown else ""))
    check.say(f"{len(counts)} control outputs, each sampled {counts[0].group(3)} times after the release")
    for match in counts:
        check.figure(f"{match.group(1)}.unknown", int(match.group(2)), "samples", limit=0)


if __name__ == "__main__":
    Check("four_state").run(main)
