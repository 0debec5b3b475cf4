# Per-lane data-to-clock spread

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_report import Check, CheckError
from lane_spread import PASS_THROUGH_CELLS, judge_lane, mean_arrivals
from timing_session import Session, liberty_arguments


def follow_forward(term):
    """The flip-flop pin that a lane input reaches through buffers and inverters."""
    net = term.getNet()
    path = []
    while net is not None and len(path) < 16:
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) != 1:
            raise CheckError(f"{term.getName()} fans out to {len(loads)} pins ahead of its capture flop")
        load = loads[0]
        master = load.getInst().getMaster()
        if master.isSequential():
            return load, path
        if not PASS_THROUGH_CELLS.match(master.getName()):
            raise CheckError(f"{term.getName()} passes through logic ({master.getName()}) ahead of a flop")
        path.append(load.getInst())
        outputs = [iterm for iterm in load.getInst().getITerms() if iterm.isOutputSignal()]
        net = outputs[0].getNet()
    raise CheckError(f"{term.getName()} reaches no flop")


def follow_backward(term):
    """The flip-flop pin that drives a lane output through buffers and inverters."""
    net = term.getNet()
    path = []
    while net is not None and len(path) < 16:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            raise CheckError(f"{term.getName()} has {len(drivers)} drivers")
        driver = drivers[0]
        master = driver.getInst().getMaster()
        if master.isSequential():
            return driver, path
        if not PASS_THROUGH_CELLS.match(master.getName()):
            raise CheckError(f"{term.getName()} is driven through logic ({master.getName()})")
        path.append(driver.getInst())
        inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet()
    raise CheckError(f"{term.getName()} is driven by no flop")


def clock_fanout(inst):
    """Register clock pins on the net of this flop's clock pin."""
    clock = next((iterm for iterm in inst.getITerms() if iterm.isClocked()), None)
    if clock is None or clock.getNet() is None:
        raise CheckError(f"{inst.getName()} has no clock net")
    return sum(1 for iterm in clock.getNet().getITerms() if iterm.isClocked())


def lane_terms(block, lane, bits):
    terms = []
    for bit in range(bits):
        term = block.findBTerm(f"{lane}[{bit}]")
        if term is None:
            raise CheckError(f"no port {lane}[{bit}]")
        terms.append(term)
    return terms


def sta_name(inst):
    """The timer's name of a database instance, which has no escapes."""
    return inst.getName().replace("\\", "")


def tcl_pins(names):
    return "get_pins [list " + " ".join("{" + name + "}" for name in names) + "]"


def tcl_ports(names):
    return "list " + " ".join("[sta::get_port_pin [get_ports {" + name + "}]]" for name in names)


def main(check):
    parser = argparse.ArgumentParser(description="Data-to-clock spread of each lane")
    parser.add_argument("database")
    liberty_arguments(parser)
    parser.add_argument("--rx-lanes", nargs="*", default=[f"rx_lane{lane}" for lane in range(4)])
    parser.add_argument("--tx-lanes", nargs="*", default=[f"tx_lane{lane}" for lane in range(4)])
    parser.add_argument("--tx-clock", default="tx_fclk", help="forwarded clock output of the TX lanes")
    parser.add_argument("--bits", type=int, default=32)
    parser.add_argument("--max-spread", type=float, default=40.0, help="ps")
    parser.add_argument("--max-leaf-fanout", type=int, default=40,
                        help="more register clock pins on one net means that no tree was built")
    args = parser.parse_args()
    if not args.rx_lanes and not args.tx_lanes:
        raise CheckError("no lanes to measure")

    session = Session(check)
    session.load(args.database, args.liberty, args.sdc, args.mode, args.parasitics, args.spef, args.clock_layer)
    block = session.block
    check.say("each offset is the mean of early and late arrival; a lane's spread covers its bits' rises and "
              "falls together")

    # Measure the receive lanes at their capture flops
    for lane in args.rx_lanes:
        captures = []
        buffers = 0
        for term in lane_terms(block, lane, args.bits):
            pin, path = follow_forward(term)
            if pin.getMTerm().getName() != "D":
                raise CheckError(f"{term.getName()} reaches pin {pin.getMTerm().getName()} of "
                                 f"{pin.getInst().getName()}, not its D")
            captures.append(pin.getInst())
            buffers += len(path)
        fanout = max(clock_fanout(inst) for inst in captures)
        if fanout > args.max_leaf_fanout:
            check.fail(f"{lane}: no built tree, a capture flop's clock net has {fanout} register clock pins")
            continue
        names = [sta_name(inst) for inst in captures]
        data = {row["pin"]: row for row in session.arrivals(tcl_pins([f"{name}/D" for name in names]))}
        clocks = {row["pin"]: row for row in session.arrivals(tcl_pins([f"{name}/CLK" for name in names]))}
        check.say(f"{lane}: {len(captures)} capture flops, {buffers} buffers ahead of them, "
                  f"clock nets of at most {fanout} sinks")
        offsets = []
        for name in names:
            clock_row = clocks[f"{name}/CLK"]
            clock = (clock_row["min_rise"] + clock_row["max_rise"]) / 2
            offsets.append({edge: value - clock for edge, value in mean_arrivals(data[f"{name}/D"]).items()})
        judge_lane(check, lane, offsets, args.max_spread)

    # Measure the transmit lanes at their pins
    if args.tx_lanes:
        if block.findBTerm(args.tx_clock) is None:
            raise CheckError(f"no port {args.tx_clock}")
        forwarded = session.arrivals(tcl_ports([args.tx_clock]))[0]
        clock = (forwarded["min_rise"] + forwarded["max_rise"]) / 2
        check.say(f"{args.tx_clock}: rise at the pin {clock:.1f} ps after the core_clk rise")
    for lane in args.tx_lanes:
        terms = lane_terms(block, lane, args.bits)
        launches = [follow_backward(term)[0].getInst() for term in terms]
        fanout = max(clock_fanout(inst) for inst in launches)
        if fanout > args.max_leaf_fanout:
            check.fail(f"{lane}: no built tree, a launch flop's clock net has {fanout} register clock pins")
            continue
        data = {row["pin"]: row for row in session.arrivals(tcl_ports([term.getName() for term in terms]))}
        check.say(f"{lane}: {len(launches)} launch flops, clock nets of at most {fanout} sinks")
        offsets = [{edge: value - clock for edge, value in mean_arrivals(data[term.getName()]).items()}
                   for term in terms]
        judge_lane(check, lane, offsets, args.max_spread)


if __name__ == "__main__":
    Check("lane_skew").run(main)
