# =============================================================================
# check_floorplan.py    Placed layout against floorplan and scan targets
# =============================================================================
#
# Run inside OpenROAD's Python:
#   openroad -python scripts/check_floorplan.py mcc_bank
#   openroad -python scripts/check_floorplan.py mcc_bank --def FILE

import argparse
import json
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_spares import read_spare_list

# =============================================================================
# Targets of the specification
# =============================================================================

UTILIZATION = {"mcc_bank": 0.53, "mcc_arb": 0.58}
# Half a point: the bank's outline, frozen at release 1.0, reads 53.1%; the
# arbiter's width steps by one site (0.054 um), 0.03 points of utilization
UTILIZATION_TOLERANCE = 0.005
ORIENTATIONS = {"R0", "MY"}
CHANNEL_MAX_UM = 12.0
LANE_BAND_MIN_UM = 70.0
CHAINS = {"mcc_bank": {0: "clk", 1: "clk"},
          "mcc_arb": {0: "clk", 1: "clk"},
          "mcc_top": {10: "clk", 11: "pclk"}}
TOP_LAYER = {"mcc_bank": "M6", "mcc_arb": "M6", "mcc_top": "M7"}
SUPPLY_LAYERS = {"mcc_bank": {"M6"}, "mcc_arb": {"M6"}, "mcc_top": {"M8", "M9"}}

# Edge of each port, first match wins
PIN_SIDES = {
    "mcc_bank": [
        (r"lane_(w0|w1)_out|lane_(e2|e3)_in", "west"),
        (r"lane_(w0|w1)_in|lane_(e2|e3)_out", "east"),
        (r"miss_|fill_", "north"),
        (r"gnt_|rel_|rpl_|ready|init_done|clk|rst_n|scan_", "south"),
    ],
    "mcc_arb": [
        (r"(?:req_valid|credit)\[(\d+)\]", lambda bit: "west" if bit < 2 else "east"),
        (r"req_data\[(\d+)\]", lambda bit: "west" if bit // 40 < 2 else "east"),
        (r"gnt_|rpl_|bank_", "north"),
        (r"prog_|cfg_|rel_", "north"),
        (r"init_done", "north"),
        (r"clk|rst_n|scan_", "south"),
    ],
    "mcc_top": [
        (r"pipe[01]_", "west"),
        (r"pipe[23]_", "east"),
        (r"axi_|prog", "north"),
        (r"apb_|scan_|clk|rst_n|pclk|presetn", "south"),
    ],
}

# Ports at the centre of the south edge, within this distance in um
CENTRE_PORTS = {"mcc_bank": (["clk"], 2.0),
                "mcc_arb": (["clk"], 4.0),
                "mcc_top": (["clk", "rst_n", "pclk", "presetn"], 20.0)}

LANE_PAIRS = [("lane_w0_out", "lane_w0_in"), ("lane_w1_out", "lane_w1_in"),
              ("lane_e2_in", "lane_e2_out"), ("lane_e3_in", "lane_e3_out")]

# =============================================================================
# Reading
# =============================================================================

failures = []
notes = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def note(message):
    notes.append(message)
    print("     " + message)


def flow_settings(level):
    """The `set NAME VALUE` lines of the level's floorplan part."""
    part = level.replace("mcc_", "")
    path = os.path.join(ROOT, "flow", "floorplan_%s.tcl" % part)
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set\s+(\w+)\s+(\S.*?)\s*$", line)
            if match and match.group(1) not in settings:
                settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def placed_top_layer(level):
    with open(os.path.join(ROOT, "flow", "place.tcl")) as handle:
        text = handle.read()
    match = re.search(r"set top_layer \[dict get \{([^}]*)\} \$level\]", text)
    if not match:
        return None
    return dict(zip(*[iter(match.group(1).split())] * 2)).get(level)


def load(args):
    db = odb.dbDatabase.create()
    if args.def_file:
        for lef in lef_files(args.level):
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.def_file)
    else:
        odb.read_db(db, args.odb)
    return db


