#!/usr/bin/env python3
# =============================================================================
# eco_diff.py    What a functional ECO changed in the layout, against its start
# =============================================================================
#
# Reads the start DEF and the DEF after the ECO, and the ECO stage's own
# list of changes (eco_changes.json, written by flow/eco_func_top.tcl).
# Prints the cells added, removed, resized and moved, and the nets whose
# routing differs, and fails if anything differs that the list does not
# name: a start cell moved or resized, a cell added or removed that the
# ECO did not add or remove, a net rerouted that the ECO did not touch, a
# changed die, row, pin or supply net. A net that the ECO did not touch
# must keep its connections; with --allow-router-moves, one whose wiring
# alone the detailed router changed is listed and counted, not failed.

import argparse
import json
import re
import sys


def read_def(path):
    sections = {"COMPONENTS": {}, "NETS": {}, "SPECIALNETS": {}, "PINS": {}}
    header = []
    current = None
    item = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            word = stripped.split(" ", 1)[0] if stripped else ""
            if current is None:
                if word in sections:
                    current = word
                    continue
                if word in ("DIEAREA", "ROW", "TRACKS", "GCELLGRID", "UNITS", "DESIGN"):
                    header.append(" ".join(stripped.split()))
                continue
            if word == "END" and stripped.split()[1:2] == [current]:
                current = None
                item = None
                continue
            if stripped.startswith("- "):
                item = stripped.split()[1]
                sections[current][item] = [stripped]
            elif item is not None:
                sections[current][item].append(stripped)
    for section in sections.values():
        for key in section:
            section[key] = " ".join(" ".join(section[key]).split())
    return header, sections


def component(text):
    match = re.match(r'- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', text)
    if not match:
        return (text.split()[2], None)
    return (match.group(2), (match.group(3), match.group(4), match.group(5), match.group(6)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("changes")
    parser.add_argument("--report", required=True)
    parser.add_argument("--allow-router-moves", action="store_true",
                        help="list, without failing, the nets whose wiring alone the detailed router changed")
    args = parser.parse_args()

    changes = json.load(open(args.changes))
    header_start, start = read_def(args.start)
    header_final, final = read_def(args.final)
    lines = []
    failures = []

    def say(text):
        print(text)
        lines.append(text)

    if not start["COMPONENTS"] or not final["COMPONENTS"]:
        failures.append("a DEF has no components")
    if header_start != header_final:
        failures.append("die, rows, tracks or units differ")
    for section in ("PINS", "SPECIALNETS"):
        differ = sorted(k for k in set(start[section]) | set(final[section])
                        if start[section].get(k) != final[section].get(k))
        if differ:
            failures.append("%s differ: %s" % (section, ", ".join(differ[:10])))

    cells_start = {k: component(v) for k, v in start["COMPONENTS"].items()}
    cells_final = {k: component(v) for k, v in final["COMPONENTS"].items()}
    # A filler that the ECO removed may come back under the same name, as a
    # new filler: it counts as removed and added
    renamed = set(changes["removed_fillers"]) & set(cells_final)
    added = sorted((set(cells_final) - set(cells_start)) | renamed)
    removed = sorted((set(cells_start) - set(cells_final)) | renamed)
    kept = (set(cells_start) & set(cells_final)) - renamed
    resized = sorted(k for k in kept if cells_start[k][0] != cells_final[k][0])
    moved = sorted(k for k in kept if cells_start[k][1] != cells_final[k][1])
    fillers_added = [k for k in added if cells_final[k][0].startswith("FILLER")]
    fillers_removed = [k for k in removed if cells_start[k][0].startswith("FILLER")]
    if renamed:
        say("fillers removed and added again under their names: %s" % ", ".join(sorted(renamed)))
    logic_added = [k for k in added if not cells_final[k][0].startswith("FILLER")]
    logic_removed = [k for k in removed if not cells_start[k][0].startswith("FILLER")]

    nets_start, nets_final = start["NETS"], final["NETS"]
    new_nets = sorted(set(nets_final) - set(nets_start))
    gone_nets = sorted(set(nets_start) - set(nets_final))
    rerouted = sorted(k for k in set(nets_start) & set(nets_final) if nets_start[k] != nets_final[k])
    # A net's connections are the part of its entry before its first
    # option; the rest is its wiring
    def connections(text):
        return text.split(" + ", 1)[0]
    reconnected = sorted(k for k in rerouted if connections(nets_start[k]) != connections(nets_final[k]))
    allowed_nets = set(changes["rerouted"])
    router_only = [k for k in rerouted if k not in allowed_nets and k not in reconnected]

    say("cells_added              %d  (%s)" % (len(logic_added), ", ".join("%s %s" % (k, cells_final[k][0]) for k in logic_added)))
    say("cells_removed            %d  (%s)" % (len(logic_removed), ", ".join("%s %s" % (k, cells_start[k][0]) for k in logic_removed)))
    say("fillers_added            %d" % len(fillers_added))
    say("fillers_removed          %d  (%s)" % (len(fillers_removed), ", ".join(fillers_removed)))
    say("cells_resized            %d" % len(resized))
    say("cells_moved              %d" % len(moved))
    say("nets_added               %d  (%s)" % (len(new_nets), ", ".join(new_nets)))
    say("nets_removed             %d  (%s)" % (len(gone_nets), ", ".join(gone_nets)))
    say("nets_rerouted            %d  (%s)" % (len(rerouted), ", ".join(rerouted)))
    say("  touched by the ECO     %d" % len([k for k in rerouted + new_nets if k in allowed_nets]))
    say("  wiring moved by the router alone, connections unchanged  %d  (%s)" % (
        len(router_only), ", ".join(router_only)))

    allowed_added = set(changes["added"]) | set(changes["added_fillers"])
    allowed_removed = set(changes["removed"]) | set(changes["removed_fillers"])
    for name in added:
        if name not in allowed_added:
            failures.append("cell %s added, not by the ECO" % name)
    for name in removed:
        if name not in allowed_removed:
            failures.append("cell %s removed, not by the ECO" % name)
    for name in resized:
        failures.append("cell %s resized (%s to %s)" % (name, cells_start[name][0], cells_final[name][0]))
    for name in moved:
        failures.append("cell %s moved (%s to %s)" % (name, cells_start[name][1], cells_final[name][1]))
    for name in reconnected + new_nets:
        if name not in allowed_nets:
            failures.append("net %s connected differently, but the ECO did not touch it" % name)
    if not args.allow_router_moves:
        for name in router_only:
            failures.append("net %s routed again, but the ECO did not touch it" % name)
    for name in gone_nets:
        if name not in set(changes["removed_nets"]):
            failures.append("net %s removed, not by the ECO" % name)

    for failure in failures:
        say("FAIL " + failure)
    say("ECO DIFF " + ("FAIL" if failures else "PASS"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
