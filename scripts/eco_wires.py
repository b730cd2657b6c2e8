#!/usr/bin/env python3
# =============================================================================
# eco_wires.py    The splice of a metal-only ECO's wiring, checked
# =============================================================================
#
# Reads the release's final DEF, the DEF of the ECO's routing session and
# the DEF of the spliced database, with the ECO's list of touched nets
# (eco_touched.json of flow/eco_metal_top.tcl), and:
#  - fails if a touched net's entry (connections and wiring) in the spliced
#    DEF differs from the routing session's, or a touched net has no wiring
#    while it connects two pins or more;
#  - lists the nets that the routing session's detailed router moved
#    without touching them (a net that the session held FIXED, with the
#    release's wiring in every point, is not moved) (their release wiring is what the spliced DEF
#    holds; scripts/eco_diff.py then fails on any untouched net that
#    differs from the release), and fails if a spliced net comes within
#    0.3 um of such a net's release wiring on a layer, where the routing
#    session's own check did not see the two side by side;
#  - writes the list of changes that scripts/eco_diff.py holds the final
#    DEF to: no cell added, removed, resized or moved, no filler changed,
#    the touched nets rerouted.
# Exits 1 on a failure.

import argparse
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import eco_diff  # noqa: E402

MARGIN_UM = 0.30


# =============================================================================
# Wiring shapes, from a DEF net entry
# =============================================================================

LAYER_ORDER = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8",
               "V8", "M9", "V9", "Pad"]


