# =============================================================================
# check_drc_srams.py    Layout-rule markers of the top against the SRAM outlines
# =============================================================================
#
# The own check that stands in for the pending row mcc_top:drc:rule/M4.W.3.
# The SRAMs have no layout. In the bank's own sign-off run the command takes
# them as their LEF pins and leaves their own geometry out; at the top it
# reads the same empty cells inside each hardened bank as they are. This
# check reads the top's sign-off report and marker list and passes only if
#   - the bank's own sign-off run passed drc and lvs,
#   - every failing rule of the top's drc has markers in the list, and
#   - every such marker lies inside the outline of an SRAM of a bank instance
#     (both ends of the marker edge, in the top's coordinates).
# A missing file, an unread line, an instance of an unknown orientation or a
# drc check that did not run is a failure. It judges no rule itself.
#
# Usage: python3 scripts/check_drc_srams.py --top-report R --markers V
#          --bank-report R --top-def D --bank-def D --lef L [--lef L ...]
# =============================================================================

import argparse
import json
import re
import sys

EPSILON_UM = 0.0005


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def macro_sizes(lef_files):
    """SIZE of every MACRO in the LEF files, in um."""
    sizes = {}
    for path in lef_files:
        macro = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        fail("no MACRO SIZE found in " + " ".join(lef_files))
    return sizes


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path, masters):
    """DIEAREA, database units and placed instances of the given masters."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    die_um = [int(value) / scale for value in die.groups()]
    placed = []
    for line in text.splitlines():
        match = COMPONENT.match(line)
        if match and match.group(2) in masters:
            name, master, x, y, orient = match.groups()
            placed.append((name, master, int(x) / scale, int(y) / scale, orient))
    return die_um, placed


def place_box(box, origin, orient, size):
    """A box in a master's own coordinates, placed at origin with orient."""
    x0, y0, x1, y1 = box
    width, height = size
    ox, oy = origin
    if orient == "N":
        corners = [(x0, y0), (x1, y1)]
    elif orient == "FN":
        corners = [(width - x0, y0), (width - x1, y1)]
    elif orient == "S":
        corners = [(width - x0, height - y0), (width - x1, height - y1)]
    elif orient == "FS":
        corners = [(x0, height - y0), (x1, height - y1)]
    else:
        fail(f"orientation {orient} is not read by this check")
    xs = sorted(ox + x for x, _ in corners)
    ys = sorted(oy + y for _, y in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def inside(point, box):
    x, y = point
    return (box[0] - EPSILON_UM <= x <= box[2] + EPSILON_UM
            and box[1] - EPSILON_UM <= y <= box[3] + EPSILON_UM)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--markers", required=True)
    parser.add_argument("--bank-report", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--bank-master", default="mcc_bank")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    # The bank's own run judged its SRAMs as black boxes and passed
    bank = read_json(args.bank_report)
    for check in ("drc", "lvs"):
        status = bank.get("checks", {}).get(check, {}).get("status")
        if status != "pass":
            fail(f"the bank's own sign-off run gives {check} {status}, not pass")
    print("the bank's own sign-off run passed drc and lvs")

    # Failing rules of the top's drc
    top = read_json(args.top_report)
    drc = top.get("checks", {}).get("drc")
    if drc is None:
        fail(f"{args.top_report} has no drc check")
    # A failing check whose items all stand in the pending list is 'open'
    if drc.get("status") not in ("pass", "fail", "open"):
        fail(f"the top's drc check is {drc.get('status')}")
    rules = set()
    for item in drc.get("items", []):
        if item.get("status") == "fail":
            if not item.get("name", "").startswith("rule/"):
                fail(f"the top's drc fails {item.get('name')}, which is no layout rule")
            rules.add(item["name"][len("rule/"):])
    if not rules:
        if drc.get("status") != "pass":
            fail(f"the top's drc check is {drc.get('status')} with no failing item")
        print("the top's drc fails no rule: nothing to place")
        print("DRC SRAMS PASS")
        return

    # SRAM outlines in the top's coordinates
    sizes = macro_sizes(args.lef)
    bank_die, srams = read_def(args.bank_def, set(sizes))
    if not srams:
        fail(f"no SRAM instance found in {args.bank_def}")
    bank_size = (bank_die[2] - bank_die[0], bank_die[3] - bank_die[1])
    _, banks = read_def(args.top_def, {args.bank_master})
    if not banks:
        fail(f"no {args.bank_master} instance found in {args.top_def}")
    outlines = []
    for bank_name, _, bx, by, borient in banks:
        for sram_name, master, sx, sy, sorient in srams:
            local = place_box((0.0, 0.0) + sizes[master], (sx, sy), sorient, sizes[master])
            outlines.append((f"{bank_name}/{sram_name}",
                             place_box(local, (bx, by), borient, bank_size)))
    print(f"{len(outlines)} SRAM outlines in {len(banks)} bank instances")

    # Every marker of a failing rule
    counts = {rule: 0 for rule in rules}
    outside = []
    where = {}
    try:
        lines = open(args.markers).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.markers}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 5:
            fail(f"{args.markers}:{number}: unread line: {line}")
        rule = words[0]
        if rule not in rules:
            continue
        try:
            x0, y0, x1, y1 = (float(word) for word in words[1:])
        except ValueError:
            fail(f"{args.markers}:{number}: unread line: {line}")
        counts[rule] += 1
        hosts = [name for name, box in outlines
                 if inside((x0, y0), box) and inside((x1, y1), box)]
        if hosts:
            where[hosts[0].split("/")[-1]] = where.get(hosts[0].split("/")[-1], 0) + 1
        else:
            outside.append(line)

    status = True
    for rule in sorted(rules):
        print(f"rule {rule}: {counts[rule]} markers")
        if counts[rule] == 0:
            print(f"FAIL rule {rule} fails in the report but has no marker in {args.markers}")
            status = False
    for name, count in sorted(where.items()):
        print(f"  inside {name}: {count}")
    for line in outside[:20]:
        print(f"FAIL marker outside every SRAM outline: {line}")
    if outside:
        print(f"FAIL {len(outside)} markers outside every SRAM outline")
        status = False
    print("DRC SRAMS PASS" if status else "DRC SRAMS FAIL")
    sys.exit(0 if status else 1)


if __name__ == "__main__":
    main()
