#!/usr/bin/env python3
# =============================================================================
# eco_patch.py    Logic patch of a functional ECO, derived from two syntheses
# =============================================================================
#
# Compares the synthesis of the release RTL with the synthesis of the
# changed RTL register by register, and derives the patch that makes the
# routed netlist of the release compute what the changed synthesis computes.
#
# Every netlist is read by Yosys (write_json) and simulated on random words:
# input ports, register states and the outputs of blocks without a Liberty
# function (partitions, SRAMs, clock gates) are free variables named alike
# in every netlist, so that equal signatures mark nets that compute the
# same function of them. Ports held by --hold (scan controls) are constants.
#
#  1. Registers whose next state, output ports and block inputs whose value
#     differs between the two syntheses are the changed points.
#  2. Each changed point's fan-in cone in the changed synthesis is walked
#     from the point towards its inputs and stops at every net that equals
#     a net of the release's synthesis by structure: the same gate function
#     on the same inputs, counted up from the registers, ports and blocks.
#     The cells passed on the way are the cells that differ, and they form
#     the patch; its inputs are the matched gates' nets in the routed
#     netlist, or a buffer behind them nearer the changed register. (Equal
#     signatures alone are not enough: a decoder that differs in one of
#     1,024 addresses looks equal on random words.)
#  3. The patched routed netlist is simulated again, and every register,
#     output port and block input must then equal the changed synthesis,
#     but the output ports that scan insertion rewired (--inserted), where
#     the routed netlist already differs from the release's synthesis; a
#     difference of the unpatched routed netlist anywhere else fails.
#
# Signatures are a screening, not a proof: the sign-off's equivalence
# check proves the final netlist against the changed synthesis.
#
# Writes the patch (JSON), read by flow/eco_func_top.tcl, and a report.
# Exits 1 if a step fails or the patched netlist differs anywhere.

import argparse
import ast
import fnmatch
import hashlib
import json
import math
import os
import re
import subprocess
import sys

WIDTH = 1024
PROOF_RLIMIT = 5000000  # z3's resource limit for each proof: a count of its
                        # steps, so that a proof decides alike on any machine
                        # and load (about 0.1 s a point here; a time limit
                        # left 19 or 21 points undecided from run to run)
PROOF_SECONDS = 600    # a time-out for the whole z3 process, which fails
PROOF_CANDIDATES = 8   # routed nets of equal signature tried for a patch net
MASK = (1 << WIDTH) - 1


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


# =============================================================================
# Liberty functions
# =============================================================================

def liberty_cells(paths):
    """Cell name -> {'dir': {pin: direction}, 'out': {pin: function},
    'state': (var1, var2, next_state) or None, 'opaque': bool}."""
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = [m for m in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            info = {"dir": {}, "out": {}, "state": None, "opaque": False}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                rest = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?\s*;', rest)
                if direction:
                    info["dir"][pin.group(1)] = direction.group(1)
                function = re.match(r'(?:(?!\n\s*pin\s*\().)*?\bfunction\s*:\s*"([^"]*)"', rest, re.S)
                if direction and direction.group(1) == "output" and function:
                    info["out"][pin.group(1)] = function.group(1)
            for bus in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)', body):
                info["opaque"] = True
            ff = re.search(r'\b(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', body)
            if ff:
                kind, var1, var2, inner = ff.groups()
                key = "next_state" if kind == "ff" else "data_in"
                next_state = re.search(key + r'\s*:\s*"([^"]*)"', inner)
                if not next_state:
                    fail("cell %s: %s without %s" % (name, kind, key))
                info["state"] = (var1, var2, next_state.group(1))
            elif re.search(r'\bstatetable\s*\(', body):
                info["opaque"] = True
            cells[name] = info
    return cells


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r'(?<![\w])1(?![\w])', "MASK", expression)
    expression = re.sub(r'(?<![\w])0(?![\w])', "0", expression)
    return compile(expression.strip(), text, "eval")


# =============================================================================
# Netlists
# =============================================================================