def lef_files(level):
    files = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + os.environ["RAM_LEFS"].split()
    if level == "mcc_top":
        build = os.environ.get("BUILD_ROOT", os.path.join(ROOT, "build"))
        files += [os.path.join(build, p, p + ".lef") for p in ("mcc_bank", "mcc_arb")]
    return files


# =============================================================================
# Checks
# =============================================================================

def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def check_outline(args, block, settings):
    """Utilization at floorplan as the specification defines it: the
    synthesized standard-cell and macro area over the core area, from the
    floorplan record, whose core must be the database's. A frozen outline
    is checked as well, but no longer stands in for the utilization."""
    target = UTILIZATION.get(args.level)
    record_path = args.record or os.path.join(args.build, args.level, "1_floorplan.json")
    if target is None:
        return
    if args.def_file:
        fail("utilization not checked: a DEF has no floorplan record")
        return
    if float(settings.get("utilization", ["0"])[0]) != target:
        fail("flow utilization %s differs from the specification's %.2f"
             % (settings.get("utilization"), target))
    if not os.path.exists(record_path):
        fail("no floorplan record %s" % record_path)
        return
    try:
        with open(record_path) as handle:
            record = json.load(handle)
        recorded_die = [float(value) for value in record["die"]]
        core_record = float(record["core_area_um2"])
        cell_area = float(record["cell_area_um2"]) + float(record["macro_area_um2"])
    except (OSError, ValueError, KeyError, TypeError) as problem:
        fail("floorplan record %s unreadable: %s" % (record_path, problem))
        return
    die = block.getDieArea()
    size = [microns(block, die.dx()), microns(block, die.dy())]
    if any(abs(a - b) > 0.001 for a, b in zip(size, recorded_die)):
        fail("die %.3f x %.3f is not the floorplan record's %.3f x %.3f" % (*size, *recorded_die))
    core = block.getCoreArea()
    core_size = [microns(block, core.dx()), microns(block, core.dy())]
    core_area = core_size[0] * core_size[1]
    if abs(core_area - core_record) > 0.1:
        fail("core area %.1f um2 is not the floorplan record's %.1f um2" % (core_area, core_record))
    frozen = [float(v) for v in settings.get("frozen_outline", [])]
    if frozen and any(abs(a - b) > 0.001 for a, b in zip(core_size, frozen)):
        fail("core %.3f x %.3f is not the frozen outline %s" % (*core_size, frozen))
    if core_record <= 0:
        fail("floorplan record %s gives no core area" % record_path)
        return
    utilization = cell_area / core_record
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        fail("floorplan utilization %.4f, target %.2f +- %.3f" % (utilization, target, UTILIZATION_TOLERANCE))
    note("floorplan utilization %.4f (target %.2f +- %.3f), core %.3f x %.3f um, die %.3f x %.3f um"
         % (utilization, target, UTILIZATION_TOLERANCE, *core_size, *size))


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def check_macros(block, settings):
    halo = float(settings.get("halo", ["0"])[0])
    core = block.getCoreArea()
    placed = macros(block)
    for inst in placed:
        name = inst.getName()
        if inst.getOrient() not in ORIENTATIONS:
            fail("macro %s in %s" % (name, inst.getOrient()))
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail("macro %s is %s, not fixed" % (name, inst.getPlacementStatus()))
        box = inst.getBBox()
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or \
           box.xMax() > core.xMax() or box.yMax() > core.yMax():
            fail("macro %s outside the core" % name)
    if not placed or halo <= 0:
        return
    # Keep-out ring around every macro, taps included
    margin = int(round(halo * block.getDbUnitsPerMicron())) - 1
    rings = [(m.getName(), m.getBBox().xMin() - margin, m.getBBox().yMin() - margin,
              m.getBBox().xMax() + margin, m.getBBox().yMax() + margin) for m in placed]
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in rings:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders += 1
                if intruders <= 5:
                    fail("cell %s inside the %.2f um keep-out of %s" % (inst.getName(), halo, name))
    if intruders > 5:
        fail("%d cells inside macro keep-outs in all" % intruders)


def pin_box(bterm):
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            return box
    return None


def pin_side(block, box):
    die = block.getDieArea()
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


