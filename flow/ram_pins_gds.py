# =============================================================================
# ram_pins_gds.py    Pin layout of the SRAM macros, drawn from their LEF
# =============================================================================
#
# The SRAM macros have a LEF and a Liberty view but no layout, so a
# partition's GDS had empty cells in their place. The partition's own
# sign-off drew their LEF pins in; the top's did not, and read the power
# grid's via pads on the tag SRAM's 96 nm supply pins alone, as short M4
# pieces of an even multiple of the minimum width (rule M4.W.3, run R15).
#
# This script writes one GDS cell per macro that holds the metal of each
# LEF pin (signal and supply) on the drawing layer of its metal, with the
# layer numbers taken from the platform's KLayout technology. The partition
# GDS merge reads it beside the cell libraries, so the SRAM cells carry
# their pins at every level. Obstructions are not drawn.
#
# Usage: $PYTHON_EXE flow/ram_pins_gds.py TECH.lyt OUT.gds LEF [LEF ...]
# The output is a build product, not committed.
# =============================================================================

import re
import sys
from decimal import Decimal

import klayout.db as db

GRID = Decimal("0.001")        # manufacturing grid, um
DBU = 0.00025                   # database unit of the cell libraries' GDS


def layer_numbers(tech_file):
    """Drawing layer and datatype of each metal, from the .lyt layer map."""
    text = open(tech_file).read()
    numbers = {}
    for name, layer, datatype in re.findall(r"'(M\d) : (\d+)/(\d+)'", text):
        numbers[name] = (int(layer), int(datatype))
    if not numbers:
        raise SystemExit(f"ram_pins_gds: no metal layer map in {tech_file}")
    return numbers


def on_grid(value):
    units = Decimal(value) / GRID
    if units != units.to_integral_value():
        raise SystemExit(f"ram_pins_gds: {value} is off the {GRID} um grid")
    return float(Decimal(value))


def read_pins(lef_file):
    """Yield (macro, layer, box) for every RECT inside a PIN's PORT."""
    macro = pin = layer = None
    in_port = False
    for number, line in enumerate(open(lef_file), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = words[1]
        elif key == "PIN" and macro:
            pin = words[1]
        elif key == "PORT" and pin:
            in_port = True
        elif key == "LAYER" and in_port:
            layer = words[1]
        elif key == "RECT" and in_port:
            if layer is None or len(words) < 6:
                raise SystemExit(f"ram_pins_gds: {lef_file}:{number}: unread RECT")
            yield macro, layer, pin, [on_grid(w) for w in words[1:5]]
        elif key == "END":
            if in_port and len(words) == 1:
                in_port = False
                layer = None
            elif pin and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro and len(words) > 1 and words[1] == macro:
                macro = None


def main(argv):
    if len(argv) < 4:
        raise SystemExit("usage: ram_pins_gds.py TECH.lyt OUT.gds LEF [LEF ...]")
    tech_file, out_file, lef_files = argv[1], argv[2], argv[3:]
    numbers = layer_numbers(tech_file)
    layout = db.Layout()
    layout.dbu = DBU
    counts = {}
    for lef_file in lef_files:
        found = 0
        for macro, layer, pin, box in read_pins(lef_file):
            if layer not in numbers:
                raise SystemExit(f"ram_pins_gds: {lef_file}: pin {pin} on unmapped layer {layer}")
            cell = layout.cell(macro) or layout.create_cell(macro)
            index = layout.layer(*numbers[layer])
            cell.shapes(index).insert(db.DBox(*box))
            counts[macro] = counts.get(macro, 0) + 1
            found += 1
        if found == 0:
            raise SystemExit(f"ram_pins_gds: no pin shape found in {lef_file}")
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(out_file, options)
    for macro, count in sorted(counts.items()):
        print(f"ram_pins_gds: {macro}: {count} pin rectangles")


if __name__ == "__main__":
    main(sys.argv)
