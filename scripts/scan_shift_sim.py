#!/usr/bin/env python3
# ======================================================================
# scan_shift_sim.py
# Scan shift simulation through every chain of a netlist
# ======================================================================

import argparse
import glob
import gzip
import os
import random
import re
import shlex
import subprocess
import sys

CLOCK_PERIOD_NS = 10.0
EXTRA_CYCLES = 200
CLOCK_TO_OUTPUT_NS = 0.010


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def module_bodies(text):
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule", text, re.M | re.S)}


def used_cells(bodies):
    cells = set()
    for body in bodies.values():
        for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", body, re.M):
            if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                cells.add(match.group(1))
    return cells - set(bodies)


def module_ports(body):
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", body, re.M):
        direction, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        ports.append((direction, name, width))
    return ports


# ----------------------------------------------------------------------
# Cell models from Liberty
# ----------------------------------------------------------------------
def liberty_groups(text):
    """Nested groups of a Liberty cell as (kind, name, attributes, children)."""
    stack = [("root", "", {}, [])]
    position = 0
    pattern = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;\n]*?)\s*[;\n]|(\w+)\s*\(([^)]*)\)\s*;|(\}))', re.S)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            position += 1
            continue
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(7):
            stack.pop()
            if len(stack) == 1:
                break
    return stack[0][3][0]


def liberty_cells(names, library_files):
    found = {}
    for path in library_files:
        if not names - set(found):
            break
        text = read_text(path)
        for name in sorted(names - set(found)):
            start = text.find("cell (%s)" % name)
            if start < 0:
                continue
            end = text.find("\n  cell (", start + 1)
            found[name] = liberty_groups(text[start:end if end > 0 else len(text)])
    return found


def verilog_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", expression)


def cell_model(name, cell):
    kind, _, attributes, children = cell
    pins = [child for child in children if child[0] == "pin"]
    inputs = [pin[1] for pin in pins if pin[2].get("direction") == "input"]
    outputs = [pin for pin in pins if pin[2].get("direction") == "output"]
    ports = ["input %s" % pin for pin in inputs] + ["output %s" % pin[1] for pin in outputs]
    lines = ["module %s (%s);" % (name, ", ".join(ports))]

    # Clock gate, a latch open while the clock is low
    if attributes.get("clock_gating_integrated_cell") == "latch_posedge_precontrol":
        role = {key: pin[1] for pin in pins for key in pin[2] if key.startswith("clock_gate_")}
        lines += ["  reg enable_latched;",
                  "  always @(*) if (!%s) enable_latched = %s | %s;"
                  % (role["clock_gate_clock_pin"], role["clock_gate_enable_pin"], role["clock_gate_test_pin"]),
                  "  assign %s = %s & enable_latched;" % (role["clock_gate_out_pin"], role["clock_gate_clock_pin"]),
                  "endmodule"]
        return "\n".join(lines)

    # Flops switch a little after the edge, so that data never races
    # the clock through the zero-delay buffers of the trees.
    for child in children:
        if child[0] in ("latch", "statetable") or (child[0] == "ff" and
                                                   ("clear" in child[2] or "preset" in child[2])):
            raise ValueError("%s: no model for its %s" % (name, child[0]))
        if child[0] == "ff":
            state, inverse = [item.strip() for item in child[1].split(",")]
            lines += ["  reg %s;" % state,
                      "  wire %s = ~%s;" % (inverse, state),
                      "  always @(posedge %s) %s <= #%.3f %s;"
                      % (child[2]["clocked_on"], state, CLOCK_TO_OUTPUT_NS,
                         verilog_expression(child[2]["next_state"]))]
    for pin in outputs:
        if "function" not in pin[2]:
            raise ValueError("%s: output %s has no function" % (name, pin[1]))
        lines.append("  assign %s = %s;" % (pin[1], verilog_expression(pin[2]["function"])))
    lines.append("endmodule")
    return "\n".join(lines)


# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------
def read_chain_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0].isdigit():
                lengths[int(fields[0])] = int(fields[1])
    if not lengths:
        raise ValueError("%s lists no chain" % path)
    return lengths


def expected_lengths(width, level_report, block_report):
    lengths = read_chain_report(level_report)
    if block_report:
        block = read_chain_report(block_report)
        for index in range(width):
            if index not in lengths:
                lengths[index] = block[index % len(block)]
    missing = [index for index in range(width) if index not in lengths]
    if missing:
        raise ValueError("no length for chains %s" % missing)
    return lengths


# ----------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------
def testbench(level, ports, clocks, held, width, cycles, pattern_file):
    connections = []
    for direction, name, port_width in ports:
        if name in clocks:
            connections.append(".%s(clock)" % name)
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(".%s(%d'd%d)" % (name, port_width, held.get(name, 0)))
        else:
            connections.append(".%s()" % name)
    return """`timescale 1ns/1ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [%(msb)d:0] scan_in = '0;
  wire [%(msb)d:0] scan_out;
  reg [%(msb)d:0] pattern [0:%(last)d];
  integer cycle;

  %(level)s dut (
    %(connections)s
  );

  always #%(half).3f clock = ~clock;

  initial begin
    $readmemb("%(pattern_file)s", pattern);
    for (cycle = 0; cycle < %(cycles)d; cycle = cycle + 1) begin
      @(negedge clock);
      $display("SHIFT %%0d %%b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $finish;
  end
endmodule
""" % {"msb": width - 1, "last": cycles - 1, "level": level, "half": CLOCK_PERIOD_NS / 2,
       "connections": ",\n    ".join(connections), "cycles": cycles, "pattern_file": pattern_file}


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------
def chain_errors(outputs, pattern, chain, length, first_only=False):
    errors = 0
    for cycle in range(length, len(outputs)):
        expected = pattern[cycle - length][chain] ^ (length & 1)
        if outputs[cycle][chain] != str(expected):
            errors += 1
            if first_only:
                break
    return errors