def shapes(text, units):
    """Boxes (layer, x0, y0, x1, y1) in um of a net entry's wiring: each
    segment's extent, each via as a point on the layers it joins, each
    patch as its rectangle. Widths are left out; the distance check adds
    them to its margin."""
    boxes = []
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            layer = tokens[index + 1] if index + 1 < len(tokens) else None
            last = None
            index += 2
            continue
        if token == "(" and layer is not None:
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) >= 2:
                x = last[0] if values[0] == "*" else int(values[0]) / units
                y = last[1] if values[1] == "*" else int(values[1]) / units
                if last is not None:
                    boxes.append((layer, min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
                else:
                    boxes.append((layer, x, y, x, y))
                last = (x, y)
            index = end + 1
            continue
        if token == "RECT" and last is not None:
            end = tokens.index(")", index)
            dx0, dy0, dx1, dy1 = (int(v) / units for v in tokens[index + 2:end])
            boxes.append((layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
            index = end + 1
            continue
        if layer is not None and last is not None and token not in ("+", ";", "MASK", "SHAPE") \
                and not token.lstrip("-").isdigit() and token not in LAYER_ORDER and token not in ("VIRTUAL",):
            # a via at the last point: on the path's layer and the next one up
            if layer in LAYER_ORDER:
                position = LAYER_ORDER.index(layer)
                for other in LAYER_ORDER[position:position + 3]:
                    boxes.append((other, last[0], last[1], last[0], last[1]))
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            layer = None
        index += 1
    return boxes


def near(boxes_a, boxes_b, margin):
    """Pairs of boxes on the same layer closer than margin (um)."""
    cell = 2.0
    grid = {}
    for box in boxes_b:
        layer, x0, y0, x1, y1 = box
        for gx in range(int((x0 - margin) // cell), int((x1 + margin) // cell) + 1):
            for gy in range(int((y0 - margin) // cell), int((y1 + margin) // cell) + 1):
                grid.setdefault((layer, gx, gy), []).append(box)
    found = []
    for box in boxes_a:
        layer, x0, y0, x1, y1 = box
        seen = set()
        for gx in range(int(x0 // cell), int(x1 // cell) + 1):
            for gy in range(int(y0 // cell), int(y1 // cell) + 1):
                for other in grid.get((layer, gx, gy), []):
                    if id(other) in seen:
                        continue
                    seen.add(id(other))
                    _, u0, v0, u1, v1 = other
                    gap_x = max(u0 - x1, x0 - u1, 0.0)
                    gap_y = max(v0 - y1, y0 - v1, 0.0)
                    if max(gap_x, gap_y) < margin:
                        found.append((box, other))
    return found


def as_routed(text):
    """A DEF net entry with its FIXED wiring read as ROUTED."""
    return text.replace(" + FIXED ", " + ROUTED ")


def same_net(a, b):
    """Two DEF net entries with the same pins, in any order, and the same
    wiring."""
    head_a, _, wiring_a = a.partition(" + ")
    head_b, _, wiring_b = b.partition(" + ")
    pins_a = sorted(re.findall(r"\( \S+ \S+ \)", head_a))
    pins_b = sorted(re.findall(r"\( \S+ \S+ \)", head_b))
    return head_a.split()[:2] == head_b.split()[:2] and pins_a == pins_b and wiring_a == wiring_b


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("routed")
    parser.add_argument("spliced")
    parser.add_argument("touched")
    parser.add_argument("--changes", required=True, help="list of changes for eco_diff.py (written)")
    parser.add_argument("--moves", required=True, help="nets that the routing session moved (written)")
    args = parser.parse_args()

    touched = json.load(open(args.touched))
    rerouted = touched["rerouted"]
    _, release = eco_diff.read_def(args.release)
    _, routed = eco_diff.read_def(args.routed)
    _, spliced = eco_diff.read_def(args.spliced)
    failures = []
    for section in (release, routed, spliced):
        if not section["NETS"] or not section["COMPONENTS"]:
            failures.append("a DEF has no nets or no components")
    for name in rerouted:
        key = name
        if key not in spliced["NETS"]:
            key = name.replace("[", "\\[").replace("]", "\\]")
        if key not in spliced["NETS"] or key not in routed["NETS"]:
            failures.append("touched net %s is missing in a DEF" % name)
            continue
        if not same_net(spliced["NETS"][key], routed["NETS"][key]):
            failures.append("touched net %s differs between the routing session and the splice" % name)
        text = spliced["NETS"][key]
        pins = text.split(" + ", 1)[0].count("(")
        if pins > 1 and " ROUTED " not in " " + text + " ":
            failures.append("touched net %s connects %d pins and has no wiring" % (name, pins))
    touched_keys = set(rerouted) | {n.replace("[", "\\[").replace("]", "\\]") for n in rerouted}
    # The routing session holds the untouched nets with their wiring type
    # FIXED (flow/eco_metal_fix.py): a held net whose wiring is the release's
    # in every point is not moved; any other that differs was moved by the
    # router
    held = sorted(k for k in routed["NETS"] if k not in touched_keys and " + FIXED " in routed["NETS"][k])
    differ = sorted(k for k in set(release["NETS"]) & set(routed["NETS"])
                    if k not in touched_keys and release["NETS"][k] != as_routed(routed["NETS"][k]))
    moves = differ
    for name in sorted(set(moves) & set(held)):
        failures.append("net %s was held FIXED in the routing session, but its wiring there is not the "
                        "release's" % name)
    # The spliced nets were routed beside the moved nets' new wiring; beside
    # their release wiring, which the splice keeps, they must keep a margin
    # of MARGIN_UM on every layer (wider than any width plus spacing of the
    # layers M1 to M5), or the splice is not as clean as the routing session
    units = 1000.0
    for line in open(args.spliced):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
            break
    touched_boxes = []
    for name in rerouted:
        key = name if name in spliced["NETS"] else name.replace("[", "\\[").replace("]", "\\]")
        if key in spliced["NETS"]:
            touched_boxes.extend((b, name) for b in shapes(spliced["NETS"][key], units))
    moved_boxes = []
    for name in moves:
        moved_boxes.extend((b, name) for b in shapes(release["NETS"][name], units))
    clashes = near([b for b, _ in touched_boxes], [b for b, _ in moved_boxes], MARGIN_UM)
    owner_a = {id(b): n for b, n in touched_boxes}
    owner_b = {id(b): n for b, n in moved_boxes}
    pairs = sorted({(owner_a[id(a)], owner_b[id(b)], a[0]) for a, b in clashes})
    for touched_name, moved_name, layer in pairs[:20]:
        failures.append("spliced net %s comes within %.2f um of the release wiring of %s on %s, which the "
                        "routing session moved" % (touched_name, MARGIN_UM, moved_name, layer))
    print("spliced wiring shapes            %d, moved nets' release shapes %d, closer than %.2f um: %d"
          % (len(touched_boxes), len(moved_boxes), MARGIN_UM, len(pairs)))
    with open(args.moves, "w") as handle:
        handle.write("# nets whose wiring the detailed router of the ECO's routing session moved\n")
        handle.write("# without touching them; the spliced database keeps their release wiring\n")
        for name in moves:
            handle.write(name + "\n")
        handle.write("# nets held FIXED in the routing session, wiring unchanged there: %d\n" % len(held))
    print("touched nets                     %d" % len(rerouted))
    print("held FIXED there                 %d" % len(held))
    print("moved by the routing session     %d (release wiring kept)" % len(moves))
    with open(args.changes, "w") as handle:
        json.dump({"added": [], "removed": [], "removed_fillers": [], "added_fillers": [],
                   "resized": [], "moved": [], "rerouted": rerouted, "removed_nets": []}, handle, indent=1)
    for failure in failures:
        print("FAIL " + failure)
    print("ECO WIRES " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