def read_netlist(verilog, top, liberty, blackboxes, work, tag):
    """Yosys reads the netlist against the Liberty cells and the blocks'
    views, and writes its JSON."""
    out = os.path.join(work, tag + ".json")
    script = os.path.join(work, tag + ".ys")
    with open(script, "w") as handle:
        for path in liberty:
            handle.write("read_liberty -lib -ignore_miss_func %s\n" % path)
        for path in blackboxes:
            if path.endswith(".v"):
                handle.write("read_verilog -lib %s\n" % path)
            else:
                handle.write("read_liberty -lib -ignore_miss_func %s\n" % path)
        handle.write("read_verilog -sv %s\n" % verilog)
        handle.write("hierarchy -top %s\n" % top)
        handle.write("write_json %s\n" % out)
    log = os.path.join(work, tag + ".log")
    with open(log, "w") as handle:
        status = subprocess.call(["yosys", "-q", "-s", script], stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        fail("yosys could not read %s, see %s" % (verilog, log))
    return json.load(open(out))["modules"][top]


def clean(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self, module, cells, holds, tag):
        self.tag = tag
        self.cells = {}
        self.driver = {}          # bit -> (cell, pin, index) or ("port", name, index)
        self.loads = {}           # bit -> [(cell, pin, index)]
        self.ports = {}
        for name, port in module["ports"].items():
            self.ports[name] = port
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for raw, cell in module["cells"].items():
            name = clean(raw)
            info = cells.get(cell["type"])
            directions = cell.get("port_directions", {})
            entry = {"type": cell["type"], "conn": cell["connections"], "dir": directions, "info": info}
            self.cells[name] = entry
            for pin, bits in cell["connections"].items():
                direction = directions.get(pin) or (info["dir"].get(pin) if info else None)
                if direction is None:
                    fail("%s: pin %s of %s (%s) has no direction" % (tag, pin, name, cell["type"]))
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        if bit in self.driver:
                            fail("%s: net bit %d has two drivers" % (tag, bit))
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, index))
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str):
                    self.names.setdefault(bit, []).append(
                        name if len(net["bits"]) == 1 else "%s[%d]" % (name, index))
        self.holds = holds
        self.values = {}

    # Kinds of cell
    def kind(self, name):
        entry = self.cells[name]
        info = entry["info"]
        if info is None or info["opaque"]:
            return "block"
        if info["state"]:
            return "register"
        return "logic"


# Random words of three kinds: even (each bit 1 with probability 1/2),
# low (1/16) and high (15/16). A decoder of one address in 1,024 (the ID
# register's read value, selected only at address 0) is seen in the low
# words, where the even ones miss it.
BIAS = "even"


def random_word(name):
    digest = hashlib.sha256(name.encode()).digest()
    value = 0
    counter = 0
    while value.bit_length() < WIDTH:
        value = (value << 256) | int.from_bytes(hashlib.sha256(digest + bytes([counter])).digest(), "big")
        counter += 1
    return value & MASK


def variable(name):
    if BIAS == "even":
        return random_word(name)
    words = [random_word("%s:%s:%d" % (BIAS, name, k)) for k in range(4)]
    if BIAS == "low":
        return words[0] & words[1] & words[2] & words[3]
    return words[0] | words[1] | words[2] | words[3]


