# Netlist and estimated parasitics of a placed top

import argparse
import os
import sys

from openroad import Design, Tech

PHYSICAL_CELLS = ("FILLER", "DECAP", "TAPCELL")


def main():
    parser = argparse.ArgumentParser(description="Write the netlist of a placed database and a SPEF of "
                                                 "OpenROAD's placement estimate")
    parser.add_argument("database")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of one corner, with the macros'")
    parser.add_argument("--sdc", required=True, help="constraints, which name the clock nets")
    parser.add_argument("--clock-layer", default="M5", help="layer of clock wires, as the flow estimates them")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--drop-net", help="leave this net out of the SPEF, as a write cut short would")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)

    def tcl(command):
        status = design.evalTclString(f"catch {{{command}}} ::estimate_result")
        result = design.evalTclString("set ::estimate_result")
        if status != "0":
            sys.exit(f"flat_lanes_estimate: '{command.split()[0]}' failed: {result.strip()}")
        return result

    # Read the placed database, one corner and the functional constraints
    print(f"flat_lanes_estimate: reading {args.database}", flush=True)
    tcl(f"read_db {args.database}")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    tcl(f"source {os.path.join(platform, 'liberty_suppressions.tcl')}")
    for path in args.liberty:
        tcl(f"read_liberty {path}")
    tcl("set MODE func")
    tcl(f"read_sdc {args.sdc}")

    # Write the netlist without physical cells, as the final stage does
    physical = [master.getName() for library in design.getBlock().getDataBase().getLibs() for master in library.getMasters()
                if master.getName().startswith(PHYSICAL_CELLS)]
    tcl(f"write_verilog -remove_cells {{{' '.join(physical)}}} {args.netlist}")
    print(f"flat_lanes_estimate: wrote {args.netlist}", flush=True)

    # Estimate every net from placement, clock wires on the clock layer. Propagate the clocks first,
    # since the estimate leaves out the wires of ideal clock nets.
    tcl("set_propagated_clock [all_clocks]")
    tcl(f"source {os.path.join(platform, 'setRC.tcl')}")
    tcl(f"set_wire_rc -clock -layer {args.clock_layer}")
    tcl(f"estimate_parasitics -placement -spef_file {args.spef}")
    print(f"flat_lanes_estimate: wrote {args.spef}", flush=True)

    # Drop one net's parasitics
    if args.drop_net:
        text = open(args.spef).read()
        start = text.find(f"*D_NET {args.drop_net} ")
        if start < 0:
            sys.exit(f"flat_lanes_estimate: no net {args.drop_net} in {args.spef}")
        end = text.index("*END\n", start) + len("*END\n")
        with open(args.spef, "w") as stream:
            stream.write(text[:start] + text[end:].lstrip("\n"))
        print(f"flat_lanes_estimate: left {args.drop_net} out of {args.spef}", flush=True)


main()
