#!/usr/bin/env python3
# =============================================================================
# check_spares.py    Spare cells of one level against its DEF
# =============================================================================

import argparse
import json
import math
import re
import sys

SPARE_NAME = re.compile(r"^spare_g(\d+)_(\d+)$")
TIE_NAME = re.compile(r"^spare_g(\d+)_tie(\d+)$")
LIST_HEADER = ["instance", "master", "role", "group", "x_um", "y_um"]
COORDINATE = re.compile(r"^-?\d+\.\d{3}$")

# A standard cell that the LEFs given do not define cannot be classified
STANDARD_MASTER = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Fillers, decaps and taps are not logic
NOT_LOGIC = ("CORE SPACER", "CORE WELLTAP")

# Failures of one kind beyond this many are counted, not listed
SHOWN_PER_KIND = 10

failures = {}


def fail(kind, message):
    failures.setdefault(kind, []).append(message)
    if len(failures[kind]) <= SHOWN_PER_KIND:
        print("FAIL " + message)


def failure_count():
    return sum(len(messages) for messages in failures.values())


# =============================================================================
# Spare list
# =============================================================================

class Entry:
    def __init__(self, name, master, role, group, x, y):
        self.name = name
        self.master = master
        self.role = role
        self.group = group
        self.x = x
        self.y = y


def read_spare_list(path):
    """Spare and tie cells of a spare list by name. A line that breaks the
    format raises ValueError."""
    entries = {}
    header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = "%s:%d" % (path, number)
            if not header:
                if words != LIST_HEADER:
                    raise ValueError("%s: header '%s' expected, found: %s"
                                     % (where, " ".join(LIST_HEADER), line.rstrip()))
                header = True
                continue
            if len(words) != len(LIST_HEADER):
                raise ValueError("%s: unparsed line: %s" % (where, line.rstrip()))
            name, master, role, group, x, y = words
            pattern = {"spare": SPARE_NAME, "tie": TIE_NAME}.get(role)
            if pattern is None:
                raise ValueError("%s: role %s is neither spare nor tie" % (where, role))
            match = pattern.match(name)
            if not match or not group.isdigit() or int(match.group(1)) != int(group):
                raise ValueError("%s: %s is not a %s name of group %s" % (where, name, role, group))
            if not COORDINATE.match(x) or not COORDINATE.match(y):
                raise ValueError("%s: position %s %s is not in um with 3 decimals" % (where, x, y))
            if name in entries:
                raise ValueError("%s: %s listed twice" % (where, name))
            entries[name] = Entry(name, master, role, int(group), float(x), float(y))
    if not header:
        raise ValueError("%s: no header line" % path)
    if not any(entry.role == "spare" for entry in entries.values()):
        raise ValueError("%s: no spare cells listed" % path)
    return entries


def group_centres(entries):
    positions = {}
    for entry in entries.values():
        if entry.role == "spare":
            positions.setdefault(entry.group, []).append((entry.x, entry.y))
    for entry in entries.values():
        if entry.role == "tie" and entry.group not in positions:
            fail("list", "group %d has tie cells but no spare" % entry.group)
    return {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            for group, points in positions.items()}


# =============================================================================
# LEF
# =============================================================================

class Macro:
    def __init__(self):
        self.kind = ""
        self.inputs = []
        self.outputs = []


def read_lef(paths):
    """Class and signal pins of every macro; supply pins are left out."""
    macros = {}
    for path in paths:
        macro = name = pin = None
        direction = use = ""
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO":
                    name = words[1]
                    macro = macros[name] = Macro()
                elif macro is None:
                    continue
                elif keyword == "PIN":
                    pin = words[1]
                    direction = use = ""
                elif keyword == "CLASS" and pin is None:
                    macro.kind = " ".join(words[1:]).rstrip(";").strip()
                elif keyword == "DIRECTION" and pin:
                    direction = words[1]
                elif keyword == "USE" and pin:
                    use = words[1]
                elif keyword == "END" and len(words) > 1 and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        if direction == "INPUT":
                            macro.inputs.append(pin)
                        elif direction == "OUTPUT":
                            macro.outputs.append(pin)
                    pin = None
                elif keyword == "END" and len(words) > 1 and words[1] == name:
                    macro = name = pin = None
    if not macros:
        raise ValueError("no macros in %s" % " ".join(paths))
    return macros