# The length at which the chain's output follows the pattern, if any
def measured_length(outputs, pattern, chain):
    for length in range(1, len(outputs) - 32):
        if chain_errors(outputs, pattern, chain, length, first_only=True) == 0:
            return length
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block-chains")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--libraries", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    bodies = {}
    for path in arguments.netlist:
        bodies.update(module_bodies(read_text(path)))
    if arguments.level not in bodies:
        sys.exit("scan shift: no module %s in %s" % (arguments.level, arguments.netlist))
    ports = module_ports(bodies[arguments.level])
    width = next((port[2] for port in ports if port[1] == "scan_in"), 0)
    if width == 0 or width != next((port[2] for port in ports if port[1] == "scan_out"), 0):
        sys.exit("scan shift: %s has no matching scan_in and scan_out" % arguments.level)
    lengths = expected_lengths(width, arguments.chains, arguments.block_chains)

    # Cell models
    model_modules = set()
    for path in arguments.model:
        model_modules |= set(re.findall(r"^\s*module\s+(\w+)", read_text(path), re.M))
    needed = used_cells(bodies) - model_modules
    library_files = sorted(glob.glob(arguments.libraries))
    cells = liberty_cells(needed, library_files)

    # Fill and decap have no Liberty view and no signal pin
    empty = set()
    for name in needed - set(cells):
        uses = sum(len(re.findall(r"^\s*%s\s+\S+\s*\(" % name, body, re.M)) for body in bodies.values())
        bare = sum(len(re.findall(r"^\s*%s\s+\S+\s*\(\s*\)\s*;" % name, body, re.M)) for body in bodies.values())
        if uses == bare:
            empty.add(name)
    missing = needed - set(cells) - empty
    if missing:
        sys.exit("scan shift: no Liberty cell for %s" % ", ".join(sorted(missing)))
    models_file = os.path.join(arguments.work, "cells.v")
    with open(models_file, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(cells):
            handle.write(cell_model(name, cells[name]) + "\n\n")
        for name in sorted(empty):
            handle.write("module %s ();\nendmodule\n\n" % name)

    # Pattern and testbench
    cycles = max(lengths.values()) + EXTRA_CYCLES
    generator = random.Random(arguments.seed)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    pattern_file = os.path.abspath(os.path.join(arguments.work, "pattern.mem"))
    with open(pattern_file, "w") as handle:
        for row in pattern:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    held = {}
    for item in arguments.hold:
        name, value = item.split("=")
        held[name] = int(value)
    bench_file = os.path.join(arguments.work, "scan_shift_tb.v")
    with open(bench_file, "w") as handle:
        handle.write(testbench(arguments.level, ports, set(arguments.clock), held, width, cycles, pattern_file))

    # Simulation
    command = shlex.split(arguments.simulator) + [models_file] + arguments.model + arguments.netlist + [bench_file]
    log_file = os.path.join(arguments.work, "simulation.log")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        sys.exit("scan shift: the simulation ran past %d s" % arguments.timeout)
    with open(log_file, "w") as handle:
        handle.write(result.stdout)
    outputs = {}
    for match in re.finditer(r"^SHIFT (\d+) ([01xzXZ]+)\s*$", result.stdout, re.M):
        outputs[int(match.group(1))] = match.group(2).lower()[::-1]
    if result.returncode != 0 or len(outputs) != cycles:
        sys.exit("scan shift: the simulation ended with exit %d after %d of %d cycles, see %s"
                 % (result.returncode, len(outputs), cycles, log_file))
    outputs = [outputs[cycle] for cycle in range(cycles)]

    # Each chain must return the pattern after exactly its length, inverted
    # once per flop, because the scan flops have only an inverted output.
    failures = 0
    rows = []
    for chain in range(width):
        length = lengths[chain]
        errors = chain_errors(outputs, pattern, chain, length)
        measured = length if errors == 0 else measured_length(outputs, pattern, chain)
        result_text = "PASS" if errors == 0 else "FAIL"
        failures += errors != 0
        rows.append("%5d %8d %8s %9s %8d %7d  %s" % (
            chain, length, measured if measured is not None else "-",
            "inverted" if length & 1 else "true", cycles - length, errors, result_text))
    with open(arguments.report, "w") as handle:
        handle.write("Scan shift of %s, %d chains, %d cycles at %.0f MHz, seed %d\n\n"
                     % (arguments.level, width, cycles, 1000 / CLOCK_PERIOD_NS, arguments.seed))
        handle.write("%5s %8s %8s %9s %8s %7s  %s\n" % ("chain", "flops", "measured", "output",
                                                    "compared", "errors", "result"))
        handle.write("\n".join(rows) + "\n")
        handle.write("\n%s  %d of %d chains fail\n" % ("FAIL" if failures else "PASS", failures, width))
    print("scan shift: %s %s, %d of %d chains fail" % ("FAIL" if failures else "PASS",
                                                     arguments.level, failures, width))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
