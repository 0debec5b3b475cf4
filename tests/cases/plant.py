# Planted faults in a copy of a database

import argparse
import sys

import odb


def find_inst(block, name):
    plain = name.replace("\\", "")
    for inst in block.getInsts():
        if inst.getName().replace("\\", "") == plain:
            return inst
    sys.exit(f"plant: no instance {name}")


def insert_delay(block, master, target, count, where):
    """Put count buffers in series between target (an input ITerm or a BTerm) and its net."""
    net = target.getNet()
    x, y = where
    is_input_port = isinstance(target, odb.dbBTerm) and target.getIoType() == "INPUT"
    target.disconnect()
    source = odb.dbNet_create(block, "planted_delay_net_in") if is_input_port else net
    if is_input_port:
        target.connect(source)
    previous = source
    for index in range(count):
        buffer = odb.dbInst_create(block, master, f"planted_delay{index}")
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        output = net if is_input_port and index == count - 1 else odb.dbNet_create(block, f"planted_delay_net{index}")
        buffer.findITerm("A").connect(previous)
        buffer.findITerm("Y").connect(output)
        previous = output
    if not is_input_port:
        target.connect(previous)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a database with one planted fault")
    parser.add_argument("fault", choices=["delay", "slvt", "empty-channel"])
    parser.add_argument("database")
    parser.add_argument("output")
    parser.add_argument("--pin", help="delay: INSTANCE/PIN ahead of which the buffers go")
    parser.add_argument("--port", help="delay: port behind or ahead of which the buffers go")
    parser.add_argument("--count", type=int, default=4, help="delay: buffers in series")
    parser.add_argument("--share", type=float, default=30.0, help="slvt: percent of cells swapped to SLVT")
    parser.add_argument("--between", nargs=2, help="empty-channel: the two macros on either side")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()

    # Delay one pin by a chain of buffers placed on top of it
    if args.fault == "delay":
        master = db.findMaster("BUFx2_ASAP7_75t_R")
        if args.pin:
            instance, pin = args.pin.rsplit("/", 1)
            inst = find_inst(block, instance)
            target = inst.findITerm(pin)
            where = inst.getLocation()
        else:
            target = block.findBTerm(args.port)
            if target is None:
                sys.exit(f"plant: no port {args.port}")
            box = target.getBBox()
            where = (box.xMin(), max(box.yMin(), block.getCoreArea().yMin()))
        insert_delay(block, master, target, args.count, where)
        print(f"plant: {args.count} buffers ahead of {args.pin or args.port}")

    # Swap a share of the standard cells to their SLVT twins
    elif args.fault == "slvt":
        cells = [inst for inst in block.getInsts()
                 if inst.getMaster().getType() == "CORE" and not inst.getMaster().getName().endswith("_SL")]
        step = max(1, round(100.0 / args.share))
        swapped = 0
        for inst in cells[::step]:
            twin = db.findMaster(inst.getMaster().getName().rsplit("_", 1)[0] + "_SL")
            if twin is not None and inst.swapMaster(twin):
                swapped += 1
        print(f"plant: {swapped} cells swapped to SLVT")

    # Remove the cells between two macros
    else:
        west, east = (find_inst(block, name).getBBox() for name in args.between)
        x0, x1 = min(west.xMax(), east.xMax()), max(west.xMin(), east.xMin())
        y0, y1 = max(west.yMin(), east.yMin()), min(west.yMax(), east.yMax())
        removed = 0
        for inst in list(block.getInsts()):
            box = inst.getBBox()
            x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
            if not inst.getMaster().isBlock() and x0 < x < x1 and y0 < y < y1:
                odb.dbInst_destroy(inst)
                removed += 1
        print(f"plant: {removed} cells removed between {args.between[0]} and {args.between[1]}")

    odb.write_db(db, args.output)
    print(f"plant: wrote {args.output}")


main()
