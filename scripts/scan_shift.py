#!/usr/bin/env python3
# =============================================================================
# scan_shift.py    Scan chain trace and shift simulation of a netlist
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

# Top-level chains by partition instance and its own chain index
TOP_CHAINS = {
    0: ("u_bank0", 0), 1: ("u_bank0", 1),
    2: ("u_bank1", 0), 3: ("u_bank1", 1),
    4: ("u_bank2", 0), 5: ("u_bank2", 1),
    6: ("u_bank3", 0), 7: ("u_bank3", 1),
    8: ("u_arb", 0),   9: ("u_arb", 1),
    10: (None, 10),    11: (None, 11),
}
PARTITION_OF = {"u_bank0": "mcc_bank", "u_bank1": "mcc_bank", "u_bank2": "mcc_bank",
                "u_bank3": "mcc_bank", "u_arb": "mcc_arb"}

SHIFT_PERIOD_NS = 10
COMPARED_BITS = 96
SIMULATION_TIMEOUT_S = 3600

errors = []


def fail(message):
    errors.append(message)
    print("FAIL " + message)


# =============================================================================
# Netlist reader
# =============================================================================

def plain(name):
    # Escaped names lose the backslash, and chain files escape brackets
    return name.strip().lstrip("\\").replace("\\", "").strip()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def expand_connection(text, widths):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for part in split_top(text[1:-1]):
            bits.extend(expand_connection(part, widths))
        return bits
    if re.match(r"^\d+'[bB][01xXzZ]+$", text):
        return ["1'b" + c for c in text.split("'")[1][1:]]
    name = plain(text)
    if name in widths and not name.endswith("]"):
        high, low = widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
    return [name]


def split_top(text):
    parts, depth, current = [], 0, ""
    for c in text:
        if c in "{(":
            depth += 1
        elif c in "})":
            depth -= 1
        if c == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += c
    if current.strip():
        parts.append(current)
    return parts


def read_netlist(path, modules):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = None
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            module = None
            if not statement:
                continue
        words = statement.split(" ", 1)
        keyword = words[0]
        if keyword == "module":
            match = re.match(r"module (\S+?)\s*\((.*)\)$", statement)
            if not match:
                raise ValueError("unparsed module header in %s: %s" % (path, statement[:80]))
            module = Module(match.group(1))
            module.ports = [plain(p) for p in match.group(2).split(",")]
            modules[module.name] = module
        elif module is None:
            raise ValueError("statement outside a module in %s: %s" % (path, statement[:80]))
        elif keyword in ("input", "output", "inout", "wire"):
            match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement)
            range_text, names = match.group(2), match.group(5)
            for name in names.split(","):
                name = plain(name)
                if range_text:
                    module.widths[name] = (int(match.group(3)), int(match.group(4)))
                if keyword != "wire":
                    module.directions[name] = keyword
        elif keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            left_bits = expand_connection(left, module.widths)
            right_bits = expand_connection(right, module.widths)
            if len(left_bits) != len(right_bits):
                raise ValueError("assign of unequal widths in %s: %s" % (path, statement[:80]))
            module.aliases.extend(zip(left_bits, right_bits))
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)$", statement)
            if not match:
                raise ValueError("unparsed statement in %s: %s" % (path, statement[:80]))
            cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
            pins = {}
            for connection in split_top(body):
                connection = connection.strip()
                if not connection:
                    continue
                pin_match = re.match(r"\.(\S+?)\s*\((.*)\)$", connection)
                if not pin_match:
                    raise ValueError("unparsed pin of %s in %s: %s" % (name, path, connection[:80]))
                pins[pin_match.group(1)] = pin_match.group(2)
            module.instances.append((cell, name, pins))


def read_lef_directions(paths):
    directions = {}
    macro = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                    directions[macro].pop(pin, None)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


# =============================================================================
# Connectivity
# =============================================================================

