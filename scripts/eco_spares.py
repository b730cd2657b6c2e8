#!/usr/bin/env python3
# =============================================================================
# eco_spares.py    A logic patch mapped onto the spare cells of a routed top
# =============================================================================
#
# Reads the logic patch that scripts/eco_patch.py derived (new gates of any
# library cell, their inputs on nets of the routed netlist, and the register
# pins that they drive) and maps it onto the spare cells that the release
# placed (spares.txt), so that the change needs metal alone:
#  1. The patch is cut into trees: a patch gate that feeds one other patch
#     gate and nothing else belongs to that gate's tree. Each tree drives
#     register pins or more than one patch gate.
#  2. Each tree is built of spare gates: gate by gate where every gate's
#     function is a spare's, or else as the smallest network of one or two
#     spare gates whose truth table equals the tree's, an input of a spare
#     that the tree does not need staying on its tie net (constant 0).
#  3. Each tree takes the spare group with the least distance, in x plus y,
#     from the group's centre to the cells and ports that its gates connect,
#     among the groups that still hold the spares it needs.
#  4. Every tree's truth table is checked again on the mapped network.
# Writes the spare patch (JSON), read by flow/eco_metal_top.tcl, and a report
# with each spare's inputs, output and distance from the pins it serves.
# Exits 1 if a tree can't be mapped or a group can't be found.

import argparse
import importlib.util
import itertools
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("eco_patch", os.path.join(HERE, "eco_patch.py"))
eco_patch = importlib.util.module_from_spec(spec)
spec.loader.exec_module(eco_patch)


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


# Spare gates that serve as a buffer in a delay chain, in the order taken:
# the function's name and the pins joined to the input (the others tied low)
BUFFER_USE = [("BUF", ["A"]), ("AO32", ["A1", "A2", "A3"]), ("AO21", ["A1", "A2"]),
              ("AO22", ["A1", "A2"]), ("OA21", ["A1", "A2", "B"])]


def function_name(master):
    name = master.split("_ASAP7")[0]
    return re.sub(r"x(p)?\d+(p\d+)?(f|DC)?$", "", name)


# =============================================================================
# Truth tables
# =============================================================================

class Gate:
    """A combinational cell's single output as a truth-table function."""

    def __init__(self, master, library):
        info = library.get(master)
        if info is None:
            fail("no Liberty function for %s" % master)
        outputs = list(info["out"].items())
        if len(outputs) != 1 or info["state"] or info["opaque"]:
            fail("%s is not a single-output combinational cell" % master)
        self.master = master
        self.output, self.text = outputs[0]
        self.code = eco_patch.compile_function(self.text)
        self.pins = sorted(p for p, d in info["dir"].items() if d == "input"
                           and re.search(r'\b%s\b' % p, self.text))

    def evaluate(self, values, mask):
        scope = {"MASK": mask}
        scope.update(values)
        return eval(self.code, scope) & mask


