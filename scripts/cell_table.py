#!/usr/bin/env python3
# =============================================================================
# cell_table.py    Cell counts of every level, and over all levels
# =============================================================================
#
# Reads the lines that scripts/cell_counts.tcl wrote and each level's
# synthesis summary, and prints the standard cells (taps, fillers, decaps
# and spare cells left out) after synthesis, at placement and in the final
# database, with the SLVT share, the spare cells and their tie cells in
# columns of their own, and the sum over all levels with the bank placed
# four times. Fails on a missing or unreadable line.

import argparse
import sys

COPIES = {"mcc_bank": 4, "mcc_arb": 1, "mcc_top": 1}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("counts")
    parser.add_argument("--synth", nargs="+", required=True)
    args = parser.parse_args()

    lines = [line.split() for line in open(args.counts) if line.strip()]
    header, rows = lines[0], lines[1:]
    for column in ("standard", "flops", "buffers_inverters", "taps", "fillers", "spares", "spare_ties", "slvt_pct"):
        if column not in header:
            sys.exit("FAIL no column %s in %s" % (column, args.counts))
    table = {}
    for row in rows:
        if len(row) != len(header):
            sys.exit("FAIL unreadable line: %s" % " ".join(row))
        table[row[0], row[1]] = dict(zip(header, row))
    synth = {}
    for item in args.synth:
        level, path = item.split("=", 1)
        values = dict(line.split(None, 1) for line in open(path) if line.strip())
        synth[level] = int(values["cells"].strip())
    totals = {"synth": 0, "place": 0, "final": 0, "spares": 0, "spare_ties": 0}
    print("%-10s %8s %8s %8s %8s %8s %8s %8s %8s %10s  %s" % (
        "level", "synth", "place", "final", "flops", "buf/inv", "taps", "fillers", "spares", "spare ties",
        "SLVT at final"))
    for level in ("mcc_bank", "mcc_arb", "mcc_top"):
        for stage in ("place", "final"):
            if (level, stage) not in table:
                sys.exit("FAIL no %s count of %s" % (stage, level))
        place, final = table[level, "place"], table[level, "final"]
        print("%-10s %8d %8s %8s %8s %8s %8s %8s %8s %10s  %s%%" % (
            level, synth[level], place["standard"], final["standard"], final["flops"],
            final["buffers_inverters"], final["taps"], final["fillers"], final["spares"], final["spare_ties"],
            final["slvt_pct"]))
        totals["synth"] += COPIES[level] * synth[level]
        totals["place"] += COPIES[level] * int(place["standard"])
        totals["final"] += COPIES[level] * int(final["standard"])
        totals["spares"] += COPIES[level] * int(final["spares"])
        totals["spare_ties"] += COPIES[level] * int(final["spare_ties"])
    print("%-10s %8d %8d %8d %8s %8s %8s %8s %8d %10d  (bank four times)" % (
        "all", totals["synth"], totals["place"], totals["final"], "", "", "", "",
        totals["spares"], totals["spare_ties"]))


if __name__ == "__main__":
    main()