def simulate(netlist, extra=None):
    """Signature of every bit. extra: patch cells added to the netlist."""
    values = {}
    cells = dict(netlist.cells)
    driver = dict(netlist.driver)
    if extra:
        for name, entry in extra.items():
            cells[name] = entry
            for pin, bits in entry["conn"].items():
                if entry["dir"][pin] == "output":
                    for index, bit in enumerate(bits):
                        driver[bit] = (name, pin, index)
    compiled = {}

    def constant(bit):
        return {"0": 0, "1": MASK, "x": 0, "z": 0}[bit]

    def register_state(name):
        return variable("state:" + name)

    def cell_output(name, pin, index):
        entry = cells[name]
        info = entry["info"]
        if info is None or info["opaque"]:
            return variable("block:%s/%s[%d]" % (name, pin, index))
        function = info["out"].get(pin)
        if function is None:
            return variable("block:%s/%s[%d]" % (name, pin, index))
        key = (entry["type"], pin)
        if key not in compiled:
            compiled[key] = compile_function(function)
        scope = {"MASK": MASK}
        if info["state"]:
            var1, var2, _ = info["state"]
            scope[var1] = register_state(name)
            scope[var2] = ~scope[var1] & MASK
        names = set(re.findall(r'[A-Za-z_]\w*', function)) - {"MASK"}
        for input_pin in names:
            if input_pin in scope:
                continue
            bits = entry["conn"].get(input_pin)
            if bits is None:
                fail("%s: %s pin %s is unconnected but read by its function" % (netlist.tag, name, input_pin))
            scope[input_pin] = value_of(bits[0])
        return eval(compiled[key], scope) & MASK

    def inputs_of(name, pin, index):
        entry = cells[name]
        info = entry["info"]
        if info is None or info["opaque"] or info["state"]:
            return []
        function = info["out"].get(pin)
        if function is None:
            return []
        return [entry["conn"][p][0] for p in set(re.findall(r'[A-Za-z_]\w*', function)) if p in entry["conn"]]

    def value_of(bit):
        if isinstance(bit, str):
            return constant(bit)
        if bit in values:
            return values[bit]
        # iterative depth-first evaluation
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            source = driver.get(top)
            if source is None:
                values[top] = 0
                stack.pop()
                continue
            if source[0] == "port":
                port = source[1]
                if port in netlist.holds:
                    values[top] = MASK if netlist.holds[port] else 0
                else:
                    width = len(netlist.ports[port]["bits"])
                    values[top] = variable("port:%s[%d]" % (port, source[2]) if width > 1 else "port:" + port)
                stack.pop()
                continue
            pending = [b for b in inputs_of(*source) if not isinstance(b, str) and b not in values]
            if pending:
                if len(stack) > 200000:
                    fail("%s: combinational loop near %s" % (netlist.tag, netlist.names.get(top)))
                stack.extend(pending)
                continue
            values[top] = cell_output(*source)
            stack.pop()
        return values[bit]

    def next_state(name):
        entry = cells[name]
        var1, var2, function = entry["info"]["state"]
        scope = {"MASK": MASK}
        for pin in set(re.findall(r'[A-Za-z_]\w*', function)) - {"MASK"}:
            bits = entry["conn"].get(pin)
            if bits is None:
                fail("%s: register %s pin %s is unconnected" % (netlist.tag, name, pin))
            scope[pin] = value_of(bits[0])
        return eval(compile_function(function), scope) & MASK

    return value_of, next_state


def compare_points(netlist):
    """Names of the points that are compared between netlists: registers'
    next state, output ports, and the inputs of blocks."""
    points = {}
    for name, entry in netlist.cells.items():
        kind = netlist.kind(name)
        if kind == "register":
            points["register " + name] = ("register", name)
        elif kind == "block" and entry["info"] is None:
            for pin, bits in entry["conn"].items():
                if entry["dir"].get(pin) == "input":
                    for index, bit in enumerate(bits):
                        points["block input %s/%s[%d]" % (name, pin, index)] = ("bit", bit)
    for name, port in netlist.ports.items():
        if port["direction"] == "output":
            for index, bit in enumerate(port["bits"]):
                points["output %s[%d]" % (name, index)] = ("bit", bit)
    return points


def point_values(netlist, value_of, next_state, points):
    result = {}
    for key, (kind, item) in points.items():
        result[key] = next_state(item) if kind == "register" else value_of(item)
    return result


# =============================================================================
# Proof of a changed point (z3 on SMT-LIB)
# =============================================================================

def smt_term(tree, env):
    if isinstance(tree, ast.Expression):
        return smt_term(tree.body, env)
    if isinstance(tree, ast.Name):
        return env[tree.id]
    if isinstance(tree, ast.Constant):
        return "true" if tree.value else "false"
    if isinstance(tree, ast.UnaryOp) and isinstance(tree.op, ast.Invert):
        return "(not %s)" % smt_term(tree.operand, env)
    if isinstance(tree, ast.BinOp):
        op = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}.get(type(tree.op))
        if op:
            return "(%s %s %s)" % (op, smt_term(tree.left, env), smt_term(tree.right, env))
    fail("a Liberty function could not be read for the proof: %s" % ast.dump(tree))