# =============================================================================
# DEF
# =============================================================================

# Sections that the check does not read, skipped to their END line
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "BLOCKAGES", "REGIONS",
                    "GROUPS", "PROPERTYDEFINITIONS", "FILLS", "STYLES", "PINPROPERTIES",
                    "SCANCHAINS", "SLOTS", "EXTENSIONS"}


# Spares that a metal-only ECO took into use, by instance (--used)
USED = {}


def USED_GROUPS():
    return {int(re.match(r"spare_g(\d+)_", name).group(1)) for name in USED}


def plain(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.spare_nets = {}
        self.logic_cells = 0
        self.other_masters = {}
        self.distances = []
        self.farthest = (-1.0, None, None)
        self.sections = set()


def placement(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            point = words[index + 1:index + 5]
            if len(point) != 4 or point[0] != "(" or point[3] != ")":
                raise ValueError("unparsed placement: %s" % " ".join(words))
            return int(point[1]), int(point[2])
    return None


def read_component(statement, layout, macros, centres):
    words = statement.split()
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise ValueError("unparsed component: %s" % statement.strip())
    name, master = plain(words[1]), words[2]
    macro = macros.get(master)
    kind = macro.kind if macro else ""
    spare = name.startswith("spare_")

    # Fillers and taps first, since they are most of the lines
    if kind in NOT_LOGIC and not spare:
        return
    if spare:
        layout.components[name] = (master, placement(words))
        return
    if macro is None or not kind.startswith("CORE"):
        if macro is None and STANDARD_MASTER.search(master):
            fail("master", "master %s of %s is in none of the LEFs given" % (master, name))
        layout.other_masters[master] = layout.other_masters.get(master, 0) + 1
        return

    layout.logic_cells += 1
    origin = placement(words)
    if origin is None:
        fail("unplaced", "logic cell %s is not placed" % name)
        return
    x, y = origin[0] / layout.units, origin[1] / layout.units
    # Distance in x plus y, the length of a wire routed to the group
    nearest, group = None, None
    for number, (cx, cy) in centres.items():
        length = abs(x - cx) + abs(y - cy)
        if nearest is None or length < nearest:
            nearest, group = length, number
    distance = nearest
    layout.distances.append(distance)
    if distance > layout.farthest[0]:
        layout.farthest = (distance, name, group)


def read_net(statement_words, layout):
    """Connections of a net, kept when one of them is a spare_ cell."""
    words = statement_words
    if len(words) < 2 or words[0] != "-":
        raise ValueError("unparsed net: %s" % " ".join(words[:8]))
    connections = []
    index = 2
    while index < len(words):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise ValueError("unparsed connection of net %s: %s" % (words[1], " ".join(words[index:index + 4])))
        connections.append((plain(words[index + 1]), words[index + 2]))
        index += 4
    if any(instance.startswith("spare_") for instance, _ in connections):
        layout.spare_nets[plain(words[1])] = connections


def read_def(path, macros, centres):
    layout = Layout()
    counts = {}
    declared = {}
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]

            if keyword == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 5 or not words[3].isdigit():
                    raise ValueError("unparsed units line: %s" % line.strip())
                layout.units = int(words[3])

            elif keyword == "COMPONENTS":
                if layout.units is None:
                    raise ValueError("no UNITS DISTANCE MICRONS ahead of COMPONENTS")
                declared["COMPONENTS"] = int(words[1])
                counts["COMPONENTS"] = 0
                statement = ""
                for line in lines:
                    if line.startswith("END COMPONENTS"):
                        break
                    if not statement and line.lstrip().startswith("#"):
                        continue
                    if line.rstrip().endswith(";"):
                        read_component(statement + line, layout, macros, centres)
                        counts["COMPONENTS"] += 1
                        statement = ""
                    else:
                        statement += line
                else:
                    raise ValueError("no END COMPONENTS")
                if statement.strip():
                    raise ValueError("unparsed component: %s" % statement.strip())
                layout.sections.add("COMPONENTS")

            elif keyword == "NETS":
                declared["NETS"] = int(words[1])
                counts["NETS"] = 0
                # Only the connections ahead of the first '+' are read; the
                # wiring is skipped up to the line that ends the net
                header, in_header, in_net = [], False, False
                for line in lines:
                    if not in_net:
                        if line.startswith("END NETS"):
                            break
                        if line.lstrip().startswith("#"):
                            continue
                        header, in_header, in_net = [], True, True
                    if in_header:
                        for word in line.split():
                            if word in ("+", ";"):
                                in_header = False
                                break
                            header.append(word)
                    if line.rstrip().endswith(";"):
                        read_net(header, layout)
                        counts["NETS"] += 1
                        in_net = False
                else:
                    raise ValueError("no END NETS")
                if in_net:
                    raise ValueError("net %s has no end" % " ".join(header[:2]))
                layout.sections.add("NETS")

            elif keyword in SKIPPED_SECTIONS:
                end = "END " + keyword
                for line in lines:
                    if line.startswith(end):
                        break
                else:
                    raise ValueError("no %s" % end)

            elif keyword == "END":
                if words[1:2] == ["DESIGN"]:
                    layout.sections.add("END DESIGN")
                    break
                raise ValueError("unparsed line: %s" % line.strip())

            elif not line.rstrip().endswith(";"):
                raise ValueError("unparsed line: %s" % line.strip())

    for section in ("COMPONENTS", "NETS", "END DESIGN"):
        if section not in layout.sections:
            raise ValueError("no %s section in %s" % (section, path))
    for section, count in declared.items():
        if counts[section] != count:
            raise ValueError("%s declares %d, %d read" % (section, count, counts[section]))
    return layout


# =============================================================================
# Checks
# =============================================================================

def check_cells(listed, layout):
    for name, entry in listed.items():
        if name not in layout.components:
            fail("missing", "%s %s is listed but not in the DEF" % (entry.role, name))
            continue
        master, origin = layout.components[name]
        if master != entry.master:
            fail("master", "%s %s is %s in the DEF, %s in the list" % (entry.role, name, master, entry.master))
        if origin is None:
            fail("moved", "%s %s is not placed" % (entry.role, name))
            continue
        listed_origin = (round(entry.x * layout.units), round(entry.y * layout.units))
        if origin != listed_origin:
            fail("moved", "%s %s is at %.3f %.3f, listed at %.3f %.3f"
                 % (entry.role, name, origin[0] / layout.units, origin[1] / layout.units, entry.x, entry.y))
    for name, (master, _) in sorted(layout.components.items()):
        if name in USED:
            if master != USED[name]["master"]:
                fail("master", "used spare %s is %s in the DEF, %s in the ECO's list" % (name, master, USED[name]["master"]))
            if name in listed:
                fail("used", "spare %s is in use by the ECO and still in the spare list" % name)
            continue
        if name not in listed:
            fail("unlisted", "component %s (%s) is not in the spare list" % (name, master))
    for name in sorted(USED):
        if name not in layout.components:
            fail("missing", "used spare %s is not in the DEF" % name)


def check_used(listed, layout):
    """A spare that a metal-only ECO took into use: its inputs on the ECO's
    nets, or still on a tie net of its own group where the ECO ties them."""
    pin_nets = {}
    for net, connections in layout.spare_nets.items():
        for instance, pin in connections:
            if instance in USED:
                pin_nets[instance, pin] = net
    for name, entry in sorted(USED.items()):
        group = int(re.match(r"spare_g(\d+)_", name).group(1))
        for pin in sorted(entry["inputs"]):
            net = pin_nets.get((name, pin))
            if net is None:
                fail("used", "input %s of used spare %s is on no net" % (pin, name))
            elif any(listed.get(i) is not None and listed[i].role == "tie" for i, _ in layout.spare_nets[net]):
                fail("used", "input %s of used spare %s is still on tie net %s" % (pin, name, net))
        for pin in sorted(entry["tied"]):
            net = pin_nets.get((name, pin))
            ties = [] if net is None else [listed[i] for i, _ in layout.spare_nets[net]
                                            if listed.get(i) is not None and listed[i].role == "tie"]
            if not ties:
                fail("used", "tied input %s of used spare %s is on no tie net" % (pin, name))
            elif any(tie.group != group for tie in ties):
                fail("used", "tied input %s of used spare %s is tied by another group" % (pin, name))


def check_connections(listed, layout, macros):
    pin_nets = {}
    for net, connections in layout.spare_nets.items():
        for instance, pin in connections:
            if instance in listed:
                pin_nets[instance, pin] = net

    for name, entry in sorted(listed.items()):
        macro = macros.get(entry.master)
        if macro is None:
            fail("master", "master %s of %s is in none of the LEFs given" % (entry.master, name))
            continue
        if name not in layout.components:
            continue
        if entry.role == "tie":
            if not macro.kind.startswith("CORE TIELOW"):
                fail("master", "tie cell %s is %s, not a tie-low cell" % (name, entry.master))
            continue
        if not macro.outputs:
            fail("master", "spare %s is %s, which has no output" % (name, entry.master))
        for pin in macro.inputs:
            net = pin_nets.get((name, pin))
            if net is None:
                fail("float", "input %s of spare %s floats" % (pin, name))
                continue
            ties = [listed[instance] for instance, tie_pin in layout.spare_nets[net]
                    if instance in listed and listed[instance].role == "tie"
                    and tie_pin in outputs_of(macros, listed[instance].master)]
            if not ties:
                fail("driver", "input %s of spare %s is on net %s, which no tie cell of the list drives"
                     % (pin, name, net))
            elif any(tie.group != entry.group for tie in ties):
                fail("driver", "input %s of spare %s (group %d) is tied by %s of another group"
                     % (pin, name, entry.group, ", ".join(tie.name for tie in ties)))
        for pin in macro.outputs:
            net = pin_nets.get((name, pin))
            if net is not None:
                fail("output", "output %s of spare %s is on net %s" % (pin, name, net))


def check_ties(listed, layout, macros):
    """Loads of every tie cell; returns the most spares that one tie serves."""
    served = {name: set() for name, entry in listed.items() if entry.role == "tie"}
    used_loads = set()
    for net, connections in sorted(layout.spare_nets.items()):
        drivers = [instance for instance, pin in connections
                   if instance in served and pin in outputs_of(macros, listed[instance].master)]
        for tie in drivers:
            for instance, pin in connections:
                load = listed.get(instance)
                if instance == tie:
                    continue
                if instance == "PIN":
                    fail("tie", "tie cell %s drives port %s" % (tie, pin))
                elif instance in USED and pin in USED[instance]["tied"]:
                    used_loads.add(tie)
                    continue
                elif load is None or load.role != "spare" or pin not in inputs_of(macros, load.master):
                    fail("tie", "tie cell %s drives %s %s, not a spare input" % (tie, instance, pin))
                else:
                    served[tie].add(instance)
    for tie in sorted(served):
        if not served[tie] and tie in used_loads:
            print("note: tie cell %s ties only inputs of spares that the ECO uses" % tie)
        elif not served[tie] and USED and int(re.match(r"spare_g(\d+)_", tie).group(1)) in USED_GROUPS():
            print("note: tie cell %s drives nothing: the ECO took every spare input that it tied" % tie)
        elif not served[tie]:
            fail("tie", "tie cell %s drives no spare" % tie)
    return max((len(spares) for spares in served.values()), default=0)


def inputs_of(macros, master):
    return macros[master].inputs if master in macros else []


def outputs_of(macros, master):
    return macros[master].outputs if master in macros else []


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--list", required=True, dest="spare_list")
    parser.add_argument("--def", required=True, dest="def_file")
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--max-distance", required=True, type=float)
    parser.add_argument("--used", help="spares that a metal-only ECO took into use (eco_spares.json)")
    arguments = parser.parse_args()
    if arguments.used:
        try:
            for spare in json.load(open(arguments.used))["spares"]:
                USED[spare["inst"]] = spare
        except (OSError, ValueError, KeyError) as problem:
            print("FAIL the ECO's spare list %s can't be read: %s" % (arguments.used, problem))
            print("SPARES %s FAIL" % arguments.level)
            return 1

    print("spare cells of %s" % arguments.level)
    print("  list    %s" % arguments.spare_list)
    print("  layout  %s" % arguments.def_file)
    try:
        listed = read_spare_list(arguments.spare_list)
        macros = read_lef(arguments.lef)
        centres = group_centres(listed)
        layout = read_def(arguments.def_file, macros, centres)
    except (ValueError, OSError) as problem:
        print("FAIL %s" % problem)
        print("SPARES %s FAIL" % arguments.level)
        return 1

    check_cells(listed, layout)
    check_connections(listed, layout, macros)
    check_used(listed, layout)
    most_per_tie = check_ties(listed, layout, macros)
    if not layout.distances:
        fail("logic", "no placed logic cells in the DEF")

    spares = [entry for entry in listed.values() if entry.role == "spare"]
    ties = [entry for entry in listed.values() if entry.role == "tie"]
    by_master = {}
    for entry in spares:
        by_master[entry.master] = by_master.get(entry.master, 0) + 1

    print()
    print("%-28s %8d" % ("groups", len(centres)))
    print("%-28s %8d" % ("spares", len(spares)))
    if USED:
        print("%-28s %8d  (taken into use by the ECO, not in the list)" % ("spares used", len(USED)))
    for master in sorted(by_master):
        print("  %-26s %8d" % (master, by_master[master]))
    print("%-28s %8d  (at most %d spares each)" % ("tie cells", len(ties), most_per_tie))
    print("%-28s %8d" % ("logic cells", layout.logic_cells))
    for master in sorted(layout.other_masters):
        print("  %-26s %8d  (not standard cells, not counted)" % (master, layout.other_masters[master]))
    if layout.logic_cells:
        print("%-28s %8.2f %%" % ("spares of the logic cells", 100.0 * len(spares) / layout.logic_cells))
    if layout.distances:
        distance, cell, group = layout.farthest
        print("%-28s %8.3f um  %s, group %d, limit %g um"
              % ("farthest logic cell", distance, cell, group, arguments.max_distance))
        print("%-28s %8.3f um" % ("99th percentile", percentile(layout.distances, 0.99)))
        if distance > arguments.max_distance:
            fail("distance", "logic cell %s lies %.3f um (x plus y) from its nearest spare group (group %d), limit %g um"
                 % (cell, distance, group, arguments.max_distance))

    for kind, messages in failures.items():
        if len(messages) > SHOWN_PER_KIND:
            print("FAIL %d failures of kind %s in all, %d shown" % (len(messages), kind, SHOWN_PER_KIND))
    print("SPARES %s %s" % (arguments.level, "FAIL" if failure_count() else "PASS"))
    return 1 if failure_count() else 0


if __name__ == "__main__":
    sys.exit(main())