# Loads of every net in one module, with pins expanded to bits
class Graph:

    def __init__(self, module, modules, cell_pins):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.loads = {}
        self.instances = {}
        for cell, name, pins in module.instances:
            if cell in modules:
                sub = modules[cell]
                directions = {}
                for port in sub.ports:
                    width = sub.widths.get(port)
                    bits = [port] if width is None else expand_connection(port, sub.widths)
                    for bit in bits:
                        directions[bit] = sub.directions.get(port, "input")
                pin_bits = {}
                for pin, text in pins.items():
                    width = sub.widths.get(pin)
                    formal = [pin] if width is None else expand_connection(pin, sub.widths)
                    actual = expand_connection(text, module.widths)
                    if len(formal) != len(actual):
                        raise ValueError("width of %s.%s differs" % (name, pin))
                    pin_bits.update(zip(formal, actual))
            elif cell in cell_pins:
                directions = cell_pins[cell]
                pin_bits = {}
                for pin, text in pins.items():
                    actual = expand_connection(text, module.widths)
                    if len(actual) == 1:
                        pin_bits[pin] = actual[0]
                    else:
                        high = len(actual) - 1
                        for i, bit in enumerate(actual):
                            pin_bits["%s[%d]" % (pin, high - i)] = bit
            else:
                raise ValueError("cell %s of %s has no LEF and no module" % (cell, name))
            for pin, net in pin_bits.items():
                if directions.get(pin) == "input":
                    self.loads.setdefault(self.find(net), []).append((name, cell, pin))
            self.instances[name] = (cell, {p: self.find(n) for p, n in pin_bits.items()})
        self.port_loads = {}
        for port in module.ports:
            if module.directions.get(port) == "output":
                for bit in expand_connection(port, module.widths):
                    self.port_loads.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b


BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_\w+$")


# Flops and inversions from an input port bit to an output port bit
def trace(graph, graphs, start, end_port, limit=200000):
    flops, inversions = [], 0
    net = graph.find(start)
    for _ in range(limit):
        # Follow buffers and inverters to the next chain element
        frontier, found = [(net, 0)], []
        seen = set()
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if end_port in graph.port_loads.get(current, []):
                found.append(("port", None, None, parity))
            for name, cell, pin in graph.loads.get(current, []):
                outputs = graph.instances[name][1]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, outputs.get("QN"), parity))
                elif cell in graphs and pin.startswith("scan_in["):
                    found.append(("partition", name, pin, parity))
                elif BUFFER.match(cell) and pin == "A":
                    frontier.append((outputs["Y"], parity))
                elif INVERTER.match(cell) and pin == "A":
                    frontier.append((outputs["Y"], parity ^ 1))
        if not found:
            return flops, inversions, "chain ends at net %s after %d flops" % (net, len(flops))
        if len(found) > 1:
            return flops, inversions, "chain forks at net %s after %d flops" % (net, len(flops))
        kind, name, detail, parity = found[0]
        inversions += parity
        if kind == "port":
            return flops, inversions, None
        if kind == "flop":
            flops.append(name)
            inversions += 1
            net = detail
        else:
            cell, pins = graph.instances[name]
            index = re.match(r"scan_in\[(\d+)\]", detail).group(1)
            inner, inner_inversions, problem = trace(graphs[cell], graphs, "scan_in[%s]" % index,
                                                     "scan_out[%s]" % index)
            if problem:
                return flops, inversions, "inside %s: %s" % (name, problem)
            flops.extend(name + "/" + flop for flop in inner)
            inversions += inner_inversions
            net = pins["scan_out[%s]" % index]
        if net is None:
            return flops, inversions, "flop %s has no output net" % name
    return flops, inversions, "chain longer than %d elements" % limit


# =============================================================================
# Chain files
# =============================================================================

def read_chain_file(path):
    chains, current = {}, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.match(r"^chain (\d+) clock (\S+) flops (\d+) inverting (\d+)$", line.strip())
            if match:
                current = int(match.group(1))
                chains[current] = {"flops": int(match.group(3)), "inverting": int(match.group(4)),
                                   "names": []}
            elif line.startswith("  ") and current is not None:
                chains[current]["names"].append(plain(line))
            else:
                raise ValueError("%s:%d unparsed line: %s" % (path, number, line.rstrip()))
    for index, chain in chains.items():
        if len(chain["names"]) != chain["flops"]:
            raise ValueError("%s: chain %d lists %d flops, heading says %d"
                             % (path, index, len(chain["names"]), chain["flops"]))
    return chains


def expected_chains(level, chain_files):
    own = read_chain_file(chain_files[level])
    if level != "mcc_top":
        return {index: (chain["flops"], chain["inverting"] % 2, chain["names"], "")
                for index, chain in own.items()}
    files = {partition: read_chain_file(chain_files[partition]) for partition in ("mcc_bank", "mcc_arb")}
    expected = {}
    for index, (instance, inner) in TOP_CHAINS.items():
        if instance is None:
            chain = own.get(index)
            prefix = ""
        else:
            chain = files[PARTITION_OF[instance]].get(inner)
            prefix = instance + "/"
        if chain is None:
            raise ValueError("no chain %d in the chain files" % index)
        expected[index] = (chain["flops"], chain["inverting"] % 2, chain["names"], prefix)
    return expected