def check_pins(args, block):
    rules = PIN_SIDES[args.level]
    top_layer = TOP_LAYER[args.level]
    tech = block.getDataBase().getTech()
    highest = tech.findLayer(top_layer).getRoutingLevel()
    wrong = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        box = pin_box(bterm)
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if box is None:
            fail("port %s is not placed" % name)
            continue
        layer = box.getTechLayer()
        if layer.getRoutingLevel() > highest:
            fail("port %s on %s, above %s" % (name, layer.getName(), top_layer))
        side = pin_side(block, box)
        for pattern, expected in rules:
            match = re.match(pattern, name)
            if match:
                if callable(expected):
                    expected = expected(int(match.group(1)))
                if side != expected:
                    wrong += 1
                    if wrong <= 10:
                        fail("port %s on the %s edge, expected %s" % (name, side, expected))
                break
    if wrong > 10:
        fail("%d ports on the wrong edge in all" % wrong)

    centre_ports, reach = CENTRE_PORTS[args.level]
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    for name in centre_ports:
        bterm = block.findBTerm(name)
        box = pin_box(bterm) if bterm else None
        if box is None:
            fail("no placed port %s" % name)
            continue
        offset = microns(block, abs((box.xMin() + box.xMax()) / 2 - middle))
        if pin_side(block, box) != "south" or offset > reach:
            fail("port %s is %.1f um from the south edge centre" % (name, offset))


def supply_shapes(block, layer_name):
    shapes = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name:
                    shapes.append(box)
    return shapes


def check_supply(args, block):
    expected = SUPPLY_LAYERS[args.level]
    found = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                found.add(box.getTechLayer().getName())
    if not found:
        fail("no supply pins")
    elif not found <= expected:
        fail("supply pins on %s, expected %s" % (sorted(found), sorted(expected)))


def check_lanes(block):
    straps = supply_shapes(block, "M6")
    mismatched = 0
    missing = 0
    on_straps = 0
    for west_name, east_name in LANE_PAIRS:
        for bit in range(269):
            west = block.findBTerm("%s[%d]" % (west_name, bit))
            east = block.findBTerm("%s[%d]" % (east_name, bit))
            west_box = pin_box(west) if west else None
            east_box = pin_box(east) if east else None
            if west_box is None or east_box is None:
                missing += 1
                continue
            if (west_box.yMin(), west_box.yMax()) != (east_box.yMin(), east_box.yMax()) or \
               west_box.getTechLayer().getName() != east_box.getTechLayer().getName():
                mismatched += 1
                if mismatched <= 5:
                    fail("lane %s[%d] and %s[%d] stand at different heights or layers"
                         % (west_name, bit, east_name, bit))
            for box in (west_box, east_box):
                if box.getTechLayer().getName() != "M6":
                    continue
                if any(s.yMin() < box.yMax() and s.yMax() > box.yMin() for s in straps):
                    on_straps += 1
    if missing:
        fail("%d lane pin pairs without placed pins on both edges" % missing)
    if mismatched > 5:
        fail("%d lane pin pairs mismatched in all" % mismatched)
    if on_straps:
        fail("%d lane pins on the rows of M6 supply straps" % on_straps)

    data = [m for m in macros(block) if m.getMaster().getName() == "fakeram_256x64"]
    tags = [m for m in macros(block) if m.getMaster().getName() == "fakeram7_64x28"]
    if len(data) != 4 or len(tags) != 4:
        fail("expected 4 data and 4 tag SRAMs, found %d and %d" % (len(data), len(tags)))
        return
    band = microns(block, min(m.getBBox().yMin() for m in data) - max(m.getBBox().yMax() for m in tags))
    if band < LANE_BAND_MIN_UM:
        fail("lane band %.1f um tall, at least %.0f needed" % (band, LANE_BAND_MIN_UM))
    note("lane band %.1f um" % band)