def input_tables(n):
    """Truth tables of n inputs, over 2**n minterms, as integers."""
    size = 1 << n
    mask = (1 << size) - 1
    tables = []
    for k in range(n):
        value = 0
        for minterm in range(size):
            if (minterm >> k) & 1:
                value |= 1 << minterm
        tables.append(value)
    return tables, mask


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="logic patch of eco_patch.py")
    parser.add_argument("--spares", required=True, help="spares.txt of the routed top")
    parser.add_argument("--routed-def", required=True, help="routed DEF, for the places of cells and ports")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--delay", nargs="*", default=[],
                        help="LEAF=N: N spare gates used as buffers between the leaf (a port, or INST/PIN) "
                             "and the gates that read it, for hold")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = eco_patch.liberty_cells(args.liberty)
    patch = json.load(open(args.patch))
    locations = eco_patch.def_locations(args.routed_def)
    ports = {}
    units = 1000.0
    in_pins = False
    current = None
    for line in open(args.routed_def):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("PINS"):
            in_pins = True
            continue
        if line.startswith("END PINS"):
            break
        if in_pins:
            match = re.match(r'\s*-\s+(\S+)\s+\+\s+NET', line)
            if match:
                current = eco_patch.clean(match.group(1))
            placed = re.search(r'\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if placed and current:
                ports[current] = (int(placed.group(1)) / units, int(placed.group(2)) / units)

    # Spares of the top's own logic (the partitions' stand under their instance)
    spares = []
    for line in open(args.spares):
        if line.startswith("#") or line.startswith("instance"):
            continue
        fields = line.split()
        if len(fields) != 6:
            fail("spares.txt: unparsed line: %s" % line.strip())
        name, master, role, group, x, y = fields
        if role == "spare":
            spares.append({"inst": name, "master": master, "group": int(group), "x": float(x), "y": float(y)})
    if not spares:
        fail("spares.txt lists no spare")
    groups = {}
    for spare in spares:
        groups.setdefault(spare["group"], []).append(spare)
    centres = {g: (sum(s["x"] for s in members) / len(members), sum(s["y"] for s in members) / len(members))
               for g, members in groups.items()}
    gate_masters = sorted({s["master"] for s in spares if not s["master"].startswith("SDF")})
    gates = {m: Gate(m, library) for m in gate_masters}
    lines = []

    def say(text):
        print(text)
        lines.append(text)

    def where(ref):
        if "port" in ref:
            name = ref["port"]
            key = name if name in ports else "%s[%d]" % (name, ref.get("index", 0))
            if key not in ports:
                fail("port %s has no place in the DEF" % key)
            return ports[key]
        if "inst" in ref:
            key = ref["inst"]
            if key not in locations:
                fail("cell %s has no place in the DEF" % key)
            return locations[key]
        return None

    # -------------------------------------------------------------------------
    # 1. Trees
    # -------------------------------------------------------------------------
    cells = {c["name"]: c for c in patch["cells"]}
    net_driver = {}
    for cell in patch["cells"]:
        for pin, net in cell["output"].items():
            net_driver[net] = cell["name"]
    users = {}
    for cell in patch["cells"]:
        for pin, ref in cell["inputs"].items():
            if "net" in ref:
                users.setdefault(ref["net"], []).append(cell["name"])
    register_loads = {}
    for item in patch["connections"]:
        if "net" in item["to"]:
            register_loads.setdefault(item["to"]["net"], []).append(item)
    roots = [c["name"] for c in patch["cells"]
             if len(users.get(list(c["output"].values())[0], [])) != 1
             or list(c["output"].values())[0] in register_loads]

    def tree_cells(root):
        found = [root]
        for pin, ref in sorted(cells[root]["inputs"].items()):
            if "net" in ref and net_driver.get(ref["net"]) not in roots:
                found.extend(tree_cells(net_driver[ref["net"]]))
        return found

    # -------------------------------------------------------------------------
    # 2. Mapping
    # -------------------------------------------------------------------------
    def ref_key(ref):
        return json.dumps(ref, sort_keys=True)

    delays = {}
    for item in args.delay:
        leaf, _, count = item.partition("=")
        if not count.isdigit() or int(count) < 1:
            fail("--delay %s: expected LEAF=N" % item)
        delays[leaf] = int(count)
    delays_used = {}

    plans = []
    for root in roots:
        members = tree_cells(root)
        leaves = []
        for name in members:
            for pin, ref in sorted(cells[name]["inputs"].items()):
                if "net" in ref and net_driver.get(ref["net"]) in members:
                    continue
                if ref_key(ref) not in [ref_key(r) for r in leaves]:
                    leaves.append(ref)
        n = len(leaves)
        tables, mask = input_tables(n)
        leaf_table = {ref_key(r): t for r, t in zip(leaves, tables)}

        def table_of(name):
            gate = Gate(cells[name]["master"], library)
            values = {}
            for pin in gate.pins:
                ref = cells[name]["inputs"].get(pin)
                if ref is None:
                    fail("patch cell %s: pin %s is not connected" % (name, pin))
                if "net" in ref and net_driver.get(ref["net"]) in members:
                    values[pin] = table_of(net_driver[ref["net"]])
                else:
                    values[pin] = leaf_table[ref_key(ref)]
            return gate.evaluate(values, mask)

        target = table_of(root)
        output_net = list(cells[root]["output"].values())[0]
        network = None
        method = None
        # gate by gate, where every gate's function is a spare's
        direct = {}
        for name in members:
            kind = function_name(cells[name]["master"])
            matches = [m for m in gate_masters if function_name(m) == kind
                       and Gate(m, library).pins == Gate(cells[name]["master"], library).pins]
            if not matches:
                break
            direct[name] = matches[0]
        if len(direct) == len(members):
            network = []
            for name in members:
                network.append({"master": direct[name], "cell": name,
                                "inputs": dict(cells[name]["inputs"]),
                                "output": list(cells[name]["output"].values())[0]})
            method = "gate by gate"
        else:
            # the smallest network of one or two spare gates
            choices = [("leaf", r) for r in leaves] + [("tie", None)]
            values_of = [leaf_table[ref_key(r)] for r in leaves] + [0]
            singles = {}
            for master in gate_masters:
                gate = gates[master]
                for assignment in itertools.product(range(len(choices)), repeat=len(gate.pins)):
                    table = gate.evaluate({p: values_of[a] for p, a in zip(gate.pins, assignment)}, mask)
                    singles.setdefault(table, (master, assignment))
            if target in singles:
                master, assignment = singles[target]
                network = [{"master": master, "cell": root, "output": output_net,
                            "inputs": {p: choices[a][1] for p, a in zip(gates[master].pins, assignment)
                                       if choices[a][0] == "leaf"}}]
                method = "one spare gate"
            else:
                inner = len(choices)
                for master in gate_masters:
                    gate = gates[master]
                    for assignment in itertools.product(range(inner + 1), repeat=len(gate.pins)):
                        if inner not in assignment:
                            continue
                        # the table that the inner gate must have, minterm by minterm
                        need_one = need_zero = 0
                        possible = True
                        for value in (0, mask):
                            pass
                        out0 = gate.evaluate({p: (values_of[a] if a < inner else 0) for p, a in zip(gate.pins, assignment)}, mask)
                        out1 = gate.evaluate({p: (values_of[a] if a < inner else mask) for p, a in zip(gate.pins, assignment)}, mask)
                        free = out0 ^ out1
                        if (out0 & ~free & mask) != (target & ~free & mask):
                            continue
                        # where out0 != out1 the inner gate decides: out = out1 if inner = 1
                        want = ((target ^ out0) & free)       # minterms where inner must be 1
                        for table, (inner_master, inner_assignment) in singles.items():
                            if (table & free) == want:
                                inner_net = "%s_inner" % output_net
                                network = [
                                    {"master": inner_master, "cell": root, "output": inner_net,
                                     "inputs": {p: choices[a][1] for p, a in zip(gates[inner_master].pins, inner_assignment)
                                                if choices[a][0] == "leaf"}},
                                    {"master": master, "cell": root, "output": output_net,
                                     "inputs": {p: ({"net": inner_net} if a == inner else choices[a][1])
                                                for p, a in zip(gate.pins, assignment)
                                                if a == inner or choices[a][0] == "leaf"}}]
                                method = "two spare gates"
                                break
                        if network:
                            break
                    if network:
                        break
        if network is None:
            fail("the tree of %s (%d cells, %d inputs) maps onto no network of one or two spare gates"
                 % (root, len(members), n))

        # delay chains on leaves, for hold: gates used as buffers, checked
        # as such when their spares are chosen
        for leaf in list(leaves):
            text = leaf.get("port") or ("%s/%s" % (leaf["inst"], leaf["pin"]) if "inst" in leaf else None)
            count = delays.get(text, 0)
            if not count:
                continue
            delays_used[text] = delays_used.get(text, 0) + 1
            previous = leaf
            chain = []
            for k in range(count):
                net = "%s_delay_%s_%d" % (output_net, re.sub(r"\W", "_", text), k)
                chain.append({"master": None, "delay": True, "cell": root, "output": net,
                              "inputs": {"X": previous}})
                previous = {"net": net}
            for gate_plan in network:
                for pin, ref in list(gate_plan["inputs"].items()):
                    if ref_key(ref) == ref_key(leaf):
                        gate_plan["inputs"][pin] = previous
            network[:0] = chain

        # check the mapped network's truth table
        tables_by_net = {}

        def mapped_value(ref):
            if "net" in ref and ref["net"] in tables_by_net:
                return tables_by_net[ref["net"]]
            return leaf_table[ref_key(ref)]

        pending = list(network)
        while pending:
            progress = False
            for gate_plan in list(pending):
                refs = gate_plan["inputs"].values()
                if all(("net" not in r) or r["net"] in tables_by_net or ref_key(r) in leaf_table for r in refs):
                    if gate_plan.get("delay"):
                        tables_by_net[gate_plan["output"]] = mapped_value(gate_plan["inputs"]["X"])
                    else:
                        gate = gates[gate_plan["master"]]
                        values = {p: (mapped_value(gate_plan["inputs"][p]) if p in gate_plan["inputs"] else 0)
                                  for p in gate.pins}
                        tables_by_net[gate_plan["output"]] = gate.evaluate(values, mask)
                    pending.remove(gate_plan)
                    progress = True
            if not progress:
                fail("the mapped network of %s has a loop or an unknown net" % root)
        if tables_by_net[output_net] != target:
            fail("the mapped network of %s does not compute the tree's function" % root)
        plans.append({"root": root, "members": members, "leaves": leaves, "network": network,
                      "method": method, "output": output_net})

    for leaf in delays:
        if leaf not in delays_used:
            fail("--delay names %s, which no tree reads" % leaf)

    # -------------------------------------------------------------------------
    # 3. Spare groups
    # -------------------------------------------------------------------------
    used = set()
    result_spares = []
    rename = {}
    for plan in plans:
        points = [where(r) for r in plan["leaves"]]
        for item in register_loads.get(plan["output"], []):
            points.append(where({"inst": item["inst"]}))
        for name in patch_users(plan, users, cells, net_driver):
            points.append(None)
        points = [p for p in points if p is not None]
        logic = [g for g in plan["network"] if not g.get("delay")]
        needed = [g["master"] for g in logic]
        best = None
        for group, members in sorted(groups.items()):
            free = [s for s in members if s["inst"] not in used]
            pick = []
            for master in needed:
                options = [s for s in free if s["master"] == master and s not in pick]
                if not options:
                    break
                pick.append(options[0])
            if len(pick) != len(needed):
                continue
            centre = centres[group]
            cost = sum(abs(px - centre[0]) + abs(py - centre[1]) for px, py in points)
            if best is None or cost < best[0]:
                best = (cost, group, pick)
        if best is None:
            fail("no spare group holds %s for the tree of %s" % (", ".join(needed), plan["root"]))
        cost, group, pick = best
        plan["group"] = group
        for gate_plan, spare in zip(logic, pick):
            used.add(spare["inst"])
            gate_plan["spare"] = spare
        # the delay gates: from the tree's group first, then the nearest
        # groups, each a spare whose function is its input with the listed
        # pins joined and the others tied low
        centre = centres[group]
        order = sorted(groups, key=lambda g: (abs(centres[g][0] - centre[0]) + abs(centres[g][1] - centre[1]), g))
        for gate_plan in plan["network"]:
            if not gate_plan.get("delay"):
                continue
            choice = None
            for candidate_group in order:
                for kind, pins in BUFFER_USE:
                    options = [sp for sp in groups[candidate_group] if sp["inst"] not in used
                               and function_name(sp["master"]) == kind]
                    if options:
                        choice = (options[0], pins)
                        break
                if choice:
                    break
            if choice is None:
                fail("no spare left for a delay gate of the tree of %s" % plan["root"])
            spare, pins = choice
            gate = gates[spare["master"]]
            tables, one_mask = input_tables(1)
            if gate.evaluate({p: (tables[0] if p in pins else 0) for p in gate.pins}, one_mask) != tables[0]:
                fail("%s with %s joined is no buffer" % (spare["master"], "/".join(pins)))
            source = gate_plan["inputs"]["X"]
            gate_plan["inputs"] = {p: source for p in pins}
            gate_plan["master"] = spare["master"]
            used.add(spare["inst"])
            gate_plan["spare"] = spare
    # net names of the ECO
    number = 0
    for plan in plans:
        for gate_plan in plan["network"]:
            rename[gate_plan["output"]] = "%s_net_%d" % (args.prefix, number)
            number += 1

    def final_ref(ref):
        if "net" in ref:
            if ref["net"] not in rename:
                fail("net %s of the patch has no driver in the mapped patch" % ref["net"])
            return {"net": rename[ref["net"]]}
        return ref

    say("spare patch of %d patch cells in %d trees" % (len(cells), len(plans)))
    for plan in plans:
        say("tree of %s: cells %s; %d inputs; %s; group %d" % (
            plan["root"], " ".join("%s(%s)" % (m, function_name(cells[m]["master"])) for m in plan["members"]),
            len(plan["leaves"]), plan["method"], plan["group"]))
        for gate_plan in plan["network"]:
            spare = gate_plan["spare"]
            gate = gates[gate_plan["master"]]
            inputs = {p: final_ref(r) for p, r in gate_plan["inputs"].items()}
            tied = [p for p in gate.pins if p not in inputs]
            output = rename[gate_plan["output"]]
            served = []
            for pin, ref in sorted(inputs.items()):
                spot = where(ref) if "net" not in ref else None
                served.append((pin, ref, spot))
            result_spares.append({"inst": spare["inst"], "master": spare["master"], "group": spare["group"],
                                  "x_um": spare["x"], "y_um": spare["y"], "function": gate.text,
                                  "output": {gate.output: output}, "inputs": inputs, "tied": tied})
            say("  %s %s at (%.3f, %.3f) um: %s = %s" % (spare["inst"], spare["master"], spare["x"], spare["y"],
                                                        output, gate.text))
            for pin, ref, spot in served:
                text = ref.get("net") or ref.get("port") or "%s/%s" % (ref["inst"], ref["pin"])
                distance = "" if spot is None else ", %.1f um from the spare" % (
                    abs(spot[0] - spare["x"]) + abs(spot[1] - spare["y"]))
                say("    %s <- %s%s" % (pin, text, distance))
            for pin in tied:
                say("    %s stays on its tie net (0)" % pin)
            loads = [item for item in patch["connections"] if item["to"].get("net") == gate_plan["output"]]
            for item in loads:
                spot = where({"inst": item["inst"]})
                say("    %s -> %s/%s, %.1f um from the spare" % (gate.output, item["inst"], item["pin"],
                                                                abs(spot[0] - spare["x"]) + abs(spot[1] - spare["y"])))
    connections = []
    for item in patch["connections"]:
        connections.append({"inst": item["inst"], "pin": item["pin"], "from": item["from"],
                            "to": final_ref(item["to"])})
    say("register pins reconnected %d" % len(connections))
    for item in connections:
        say("  %s/%s -> %s" % (item["inst"], item["pin"], item["to"].get("net")))
    say("spares used %d: %s" % (len(result_spares), " ".join(s["inst"] for s in result_spares)))
    with open(args.out, "w") as handle:
        json.dump({"changed_registers": patch["changed_registers"], "spares": result_spares,
                   "connections": connections}, handle, indent=1)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("ECO SPARES PASS")


def patch_users(plan, users, cells, net_driver):
    """Patch gates outside the tree that read its output (their places are
    not known before mapping, so they do not weigh in the choice)."""
    return [u for u in users.get(plan["output"], []) if u not in plan["members"]]


if __name__ == "__main__":
    main()
