#!/usr/bin/env python3
# =============================================================================
# gds_move_cell.py    Copy of a GDS with one cell instance moved
# =============================================================================
#
# Run with $PYTHON_EXE (the klayout module).

import argparse
import sys

import klayout.db as kdb


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--master", required=True, help="cell whose instance in the top is moved")
    parser.add_argument("--dx", type=float, default=0.054, help="um")
    parser.add_argument("--dy", type=float, default=0.0, help="um")
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.source)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (args.source, error))
    top = layout.cell(args.top)
    if top is None:
        fail("no cell %s in %s" % (args.top, args.source))
    master = layout.cell(args.master)
    if master is None:
        fail("no cell %s in %s" % (args.master, args.source))

    # The lowest and then westmost instance, so that a rerun moves the same one
    instances = [inst for inst in top.each_inst() if inst.cell_index == master.cell_index()]
    if not instances:
        fail("%s has no instance of %s" % (args.top, args.master))
    instance = min(instances, key=lambda inst: (inst.trans.disp.y, inst.trans.disp.x))
    start = instance.dcplx_trans.disp
    instance.transform(kdb.DTrans(args.dx, args.dy))
    end = instance.dcplx_trans.disp

    layout.write(args.target)
    print("moved %s of %s from (%.3f, %.3f) to (%.3f, %.3f) um, written to %s" % (
        args.master, args.top, start.x, start.y, end.x, end.y, args.target))


if __name__ == "__main__":
    main()