def check_channels(block):
    banks = sorted((m for m in macros(block) if m.getMaster().getName() == "mcc_bank"),
                   key=lambda inst: inst.getBBox().xMin())
    names = [inst.getName() for inst in banks]
    if names != ["u_bank%d" % i for i in range(4)]:
        fail("bank row west to east is %s" % names)
    for west, east in zip(banks, banks[1:]):
        gap = microns(block, east.getBBox().xMin() - west.getBBox().xMax())
        if gap <= 0 or gap > CHANNEL_MAX_UM:
            fail("channel %s to %s is %.2f um" % (west.getName(), east.getName(), gap))
        else:
            note("channel %s to %s %.2f um" % (west.getName(), east.getName(), gap))


def clock_source(iterm):
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if not drivers:
            return None
        inputs = [i for i in drivers[0].getInst().getITerms() if i.isInputSignal()]
        clock_inputs = [i for i in inputs if i.getMTerm().getName() == "CLK"]
        if not inputs:
            return None
        net = (clock_inputs or inputs)[0].getNet()
    return None


def transparent(inst):
    """A buffer or inverter, which repair may put on a scan net."""
    master = inst.getMaster()
    if master.isBlock():
        return False
    inputs = [m for m in master.getMTerms() if m.getSigType() == "SIGNAL" and m.getIoType() == "INPUT"]
    outputs = [m for m in master.getMTerms() if m.getSigType() == "SIGNAL" and m.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1 and master.findMTerm("CLK") is None


def scan_successors(net):
    """Scan inputs and ports that a net reaches through buffers and inverters."""
    inputs, ports, seen, pending = [], [], set(), [net]
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        ports += [b.getName() for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                inputs.append(iterm)
            elif transparent(inst):
                pending += [i.getNet() for i in inst.getITerms() if i.isOutputSignal()]
    return inputs, ports


def tied_by_list(net, spares):
    """A net that tie cells of the spare list drive, and nothing else."""
    if net is None or net.getBTerms():
        return False
    drivers = [iterm.getInst().getName() for iterm in net.getITerms() if iterm.isOutputSignal()]
    return bool(drivers) and all(name in spares and spares[name].role == "tie" for name in drivers)


def spare_flops(block, spares):
    """Scan flops that the spare list names and whose every input its tie
    cells hold."""
    flops = set()
    for name, entry in sorted(spares.items()):
        inst = block.findInst(name)
        if entry.role != "spare" or inst is None or not inst.getMaster().getName().startswith("SDFH"):
            continue
        loose = [iterm.getMTerm().getName() for iterm in inst.getITerms()
                 if iterm.isInputSignal() and not tied_by_list(iterm.getNet(), spares)]
        if loose:
            fail("spare flop %s: input %s is not held by a tie cell of the spare list" % (name, loose[0]))
        else:
            flops.add(name)
    return flops


def check_scan(args, block, settings):
    exclude = settings.get("scan_exclude", [])
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    if not scan_flops:
        fail("no scan flops")
        return
    open_inputs = [inst.getName() for inst in scan_flops if inst.findITerm("SI").getNet() is None]
    if open_inputs:
        fail("%d scan flops not stitched, e.g. %s" % (len(open_inputs), open_inputs[0]))
    visited = set()
    lengths = {}
    for index, clock in CHAINS[args.level].items():
        start = block.findBTerm("scan_in[%d]" % index)
        if start is None or start.getNet() is None:
            fail("scan_in[%d] missing or open" % index)
            continue
        chain = []
        inputs, ports = scan_successors(start.getNet())
        while len(inputs) == 1:
            inst = inputs[0].getInst()
            if inst.getName() in visited:
                fail("chain %d loops at %s" % (index, inst.getName()))
                break
            visited.add(inst.getName())
            chain.append(inst)
            inputs, ports = scan_successors(inst.findITerm("QN").getNet())
        if len(inputs) > 1:
            fail("chain %d forks after %d flops" % (index, len(chain)))
        if "scan_out[%d]" % index not in ports:
            fail("chain %d from scan_in[%d] does not reach scan_out[%d]" % (index, index, index))
        if not chain:
            fail("chain %d is empty" % index)
            continue
        clocks = {clock_source(inst.findITerm("CLK")) for inst in chain}
        if clocks != {clock}:
            fail("chain %d is clocked by %s, expected %s alone" % (index, sorted(map(str, clocks)), clock))
        for inst in chain:
            if any(re.fullmatch(p.replace(".", r"\.").replace("*", ".*"), inst.getName()) for p in exclude):
                fail("reset synchronizer flop %s is on chain %d" % (inst.getName(), index))
        if "stage1_reg" in chain[-1].getName():
            fail("chain %d ends on a synchronizer's first stage" % index)
        lengths.setdefault(clock, []).append(len(chain))
        note("chain %d: %d flops on %s" % (index, len(chain), clock))
    for clock, counts in lengths.items():
        if max(counts) - min(counts) > 1:
            fail("chains on %s are unbalanced: %s" % (clock, counts))
    # Spare flops stay off the chains, but only those that the spare list
    # names and ties
    stray = [inst.getName() for inst in scan_flops if inst.getName() not in visited]
    spares = spare_flops(block, args.spare_cells)
    unchained = [name for name in stray if name not in spares]
    if unchained:
        fail("%d scan flops on no chain, e.g. %s" % (len(unchained), unchained[0]))
    if spares:
        note("%d spare flops of the spare list on no chain" % len([name for name in stray if name in spares]))


def check_layers(args):
    flow_layer = placed_top_layer(args.level)
    if flow_layer != TOP_LAYER[args.level]:
        fail("flow routes %s to %s, the specification's top layer is %s"
             % (args.level, flow_layer, TOP_LAYER[args.level]))


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check a placed level against the floorplan targets.")
    parser.add_argument("level", choices=sorted(PIN_SIDES))
    parser.add_argument("--build", default=os.environ.get("BUILD_ROOT", os.path.join(ROOT, "build")))
    parser.add_argument("--odb", help="placed database (default: BUILD/LEVEL/3_place.odb)")
    parser.add_argument("--def", dest="def_file", help="read this DEF in place of the database")
    parser.add_argument("--spares", help="spare list (default: BUILD/LEVEL/3_place_spares.txt with the database)")
    parser.add_argument("--record", help="floorplan record (default: BUILD/LEVEL/1_floorplan.json)")
    parser.add_argument("--outline-only", action="store_true",
                        help="check only the outline and utilization, on any stage's database")
    args = parser.parse_args()
    if not args.odb:
        args.odb = os.path.join(args.build, args.level, "3_place.odb")
    if not args.def_file and not os.path.exists(args.odb):
        fail("no placed database %s" % args.odb)
        return 1
    if args.outline_only:
        settings = flow_settings(args.level)
        block = load(args).getChip().getBlock()
        print("check_floorplan %s, outline only: %s" % (args.level, args.def_file or args.odb))
        if args.level not in UTILIZATION:
            fail("no utilization target for %s" % args.level)
        check_outline(args, block, settings)
        print("%s: %d failures" % ("FAIL" if failures else "PASS", len(failures)))
        return 1 if failures else 0

    # Without a spare list no flop is exempt from the chains
    args.spare_cells = {}
    spare_list = args.spares
    if spare_list is None and not args.def_file:
        spare_list = os.path.join(args.build, args.level, "3_place_spares.txt")
        if not os.path.exists(spare_list):
            note("no spare list %s" % spare_list)
            spare_list = None
    if spare_list:
        try:
            args.spare_cells = read_spare_list(spare_list)
        except (OSError, ValueError) as problem:
            fail("spare list: %s" % problem)
            return 1

    settings = flow_settings(args.level)
    block = load(args).getChip().getBlock()
    print("check_floorplan %s: %s" % (args.level, args.def_file or args.odb))

    check_outline(args, block, settings)
    check_macros(block, settings)
    check_pins(args, block)
    check_supply(args, block)
    check_layers(args)
    if args.level == "mcc_bank":
        check_lanes(block)
    if args.level == "mcc_top":
        check_channels(block)
    check_scan(args, block, settings)

    print("%s: %d failures" % ("FAIL" if failures else "PASS", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    # OpenROAD's Python prints a trace for SystemExit, so leave directly
    status = main()
    sys.stdout.flush()
    os._exit(status)