# =============================================================================
# Simulation models
# =============================================================================

SEQUENTIAL = {
    "SDFH": "module {name} (QN, D, SE, SI, CLK);\n"
            "    output reg QN;\n    input D, SE, SI, CLK;\n"
            "    always @(posedge CLK) QN <= #(`CLOCK_TO_OUTPUT) ~(SE ? SI : D);\n"
            "endmodule\n",
    "DFFHQN": "module {name} (QN, D, CLK);\n"
              "    output reg QN;\n    input D, CLK;\n"
              "    always @(posedge CLK) QN <= #(`CLOCK_TO_OUTPUT) ~D;\n"
              "endmodule\n",
    "DFFASRHQN": "module {name} (QN, D, RESETN, SETN, CLK);\n"
                 "    output reg QN;\n    input D, RESETN, SETN, CLK;\n"
                 "    always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                 "        if (!RESETN) QN <= #(`CLOCK_TO_OUTPUT) 1'b1;\n"
                 "        else if (!SETN) QN <= #(`CLOCK_TO_OUTPUT) 1'b0;\n"
                 "        else QN <= #(`CLOCK_TO_OUTPUT) ~D;\n"
                 "endmodule\n",
    "ICG": "module {name} (GCLK, ENA, SE, CLK);\n"
           "    output GCLK;\n    input ENA, SE, CLK;\n    reg enable;\n"
           "    always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
           "    assign GCLK = CLK & enable;\n"
           "endmodule\n",
}


def write_models(cell_types, platform_dir, ram_models, ram_package, cell_pins, path):
    sources = {}
    stdcell = os.path.join(platform_dir, "verilog", "stdcell")
    for file_name in sorted(os.listdir(stdcell)):
        if re.match(r"asap7sc7p5t_(AO|INVBUF|OA|SIMPLE)_RVT_TT_\d+\.v$", file_name):
            with open(os.path.join(stdcell, file_name)) as handle:
                for match in re.finditer(r"^module (\S+) \(.*?^endmodule", handle.read(), re.S | re.M):
                    sources[match.group(1)] = match.group(0)
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        # Flops change their output 10 ps after the edge, so that a flop on a
        # later branch of a zero-delay clock tree still samples the old value
        out.write("`define CLOCK_TO_OUTPUT 0.01\n\n")
        # The RAM models read a package of the testbench
        if cell_types & ram_models.keys():
            with open(ram_package) as handle:
                out.write(handle.read() + "\n")
        for cell in sorted(cell_types):
            family = re.match(r"^([A-Z]+?)(x\d+\w*)?_ASAP7_75t_(R|L|SL)$", cell)
            rvt = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
            if cell in ram_models:
                with open(ram_models[cell]) as handle:
                    out.write(handle.read() + "\n")
            elif family and family.group(1) in ("SDFH", "DFFHQN", "DFFASRHQN", "ICG"):
                out.write(SEQUENTIAL[family.group(1)].format(name=cell) + "\n")
            elif rvt in sources:
                out.write(sources[rvt].replace(rvt, cell, 1) + "\n\n")
            elif cell in cell_pins and "output" not in cell_pins[cell].values():
                # Fillers, taps, decaps and diodes drive nothing
                pins = sorted(cell_pins[cell])
                out.write("module %s%s;\n" % (cell, " (%s)" % ", ".join(pins) if pins else ""))
                out.write("".join("    input %s;\n" % pin for pin in pins))
                out.write("endmodule\n\n")
            else:
                fail("no simulation model for cell %s" % cell)


# =============================================================================
# Testbench
# =============================================================================

