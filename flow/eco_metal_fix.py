# =============================================================================
# eco_metal_fix.py    The untouched wiring held for the ECO's routing session
# =============================================================================
#
# Run by openroad -python. Reads the reconnected database of the metal-only
# ECO (5_2_eco_connect.odb) and the list of touched nets, and writes the
# database in which flow/eco_metal_route.tcl routes them (5_2_eco_hold.odb):
# the wiring of every other signal or clock net is encoded again, shape for
# shape, with the wire type FIXED. The detailed router reads a net whose
# wiring is FIXED as a fixed net: it never rips it up or moves it, in any of
# its repair modes, and, as soon as one net is fixed, it routes in its
# incremental mode throughout. The fixed nets keep their pins, so the router
# checks every rule between them and the touched nets as between any two
# routed nets, ASAP7's corner spacing on M2 to M5 among them.
#
# Trials E1 to E5 held the wiring otherwise: E1 left it free, and the router
# moved 26 nets, the PCLK trunk among them; E2 to E5 made the nets near the
# touched ones special wiring (E2 with their pins on: the router crashed
# writing its access points; E3 and E4 with the pins taken off), and the
# router kept no corner spacing to special wiring: E4's sign-off found 6
# corner-to-corner violations between spliced and held wires (run record of
# release 3.1, section 3).
#
# The database is scratch: only the touched nets' wiring is taken from the
# routing session (flow/eco_metal_splice.tcl). The script stops with an
# error on any wiring it can't encode again exactly (junctions, virtual
# wires, a non-default rule within a path, mask colours), and checks each
# net's shapes and opcodes against those it had.

import json
import os
import sys

import odb

build_dir = os.environ["BUILD_DIR"]
source = os.environ.get("ECO_HOLD_IN", os.path.join(build_dir, "5_2_eco_connect.odb"))
target = os.environ.get("ECO_HOLD_OUT", os.path.join(build_dir, "5_2_eco_hold.odb"))
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
touched = set(json.load(open(os.path.join(build_dir, "eco_touched.json")))["rerouted"])


def shapes_of(wire):
    """Every shape of a wire: (layer, box) of each segment, via and patch."""
    result = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    part = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(part):
            shape = part.shape
            if shape.isVia():
                via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
                result.append(("via", via.getName(), tuple(shape.getViaXY())))
            else:
                result.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                               shape.xMax(), shape.yMax()))
    return sorted(result)


def opcodes_of(wire):
    """The wire's decoded opcodes with their operands, the wire type apart."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    items = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return items
        # a point's mask colour (via colours are not readable from Python;
        # the ASAP7 flow as installed colours nothing)
        if decoder.getColor() is not None:
            raise ValueError("mask colour in the wiring")
        if opcode == odb.dbWireDecoder.PATH:
            # a path's non-default rule (the clock nets') follows its opcode
            rule = None
            layer, wire_type = decoder.getLayer(), decoder.getWireType()
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                rule = decoder.getRule()
            items.append(("path", layer, wire_type, rule))
        elif opcode == odb.dbWireDecoder.POINT:
            items.append(("point", tuple(decoder.getPoint())))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            items.append(("point_ext", tuple(decoder.getPoint_ext())))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            items.append(("tech_via", decoder.getTechVia()))
        elif opcode == odb.dbWireDecoder.VIA:
            items.append(("via", decoder.getVia()))
        elif opcode == odb.dbWireDecoder.RECT:
            # getRect has no Python form: the patch's four offsets are the
            # operands at the opcode's index
            index = decoder.getJunctionId()
            items.append(("rect", tuple(wire.getData(index + k) for k in range(4))))
        elif opcode == odb.dbWireDecoder.ITERM:
            items.append(("iterm", decoder.getITerm()))
        elif opcode == odb.dbWireDecoder.BTERM:
            items.append(("bterm", decoder.getBTerm()))
        else:
            names = {odb.dbWireDecoder.JUNCTION: "junction", odb.dbWireDecoder.SHORT: "short",
                     odb.dbWireDecoder.VWIRE: "virtual wire", odb.dbWireDecoder.RULE: "non-default rule within a path"}
            raise ValueError("%s in the wiring" % names.get(opcode, "opcode %d" % opcode))


def encode(wire, items, wire_type):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for item in items:
        kind = item[0]
        if kind == "path" and item[3] is None:
            encoder.newPath(item[1], wire_type)
        elif kind == "path":
            encoder.newPath(item[1], wire_type, item[3])
        elif kind == "point":
            encoder.addPoint(item[1][0], item[1][1])
        elif kind == "point_ext":
            encoder.addPoint(item[1][0], item[1][1], item[1][2])
        elif kind == "tech_via":
            encoder.addTechVia(item[1])
        elif kind == "via":
            encoder.addVia(item[1])
        elif kind == "rect":
            encoder.addRect(*item[1])
        elif kind == "iterm":
            encoder.addITerm(item[1])
        elif kind == "bterm":
            encoder.addBTerm(item[1])
    encoder.end()


fixed = 0
segments = 0
failed = []
for net in block.getNets():
    if net.getName() in touched or net.isSpecial() or net.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    before = shapes_of(wire)
    try:
        items = opcodes_of(wire)
    except ValueError as error:
        failed.append("%s: %s" % (net.getName(), error))
        continue
    if any(item[0] == "path" and item[2] != "ROUTED" for item in items):
        failed.append("%s: wiring not ROUTED" % net.getName())
        continue
    encode(wire, items, "FIXED")
    after = shapes_of(net.getWire())
    check = opcodes_of(net.getWire())
    if after != before:
        failed.append("%s: shapes changed by the encoding" % net.getName())
    elif [item[:2] + item[3:] for item in check] != [item[:2] + item[3:] for item in items]:
        failed.append("%s: opcodes changed by the encoding" % net.getName())
    elif any(item[0] == "path" and item[2] != "FIXED" for item in check):
        failed.append("%s: a path is not FIXED after the encoding" % net.getName())
    fixed += 1
    segments += len(before)

if failed:
    for line in failed[:20]:
        print("FAIL ECO hold: " + line)
    sys.exit("FAIL ECO hold: %d nets not encoded exactly as FIXED" % len(failed))
print("ECO hold: wiring of %d untouched nets (%d shapes) encoded again as FIXED, shapes unchanged; "
      "%d touched nets left to route" % (fixed, segments, len(touched)))
odb.write_db(db, target)
