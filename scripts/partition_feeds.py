# =============================================================================
# partition_feeds.py    A partition's supply feed points in the top's grid
# =============================================================================
#
# Run inside OpenROAD's Python on the top's power grid database:
#   openroad -python scripts/partition_feeds.py build/mcc_top/2_pdn.odb u_arb
#
# Prints the [power] sources of the partition's sign-off configuration: the
# centre of every via array by which the top's straps reach the
# partition's M6 supply pins, in um from the partition's origin, six to a
# line. signoff/mcc_arb.toml's sources were written by it.

import os
import sys

import odb


def feeds(block, inst, net_name):
    units = block.getDbUnitsPerMicron()
    origin_x, origin_y = inst.getLocation()
    box = inst.getBBox()
    net = block.findNet(net_name)
    if net is None:
        raise SystemExit("FAIL no net %s" % net_name)
    points = set()
    for wire in net.getSWires():
        for shape in wire.getWires():
            if not shape.isVia():
                continue
            via = shape.getBlockVia() or shape.getTechVia()
            if via is None or via.getBottomLayer().getName() != "M6":
                continue
            x = (shape.xMin() + shape.xMax()) / 2
            y = (shape.yMin() + shape.yMax()) / 2
            if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
                points.add((round((x - origin_x) / units, 3), round((y - origin_y) / units, 3)))
    return sorted(points, key=lambda point: (point[1], point[0]))


def main():
    if len(sys.argv) != 3:
        print("usage: partition_feeds.py TOP_DATABASE INSTANCE")
        return 2
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    inst = block.findInst(sys.argv[2])
    if inst is None:
        print("FAIL no instance %s" % sys.argv[2])
        return 1
    x, y = inst.getLocation()
    units = block.getDbUnitsPerMicron()
    print("# %s at (%.3f, %.3f) um, written by scripts/partition_feeds.py" % (sys.argv[2], x / units, y / units))
    for net_name in ("VDD", "VSS"):
        points = feeds(block, inst, net_name)
        if not points:
            print("FAIL no via array of %s on M6 inside %s" % (net_name, sys.argv[2]))
            return 1
        items = ['["M6", %7.3f, %7.3f]' % point for point in points]
        lines = [", ".join(items[i:i + 6]) for i in range(0, len(items), 6)]
        print("sources.%s = [" % net_name)
        print(",\n".join("    " + line for line in lines))
        print("]")
    return 0


if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