class SmtCone:
    """SMT-LIB terms of a netlist's bits, named by the same free variables
    as the signatures: ports, register states and block outputs."""

    def __init__(self, netlist, prefix, shared):
        self.netlist = netlist
        self.prefix = prefix
        self.shared = shared          # {'vars': {}, 'lines': []}
        self.memo = {}

    def free(self, name):
        symbol = "|%s|" % name.replace("|", "_").replace("\\", "_")
        if symbol not in self.shared["vars"]:
            self.shared["vars"][symbol] = 1
            self.shared["lines"].append("(declare-const %s Bool)" % symbol)
        return symbol

    def function(self, entry, name, text, extra):
        tree = ast.parse(text.replace("!", " ~").replace("*", " & ").replace("+", " | ").strip(), mode="eval")
        env = dict(extra)
        for pin in set(re.findall(r'[A-Za-z_]\w*', text)):
            if pin in env:
                continue
            bits = entry["conn"].get(pin)
            if bits is None:
                fail("%s: %s pin %s is unconnected but read by its function" % (self.netlist.tag, name, pin))
            env[pin] = self.bit(bits[0])
        return smt_term(tree, env)

    def bit(self, bit):
        netlist = self.netlist
        if isinstance(bit, str):
            return "true" if bit == "1" else "false"
        if bit in self.memo:
            return self.memo[bit]
        source = netlist.driver.get(bit)
        if source is None:
            term = "false"
        elif source[0] == "port":
            port = source[1]
            if port in netlist.holds:
                term = "true" if netlist.holds[port] else "false"
            else:
                width = len(netlist.ports[port]["bits"])
                term = self.free("port:%s[%d]" % (port, source[2]) if width > 1 else "port:" + port)
        else:
            name, pin, index = source
            entry = netlist.cells[name]
            info = entry["info"]
            function = info["out"].get(pin) if info and not info["opaque"] else None
            if function is None:
                term = self.free("block:%s/%s[%d]" % (name, pin, index))
            else:
                extra = {}
                if info["state"]:
                    var1, var2, _ = info["state"]
                    extra[var1] = self.free("state:" + name)
                    extra[var2] = "(not %s)" % extra[var1]
                    term = self.function(entry, name, function, extra)
                else:
                    body = self.function(entry, name, function, extra)
                    term = "%s_%d" % (self.prefix, bit)
                    self.shared["lines"].append("(define-fun %s () Bool %s)" % (term, body))
        self.memo[bit] = term
        return term

    def next_state(self, name):
        entry = self.netlist.cells[name]
        return self.function(entry, name, entry["info"]["state"][2], {})


