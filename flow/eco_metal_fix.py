# =============================================================================
# eco_metal_fix.py    The untouched wiring held for the ECO's routing session
# =============================================================================
#
# Run by openroad -python. Reads the reconnected database of the metal-only
# ECO (5_2_eco_connect.odb) and the list of touched nets, and writes the
# database in which flow/eco_metal_top.tcl routes them (5_2_eco_hold.odb):
# every other signal or clock net whose wiring comes within HOLD_MARGIN_UM of
# a touched net's pins' cells is made a special net, its wiring copied into
# special wires and its pins taken off it, so that the detailed router takes
# it as fixed and routes the touched nets around it. In run E1 the router, left free, moved 26
# such nets, the PCLK trunk among them. The database is scratch: only the
# touched nets' wiring is taken from the routing session
# (flow/eco_metal_splice.tcl).

import json
import os
import sys

import odb

HOLD_MARGIN_UM = 12.0

# Known miss (trial E4): the detailed router keeps its spacing rules to the
# held special wiring, but not ASAP7's corner spacing on M2 and M3 (20 nm);
# the sign-off found 6 corner-to-corner violations between spliced and held
# wires. Trial E5 widened the held shapes near the touched nets by that
# spacing; its router still had 63 violations after 13 iterations and was
# stopped (run record E1 to E5, section 3).

build_dir = os.environ["BUILD_DIR"]
db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(build_dir, "5_2_eco_connect.odb"))
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
touched = set(json.load(open(os.path.join(build_dir, "eco_touched.json")))["rerouted"])
margin = int(HOLD_MARGIN_UM * dbu)

regions = []
for name in sorted(touched):
    net = block.findNet(name)
    if net is None:
        sys.exit("FAIL touched net %s is not in the database" % name)
    boxes = [iterm.getInst().getBBox() for iterm in net.getITerms()]
    for bterm in net.getBTerms():
        boxes.append(bterm.getBBox())
    if not boxes:
        continue
    regions.append((min(b.xMin() for b in boxes) - margin, min(b.yMin() for b in boxes) - margin,
                    max(b.xMax() for b in boxes) + margin, max(b.yMax() for b in boxes) + margin))


def inside(box):
    return any(box[0] <= r[2] and box[2] >= r[0] and box[1] <= r[3] and box[3] >= r[1] for r in regions)


held = 0
shapes = 0
for net in block.getNets():
    if net.getName() in touched or net.isSpecial() or net.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    items = []
    x0 = y0 = 1 << 62
    x1 = y1 = -(1 << 62)
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    part = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(part):
            shape = part.shape
            x0, y0 = min(x0, shape.xMin()), min(y0, shape.yMin())
            x1, y1 = max(x1, shape.xMax()), max(y1, shape.yMax())
            if shape.isVia():
                point = shape.getViaXY()
                via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
                items.append(("via", via, point[0], point[1]))
            else:
                items.append(("rect", shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    if not items or not inside((x0, y0, x1, y1)):
        continue
    # The net's pins are left without a net in this scratch database: the
    # detailed router then takes them as fixed shapes too, and computes no
    # access point for them (with the pins on a special net it crashed
    # writing the access points back, run E2)
    net.setDoNotTouch(False)
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        flag = inst.isDoNotTouch()
        inst.setDoNotTouch(False)
        iterm.disconnect()
        inst.setDoNotTouch(flag)
    net.setDoNotTouch(False)
    net.setSpecial()
    swire = odb.dbSWire_create(net, "ROUTED")
    for item in items:
        if item[0] == "via":
            odb.dbSBox_create(swire, item[1], item[2], item[3], "NONE")
        else:
            odb.dbSBox_create(swire, item[1], item[2], item[3], item[4], item[5], "NONE")
        shapes += 1
    odb.dbWire_destroy(wire)
    net.clearGuides()
    held += 1

print("ECO hold: %d nets near the touched ones held as special wiring, %d shapes, %d regions"
      % (held, shapes, len(regions)))
odb.write_db(db, os.path.join(build_dir, "5_2_eco_hold.odb"))
