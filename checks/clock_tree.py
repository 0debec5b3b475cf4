# Clock insertion and skew

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_report import Check
from clock_latency import clock_limits, judge
from timing_session import Session, liberty_arguments


def main(check):
    parser = argparse.ArgumentParser(description="Clock insertion and skew at the register clock pins")
    parser.add_argument("database")
    liberty_arguments(parser)
    parser.add_argument("--clock", action="append", required=True, type=clock_limits,
                        metavar="NAME:INSERTION_PS:SKEW_PS")
    parser.add_argument("--partition-cells", nargs="*", default=[],
                        help="hardened partitions, whose clock pins are shown but are no sinks")
    parser.add_argument("--max-leaf-fanout", type=int, default=40,
                        help="more register clock pins on one net means that no tree was built")
    args = parser.parse_args()

    session = Session(check)
    session.load(args.database, args.liberty, args.sdc, args.mode, args.parasitics, args.spef, args.clock_layer)
    macro_cells = {inst.getMaster().getName() for inst in session.block.getInsts() if inst.getMaster().isBlock()}
    check.say("latency is the mean of early and late arrival at each register's active edge, "
              "less the source edge; skew is the spread of those latencies over the clock's sinks")

    for name, insertion_limit, skew_limit in args.clock:
        rows = session.arrivals(f"all_registers -clock_pins -clock {name}")
        judge(check, name, rows, session.clock_edges(name), insertion_limit, skew_limit, args.max_leaf_fanout,
              macro_cells - set(args.partition_cells), set(args.partition_cells))


if __name__ == "__main__":
    Check("clock_tree").run(main)