def prove_points(release, changed, registers, work):
    """For each register, 'equal' if z3 proves the next states of both
    syntheses equal, 'differs' if it finds a difference; anything else fails."""
    if not registers:
        return {}
    sys.setrecursionlimit(1000000)
    shared = {"vars": {}, "lines": []}
    cone_release = SmtCone(release, "r", shared)
    cone_changed = SmtCone(changed, "c", shared)
    checks = []
    for register in registers:
        a = cone_release.next_state(register)
        b = cone_changed.next_state(register)
        checks.append("(push 1)\n(assert (not (= %s %s)))\n(check-sat)\n(pop 1)" % (a, b))
    path = os.path.join(work, "points.smt2")
    with open(path, "w") as handle:
        handle.write("\n".join(["(set-option :rlimit %d)" % PROOF_RLIMIT] + shared["lines"] + checks) + "\n")
    try:
        result = subprocess.run(["z3", path], capture_output=True, text=True,
                                timeout=PROOF_SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail("z3 could not decide the changed points: %s" % error)
    answers = result.stdout.split()
    if len(answers) != len(registers) or any(a not in ("sat", "unsat", "unknown") for a in answers):
        fail("z3 gave %d answers for %d points (%s): see %s" % (len(answers), len(registers),
             " ".join(sorted(set(answers)))[:200] + result.stderr[:200], path))
    return {register: {"sat": "differs", "unsat": "equal", "unknown": "undecided"}[answer]
            for register, answer in zip(registers, answers)}


def prove_bits_equal(netlist_a, bit_a, netlist_b, bit_b, path):
    """True if z3 proves two nets equal, False if it does not (a difference
    or no answer within PROOF_SECONDS)."""
    sys.setrecursionlimit(1000000)
    shared = {"vars": {}, "lines": []}
    a = SmtCone(netlist_a, "a", shared).bit(bit_a)
    b = SmtCone(netlist_b, "b", shared).bit(bit_b)
    with open(path, "w") as handle:
        handle.write("\n".join(["(set-option :rlimit %d)" % PROOF_RLIMIT] + shared["lines"]
                               + ["(assert (not (= %s %s)))" % (a, b), "(check-sat)"]) + "\n")
    try:
        result = subprocess.run(["z3", path], capture_output=True, text=True, timeout=PROOF_SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail("z3 could not compare two nets: %s" % error)
    answer = result.stdout.strip()
    if answer not in ("sat", "unsat", "unknown"):
        fail("z3 gave no answer for %s: %s" % (path, (answer + result.stderr)[:200]))
    return answer == "unsat"


# =============================================================================
# Placement of the routed netlist
# =============================================================================

def def_locations(path):
    locations = {}
    units = 1000.0
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components:
            match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if match:
                locations[clean(match.group(1))] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return locations


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--release-synth", required=True, help="synthesis of the release RTL")
    parser.add_argument("--changed-synth", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--routed", required=True, help="routed netlist of the release")
    parser.add_argument("--routed-def", required=True, help="routed DEF of the release, for locations")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--block-liberty", nargs="*", default=[], help="views of partitions and macros (Liberty, or a netlist read as a black box)")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in every netlist")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports rewired after synthesis (patterns)")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    holds = {}
    for item in args.hold:
        port, value = item.split("=")
        holds[port] = int(value)
    library = liberty_cells(args.liberty)
    lines = []

    def say(text):
        print(text)
        lines.append(text)

    netlists = {}
    for tag, path in (("release", args.release_synth), ("changed", args.changed_synth), ("routed", args.routed)):
        module = read_netlist(path, args.top, args.liberty, args.block_liberty, args.work, tag)
        netlists[tag] = Netlist(module, library, holds, tag)
        for port in holds:
            if port not in netlists[tag].ports:
                fail("%s: held port %s is not a port" % (tag, port))
    release, changed, routed = netlists["release"], netlists["changed"], netlists["routed"]

    # -------------------------------------------------------------------------
    # 1. Changed points between the syntheses
    # -------------------------------------------------------------------------
    points_release = compare_points(release)
    points_changed = compare_points(changed)
    only = sorted(set(points_release) ^ set(points_changed))
    if only:
        for key in only[:20]:
            say("only in one synthesis: " + key)
        fail("%d compared points are not in both syntheses" % len(only))
    global BIAS
    differing = set()
    for BIAS in ("low", "high", "even"):
        value_release, next_release = simulate(release)
        value_changed, next_changed = simulate(changed)
        signatures_release = point_values(release, value_release, next_release, points_release)
        signatures_changed = point_values(changed, value_changed, next_changed, points_changed)
        found = sorted(key for key in points_changed if signatures_release[key] != signatures_changed[key])
        say("differing points on %-4s random words     %d" % (BIAS, len(found)))
        differing |= set(found)
    differing = sorted(differing)
    say("compared points                          %d" % len(points_changed))
    say("registers compared                       %d" % sum(1 for k in points_changed if k.startswith("register ")))
    say("differing points                         %d" % len(differing))
    for key in differing:
        say("  differs: " + key)
    for key in differing:
        if not key.startswith("register "):
            fail("a differing point is not a register (%s): this script patches register inputs only" % key)

    # -------------------------------------------------------------------------
    # 2. Patch on the routed netlist
    # -------------------------------------------------------------------------
    points_routed = compare_points(routed)
    value_routed, next_routed = simulate(routed)
    for key in points_changed:
        if key not in points_routed:
            fail("point not in the routed netlist: " + key)
    # every bit of the routed netlist that is driven, by signature
    by_signature = {}
    for bit in routed.driver:
        by_signature.setdefault(value_routed(bit), []).append(bit)
    locations = def_locations(args.routed_def)

    def driver_location(bit):
        source = routed.driver[bit]
        if source[0] == "port":
            return None
        return locations.get(source[0])

    new_cells = {}
    new_nets = {}
    proof_memo = {}
    proved_nets = []
    patch_cells = []
    connections = []
    differing_cells = []

    def reference(bit):
        source = routed.driver[bit]
        if source[0] == "port":
            return {"port": source[1], "index": source[2]}
        return {"inst": source[0], "pin": source[1]}

    # Structural matching: a gate of the changed synthesis equals a gate of
    # the release's synthesis if both have the same function (the cell name
    # without size and threshold flavour) and the same inputs, pin by pin
    # or, for a symmetric gate, as a set; inputs start from the registers,
    # ports and blocks, named alike in every netlist. Buffers pass their
    # input. A matched release gate is found in the routed netlist by its
    # name, and any buffer of the routed netlist behind it carries the same
    # function; the one nearest the changed register is taken.
    def function_name(cell_type):
        name = cell_type.split("_ASAP7")[0]
        return re.sub(r"x(p)?\d+(p\d+)?(f|DC)?$", "", name)

    symmetric = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$")

    def single_output(netlist, name):
        entry = netlist.cells[name]
        outputs = [pin for pin in entry["conn"] if entry["dir"].get(pin, (entry["info"] or {"dir": {}})["dir"].get(pin)) == "output"]
        return outputs[0] if len(outputs) == 1 else None

    def input_pins(netlist, name):
        entry = netlist.cells[name]
        return sorted(pin for pin in entry["conn"]
                      if entry["dir"].get(pin, entry["info"]["dir"].get(pin)) == "input")

    def canonical(netlist, bit):
        """The bit behind any buffers."""
        while not isinstance(bit, str):
            source = netlist.driver.get(bit)
            if source is None or source[0] == "port" or netlist.kind(source[0]) != "logic":
                return bit
            if function_name(netlist.cells[source[0]]["type"]) not in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                return bit
            bit = netlist.cells[source[0]]["conn"]["A"][0]
        return bit

    release_gates = {}
    for name in release.cells:
        if release.kind(name) != "logic":
            continue
        output = single_output(release, name)
        if output is None:
            continue
        kind = function_name(release.cells[name]["type"])
        inputs = [(pin, canonical(release, release.cells[name]["conn"][pin][0])) for pin in input_pins(release, name)]
        release_gates.setdefault((kind, tuple(inputs)), name)
        if symmetric.match(kind):
            release_gates.setdefault((kind, tuple(sorted(str(bit) for _, bit in inputs))), name)

    to_release_memo = {}

    def to_release(bit):
        """The release synthesis' bit equal to a changed synthesis' bit by structure, or None."""
        bit = canonical(changed, bit)
        if isinstance(bit, str):
            return bit
        if bit in to_release_memo:
            return to_release_memo[bit]
        to_release_memo[bit] = None
        source = changed.driver.get(bit)
        result = None
        if source is None:
            result = None
        elif source[0] == "port":
            port = release.ports.get(source[1])
            result = port["bits"][source[2]] if port else None
        elif changed.kind(source[0]) != "logic":
            name, pin, index = source
            if name in release.cells and pin in release.cells[name]["conn"]:
                result = release.cells[name]["conn"][pin][index]
        else:
            name = source[0]
            kind = function_name(changed.cells[name]["type"])
            inputs = []
            for pin in input_pins(changed, name):
                mapped = to_release(changed.cells[name]["conn"][pin][0])
                if mapped is None:
                    break
                inputs.append((pin, canonical(release, mapped)))
            else:
                match = release_gates.get((kind, tuple(inputs)))
                if match is None and symmetric.match(kind):
                    match = release_gates.get((kind, tuple(sorted(str(b) for _, b in inputs))))
                if match is not None:
                    result = release.cells[match]["conn"][single_output(release, match)][0]
        to_release_memo[bit] = result
        return result

    # Changed points by structure: a register of the changed synthesis whose
    # data input is not the release register's gate by structure is proved
    # by z3 to compute the same next state, or it is a changed point. Random
    # words alone are not enough: the ID register's read value differs only
    # on the one address of ID, when a read starts, which they miss.
    structural = []
    for key in sorted(points_changed):
        if not key.startswith("register ") or key in differing:
            continue
        register = key[len("register "):]
        entry = changed.cells[register]
        function = entry["info"]["state"][2]
        for pin in sorted(set(re.findall(r'[A-Za-z_]\w*', function)) - {"MASK"}):
            mapped = to_release(entry["conn"][pin][0])
            old_bit = release.cells[register]["conn"].get(pin, [None])[0]
            if mapped is None or old_bit is None or canonical(release, mapped) != canonical(release, old_bit):
                structural.append(register)
                break
    proved = prove_points(release, changed, structural, args.work)
    found = sorted("register " + r for r, verdict in proved.items() if verdict == "differs")
    say("registers unlike by structure            %d" % len(structural))
    say("  proved equal by z3                     %d" % sum(1 for v in proved.values() if v == "equal"))
    say("  proved different by z3                 %d" % len(found))
    for key in found:
        say("  differs: " + key)
    undecided = sorted(r for r, verdict in proved.items() if verdict == "undecided")
    say("  undecided within z3's rlimit %d       %d (equal on every random word; not patched, and the"
        % (PROOF_RLIMIT, len(undecided)))
    say("    sign-off's equiv proves the final netlist against the changed synthesis)")
    for register in undecided:
        say("  undecided: " + register)
    differing = sorted(set(differing) | set(found))
    if not differing:
        fail("the two syntheses compute the same function: nothing to patch")

    def routed_bit(release_bit):
        """The routed netlist's bit driven as the release synthesis' bit is."""
        if isinstance(release_bit, str):
            return None
        source = release.driver.get(release_bit)
        if source is None:
            return None
        if source[0] == "port":
            port = routed.ports.get(source[1])
            return port["bits"][source[2]] if port else None
        name, pin, index = source
        if name not in routed.cells or pin not in routed.cells[name]["conn"]:
            return None
        if release.kind(name) == "logic" and \
                function_name(routed.cells[name]["type"]) != function_name(release.cells[name]["type"]):
            return None
        return routed.cells[name]["conn"][pin][index]

    def buffered(bit):
        """The routed bit and every bit behind buffers that it drives."""
        found = [bit]
        index = 0
        while index < len(found):
            for name, pin, _ in routed.loads.get(found[index], []):
                if routed.kind(name) == "logic" and \
                        function_name(routed.cells[name]["type"]) in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                    found.extend(routed.cells[name]["conn"][single_output(routed, name)])
            index += 1
        return found

    def build(bit, anchor):
        """Routed net or patch net that carries the changed synthesis' bit."""
        if isinstance(bit, str):
            fail("a changed cone reads the constant %s; this script expects tie cells" % bit)
        target = routed_bit(to_release(bit))
        if target is not None:
            def distance(candidate):
                where = driver_location(candidate)
                if where is None or anchor is None:
                    return (1, 0.0, str(candidate))
                return (0, abs(where[0] - anchor[0]) + abs(where[1] - anchor[1]), str(candidate))
            best = min(buffered(target), key=distance)
            if value_routed(best) != value_changed(bit):
                fail("structural match of %s differs in simulation" % changed.names.get(bit))
            return reference(best)
        bit = canonical(changed, bit)
        if bit in new_nets:
            return new_nets[bit]
        # A net of the routed netlist with the same signature, proved equal
        # by z3, nearest the changed register first: synthesis may have
        # built the same function of other gates (the address decoder)
        if bit not in proof_memo:
            proof_memo[bit] = None
            candidates = sorted(by_signature.get(value_changed(bit), []),
                                key=lambda b: (driver_location(b) is None,
                                               0.0 if driver_location(b) is None or anchor is None else
                                               abs(driver_location(b)[0] - anchor[0]) + abs(driver_location(b)[1] - anchor[1]),
                                               str(b)))
            for number, candidate in enumerate(candidates[:PROOF_CANDIDATES]):
                path = os.path.join(args.work, "net_%d_%d.smt2" % (bit, number))
                if prove_bits_equal(changed, bit, routed, candidate, path):
                    proof_memo[bit] = candidate
                    proved_nets.append("%s = routed %s" % (", ".join(changed.names.get(bit, ["?"])[:1]),
                                                           json.dumps(reference(candidate))))
                    break
        if proof_memo[bit] is not None:
            return reference(proof_memo[bit])
        source = changed.driver.get(bit)
        if source is None or source[0] == "port":
            fail("changed synthesis: bit %s has no cell driver and no routed equal" % changed.names.get(bit))
        name, pin, index = source
        entry = changed.cells[name]
        if changed.kind(name) != "logic":
            fail("changed synthesis: %s (%s) would have to be copied, but is not combinational" % (name, entry["type"]))
        number = len(patch_cells)
        cell_name = "%s_cell_%d" % (args.prefix, number)
        net_name = "%s_net_%d" % (args.prefix, number)
        new_nets[bit] = {"net": net_name}
        differing_cells.append("%s (%s), output %s" % (name, entry["type"], ", ".join(changed.names.get(bit, ["?"])[:2])))
        record = {"name": cell_name, "master": entry["type"], "synthesis_cell": name, "output": {pin: net_name},
                  "inputs": {}}
        patch_cells.append(record)
        for input_pin, bits in entry["conn"].items():
            if entry["dir"].get(input_pin, entry["info"]["dir"].get(input_pin)) != "input":
                continue
            record["inputs"][input_pin] = build(bits[0], anchor)
        return new_nets[bit]

    for key in differing:
        register = key[len("register "):]
        if register not in routed.cells or routed.kind(register) != "register":
            fail("changed register %s is not a register of the routed netlist" % register)
        entry = changed.cells[register]
        anchor = locations.get(register)
        var1, var2, function = entry["info"]["state"]
        data_pins = sorted(set(re.findall(r'[A-Za-z_]\w*', function)) - {"MASK"})
        routed_function = routed.cells[register]["info"]["state"][2]
        for pin in data_pins:
            if pin not in re.findall(r'[A-Za-z_]\w*', routed_function):
                fail("register %s: pin %s of the changed synthesis is not read by the routed cell" % (register, pin))
            new = build(entry["conn"][pin][0], anchor)
            old_bit = routed.cells[register]["conn"][pin][0]
            if "net" in new or reference(old_bit) != new:
                connections.append({"inst": register, "pin": pin, "to": new,
                                    "from": reference(old_bit) if not isinstance(old_bit, str) else old_bit})

    # -------------------------------------------------------------------------
    # 3. The patched routed netlist against the changed synthesis
    # -------------------------------------------------------------------------
    next_bit = max(b for b in routed.driver if not isinstance(b, str)) + 1
    net_bits = {}
    extra = {}
    for record in patch_cells:
        for pin, net in record["output"].items():
            net_bits[net] = next_bit
            next_bit += 1

    def bit_of(ref):
        if "net" in ref:
            return net_bits[ref["net"]]
        if "port" in ref:
            return routed.ports[ref["port"]]["bits"][ref["index"]]
        return routed.cells[ref["inst"]]["conn"][ref["pin"]][0]

    for record in patch_cells:
        info = library[record["master"]]
        conn = {pin: [bit_of(ref)] for pin, ref in record["inputs"].items()}
        directions = {pin: "input" for pin in record["inputs"]}
        for pin, net in record["output"].items():
            conn[pin] = [net_bits[net]]
            directions[pin] = "output"
        extra[record["name"]] = {"type": record["master"], "conn": conn, "dir": directions, "info": info}
    signatures_unpatched = point_values(routed, value_routed, next_routed, points_routed)
    saved = {}
    for item in connections:
        cell = routed.cells[item["inst"]]
        saved[item["inst"], item["pin"]] = cell["conn"][item["pin"]]
        cell["conn"] = dict(cell["conn"])
        cell["conn"][item["pin"]] = [bit_of(item["to"])]
    value_patched, next_patched = simulate(routed, extra)
    signatures_patched = point_values(routed, value_patched, next_patched, points_routed)
    # Output ports that scan insertion rewired (--inserted) may differ
    # between the routed netlist and the release's synthesis, and are not
    # compared; a difference anywhere else fails
    inserted = sorted(key for key in points_changed if signatures_unpatched[key] != signatures_release[key])
    for key in inserted:
        port = re.match(r"output (\S+)\[\d+\]$", key)
        if not port or not any(fnmatch.fnmatchcase(port.group(1), p) for p in args.inserted):
            fail("the routed netlist differs from the release synthesis at %s, which is no inserted port" % key)
    compared = [key for key in points_changed if key not in inserted]
    mismatches = sorted(key for key in compared if signatures_patched[key] != signatures_changed[key])
    extra_points = sorted(set(points_routed) - set(points_changed))

    say("patch nets found in the routed netlist by signature and proved equal by z3  %d" % len(proved_nets))
    for text in proved_nets:
        say("  " + text)
    say("cells that differ (changed synthesis)    %d" % len(differing_cells))
    for text in differing_cells:
        say("  " + text)
    say("patch cells                              %d" % len(patch_cells))
    for record in patch_cells:
        inputs = ", ".join("%s=%s" % (pin, ref.get("net") or ref.get("port") or "%s/%s" % (ref["inst"], ref["pin"]))
                           for pin, ref in sorted(record["inputs"].items()))
        say("  %s %s (%s) -> %s" % (record["name"], record["master"], inputs, list(record["output"].values())[0]))
    say("register pins reconnected                %d" % len(connections))
    for item in connections:
        say("  %s/%s: %s -> %s" % (item["inst"], item["pin"], item["from"], item["to"]))
    say("points only in the routed netlist        %d (not compared)" % len(extra_points))
    say("inserted ports, not compared             %d" % len(inserted))
    for key in inserted:
        say("  " + key)
    say("points compared after patching           %d" % len(compared))
    say("patched routed netlist differs at        %d" % len(mismatches))
    for key in mismatches[:20]:
        say("  differs: " + key)

    with open(args.patch, "w") as handle:
        json.dump({"changed_registers": [k[len("register "):] for k in differing],
                   "cells": patch_cells, "connections": connections}, handle, indent=1)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if mismatches:
        fail("the patched routed netlist differs from the changed synthesis")
    print("ECO PATCH PASS")


if __name__ == "__main__":
    main()