def write_testbench(path, top, ports, chains, total_cycles):
    count = max(chains) + 1
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append("    reg clk = 1'b0;")
    lines.append("    always #%g clk = ~clk;" % (SHIFT_PERIOD_NS / 2))
    # The input is unknown until the first pattern bit, so that no known
    # value enters a chain at the first rising edge
    lines.append("    reg [%d:0] scan_in = {%d{1'bx}};" % (count - 1, count))
    lines.append("    wire [%d:0] scan_out;" % (count - 1))
    connections = []
    for name, direction, width in ports:
        if name in ("clk", "pclk"):
            connections.append(".%s(clk)" % name)
        elif name in ("scan_en", "scan_mode", "rst_n", "presetn"):
            connections.append(".%s(1'b1)" % name)
        elif name in ("scan_in", "scan_out"):
            connections.append(".%s(%s)" % (name, name))
        elif direction == "input":
            connections.append(".%s(%d'd0)" % (name, width))
        else:
            connections.append(".%s()" % name)
    lines.append("    %s dut (%s);" % (top, ",\n        ".join(connections)))
    lines.append("")
    lines.append("    integer length [0:%d];" % (count - 1))
    lines.append("    reg     parity [0:%d];" % (count - 1))
    lines.append("    reg     sent [0:%d][0:%d];" % (count - 1, total_cycles - 1))
    lines.append("    integer first_known [0:%d];" % (count - 1))
    lines.append("    integer compared [0:%d];" % (count - 1))
    lines.append("    integer mismatches [0:%d];" % (count - 1))
    lines.append("    integer unknown [0:%d];" % (count - 1))
    lines.append("    reg [31:0] lfsr [0:%d];" % (count - 1))
    lines.append("    integer cycle, c;")
    lines.append("    reg out;")
    lines.append("")
    lines.append("    initial begin")
    for index in range(count):
        length, parity = chains.get(index, (-1, 0))
        lines.append("        length[%d] = %d; parity[%d] = %d; lfsr[%d] = 32'h%08X;"
                     % (index, length, index, parity, index, 0x1234567 + 7919 * index))
    lines.append("        for (c = 0; c < %d; c = c + 1) begin" % count)
    lines.append("            first_known[c] = -1; compared[c] = 0; mismatches[c] = 0; unknown[c] = 0;")
    lines.append("        end")
    lines.append("        for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % total_cycles)
    lines.append("            @(negedge clk);")
    lines.append("            for (c = 0; c < %d; c = c + 1) begin" % count)
    lines.append("                out = scan_out[c];")
    lines.append("                if (first_known[c] < 0 && (out === 1'b0 || out === 1'b1)) first_known[c] = cycle;")
    lines.append("                if (first_known[c] >= 0 && length[c] >= 0 && cycle >= length[c]) begin")
    lines.append("                    if (out !== 1'b0 && out !== 1'b1) unknown[c] = unknown[c] + 1;")
    lines.append("                    else if (out !== (sent[c][cycle - length[c]] ^ parity[c])) mismatches[c] = mismatches[c] + 1;")
    lines.append("                    compared[c] = compared[c] + 1;")
    lines.append("                end")
    lines.append("                lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};")
    lines.append("                sent[c][cycle] = lfsr[c][0];")
    lines.append("                scan_in[c] = lfsr[c][0];")
    lines.append("            end")
    lines.append("        end")
    lines.append("        for (c = 0; c < %d; c = c + 1) begin" % count)
    lines.append("            $display(\"RESULT chain %0d length %0d first_known %0d compared %0d mismatches %0d unknown %0d\",")
    lines.append("                     c, length[c], first_known[c], compared[c], mismatches[c], unknown[c]);")
    lines.append("        end")
    lines.append("        $display(\"SIMULATION END\");")
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", action="append", required=True, help="LEVEL=FILE")
    parser.add_argument("--work", required=True)
    parser.add_argument("--trace-only", action="store_true")
    arguments = parser.parse_args()
    started = time.time()
    os.makedirs(arguments.work, exist_ok=True)

    platform_dir = os.environ["PLATFORM_DIR"]
    lefs = os.environ["SC_LEFS"].split() + os.environ["RAM_LEFS"].split()
    cell_pins = read_lef_directions(lefs)
    ram_models = {name: os.path.join("tb", "models", name + ".v") for name in ("fakeram_256x64", "fakeram7_64x28")}
    ram_package = os.path.join("tb", "mcc_tb_pkg.sv")

    modules = {}
    for path in arguments.netlist:
        read_netlist(path, modules)
    if arguments.level not in modules:
        fail("no module %s in the netlists" % arguments.level)
        return 1
    top = modules[arguments.level]
    graphs = {name: Graph(module, modules, cell_pins) for name, module in modules.items()}
    chain_files = dict(item.split("=", 1) for item in arguments.chains)
    expected = expected_chains(arguments.level, chain_files)

    # Trace every chain and compare it with the chain files
    print("%-6s %8s %8s %8s  %s" % ("chain", "file", "traced", "parity", "trace"))
    for index in sorted(expected):
        length, parity, names, prefix = expected[index]
        flops, inversions, problem = trace(graphs[arguments.level], graphs,
                                           "scan_in[%d]" % index, "scan_out[%d]" % index)
        status = problem or "ok"
        if not problem:
            if len(flops) != length:
                status = "length differs from the file"
            elif [plain(f) for f in flops] != [prefix + n for n in names]:
                status = "order differs from the file"
            elif inversions % 2 != parity:
                status = "inversion parity differs from the file"
        print("%-6d %8d %8d %8d  %s" % (index, length, len(flops), inversions % 2, status))
        if status != "ok":
            fail("chain %d: %s" % (index, status))

    print("trace %.0f s" % (time.time() - started), flush=True)
    if arguments.trace_only:
        return 1 if errors else 0

    # Shift simulation with the lengths and parities of the chain files
    cell_types = set()
    for module in modules.values():
        cell_types.update(cell for cell, _, _ in module.instances if cell not in modules)
    models = os.path.join(arguments.work, "cells.v")
    write_models(cell_types, platform_dir, ram_models, ram_package, cell_pins, models)
    ports = []
    for name in top.ports:
        high, low = top.widths.get(name, (0, 0))
        ports.append((name, top.directions[name], abs(high - low) + 1))
    chains = {index: (value[0], value[1]) for index, value in expected.items()}
    total = max(length for length, _ in chains.values()) + COMPARED_BITS
    bench = os.path.join(arguments.work, "scan_shift_tb.v")
    write_testbench(bench, arguments.level, ports, chains, total)
    executable = os.path.join(arguments.work, "scan_shift.vvp")
    compile_log = os.path.join(arguments.work, "compile.log")
    with open(compile_log, "w") as log:
        status = subprocess.call(["iverilog", "-g2012", "-o", executable, "-s", "scan_shift_tb",
                                  bench, models] + arguments.netlist, stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        fail("iverilog failed, see %s" % compile_log)
        return 1
    print("compile %.0f s" % (time.time() - started), flush=True)
    simulation_log = os.path.join(arguments.work, "simulation.log")
    try:
        with open(simulation_log, "w") as log:
            status = subprocess.call(["vvp", "-n", executable], stdout=log, stderr=subprocess.STDOUT,
                                     timeout=SIMULATION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail("simulation timed out after %d s" % SIMULATION_TIMEOUT_S)
        return 1
    results = {}
    ended = False
    with open(simulation_log) as log:
        for line in log:
            match = re.match(r"RESULT chain (\d+) length (-?\d+) first_known (-?\d+) compared (\d+) "
                             r"mismatches (\d+) unknown (\d+)", line)
            if match:
                results[int(match.group(1))] = [int(v) for v in match.groups()[1:]]
            elif line.startswith("SIMULATION END"):
                ended = True
    if status != 0 or not ended:
        fail("simulation did not end cleanly, see %s" % simulation_log)

    print()
    print("%-6s %8s %12s %9s %11s %8s  %s" % ("chain", "length", "first known", "compared",
                                              "mismatches", "unknown", "shift"))
    for index in sorted(expected):
        if index not in results:
            fail("chain %d: no simulation result" % index)
            continue
        length, first_known, compared, mismatches, unknown = results[index]
        problems = []
        if first_known < 0:
            problems.append("output never known in %d cycles" % total)
        elif first_known != length:
            problems.append("output known after %d cycles, chain has %d flops" % (first_known, length))
        elif compared < COMPARED_BITS or mismatches or unknown:
            problems.append("%d of %d bits wrong, %d unknown" % (mismatches, compared, unknown))
        print("%-6d %8d %12d %9d %11d %8d  %s" % (index, length, first_known, compared, mismatches,
                                                  unknown, "; ".join(problems) or "ok"))
        if problems:
            fail("chain %d shift: %s" % (index, "; ".join(problems)))

    print()
    print("%s: %d chains, %d cycles shifted, %.0f s" % (arguments.level, len(expected), total,
                                                       time.time() - started))
    print("SCAN %s %s" % (arguments.level, "FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, KeyError, OSError) as problem:
        print("FAIL %s" % problem)
        print("SCAN FAIL")
        sys.exit(1)
