#!/usr/bin/env python3
# =============================================================================
# drc_windows.py    Which windows of a die the sign-off drc draws have read
# =============================================================================
#
# The sign-off command's drc check cuts the GDS into windows (the die split
# into columns and rows of at most 10 um, each cut with a small halo) and
# runs the deck on a sample of them; each --seed draws another sample. This
# reads the cut windows of one or more drc runs (OUT/drc/windowN.gds and
# OUT/report.json), names each window by its column and row, and prints for
# each run the windows it read and its verdict, and how many windows of the
# die have been read at least once over all the runs given.
#
# A window file holds every shape that overlaps its window and its halo,
# uncut, so long wires and straps reach far beyond it, and over an SRAM
# (an empty cell in the GDS) the cell rows lie only in the halo. A window
# is therefore named by the cell of the die grid that holds the largest
# area of its shapes, among the cells beside those that the centres of
# its layers' bounding boxes point to; layers as large as the die (the
# boundary) are left out. Fails if a run has no report, no drc check or no
# window, if two cells tie, if two window files of one run name the same
# cell, or if the number of windows of the die differs from the one that
# the check's note gives. (Naming by the bounding boxes' centres alone took
# two windows over SRAMs of the top for their northern neighbours.)
#
# Run with $PYTHON_EXE (the klayout module).

import argparse
import collections
import glob
import json
import math
import os
import re
import sys

import klayout.db as kdb


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


def window_cell(path, columns, rows, width, height):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    column_width, row_height = width / columns, height / rows
    votes = collections.Counter()
    regions = []
    for index in layout.layer_indexes():
        box = top.bbox_per_layer(index)
        if box.empty():
            continue
        box = box.to_dtype(layout.dbu)
        if box.width() >= 0.9 * width and box.height() >= 0.9 * height:
            continue
        regions.append(kdb.Region(top.begin_shapes_rec(index)).merged())
        cx = (box.left + box.right) / 2.0
        cy = (box.bottom + box.top) / 2.0
        column = min(columns - 1, max(0, int(cx / column_width)))
        row = min(rows - 1, max(0, int(cy / row_height)))
        votes[column, row] += 1
    if not votes:
        fail("%s holds no shape" % path)
    candidates = set()
    for (column, row), _ in votes.most_common(3):
        for dc in (-1, 0, 1):
            for dr in (-1, 0, 1):
                if 0 <= column + dc < columns and 0 <= row + dr < rows:
                    candidates.add((column + dc, row + dr))
    areas = {}
    for column, row in candidates:
        cell_box = kdb.DBox(column * column_width, row * row_height,
                            (column + 1) * column_width, (row + 1) * row_height).to_itype(layout.dbu)
        areas[column, row] = sum((region & kdb.Region(cell_box)).area() for region in regions)
    ranked = sorted(areas.items(), key=lambda item: (-item[1], item[0]))
    if len(ranked) > 1 and ranked[0][1] == ranked[1][1]:
        fail("%s: cells c%dr%d and c%dr%d hold equal areas of its shapes" % (
            path, ranked[0][0][0], ranked[0][0][1], ranked[1][0][0], ranked[1][0][1]))
    return ranked[0][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um")
    parser.add_argument("runs", nargs="+", help="LABEL=OUT of each drc run")
    args = parser.parse_args()

    width, height = args.die
    columns, rows = math.ceil(width / 10.0), math.ceil(height / 10.0)
    total = columns * rows
    seen = set()
    for item in args.runs:
        label, out = item.split("=", 1)
        report_path = os.path.join(out, "report.json")
        if not os.path.exists(report_path):
            fail("%s: no report %s" % (label, report_path))
        report = json.load(open(report_path))
        drc = report.get("checks", {}).get("drc")
        if not drc:
            fail("%s: the report has no drc check" % label)
        notes = " ".join(drc.get("notes", []))
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
        if not match:
            fail("%s: no window count in the drc notes: %s" % (label, notes))
        drawn, die_windows = int(match.group(1)), int(match.group(2))
        if die_windows != total:
            fail("%s: the check counts %d windows, this script %d" % (label, die_windows, total))
        paths = glob.glob(os.path.join(out, "drc", "window*.gds"))
        if len(paths) != drawn:
            fail("%s: %d window files for %d windows read" % (label, len(paths), drawn))
        cells = sorted(window_cell(p, columns, rows, width, height) for p in paths)
        if len(set(cells)) != len(cells):
            fail("%s: two window files map to one window" % label)
        new = set(cells) - seen
        seen |= set(cells)
        figures = drc.get("figures", {})
        violations = figures.get("drc_violations", {}).get("value")
        print("%-10s drc %-5s windows read %3d, new %3d, violations %s" % (
            label, drc["status"], len(cells), len(new), violations))
        print("           " + " ".join("c%dr%d" % cell for cell in cells))
    print("read at least once: %d of %d windows (%d columns x %d rows)" % (len(seen), total, columns, rows))


if __name__ == "__main__":
    main()
