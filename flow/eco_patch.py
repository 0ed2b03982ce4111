#!/usr/bin/env python3
# ======================================================================
# eco_patch.py
# Functional patch between two synthesized netlists
# ======================================================================
"""Find the cells that a resynthesized netlist adds and drops.

Both netlists are flat gate-level Verilog of one level. Every net of both
is simulated on the same random values of the ports and register outputs
(registers are paired by name without the mapping suffix after '$'), and
a net of the new netlist that has the values of an old net is taken from
the old one. Only the cells whose values no old net has are added. A
random match is no proof: the patched database is proved equal to the
new netlist afterwards. The patch is written as a Tcl list that the
layout's ECO stage applies to the routed database:

    remove    old instances that no longer serve
    add       new cells, each as {name master {pin net ...}}
    reconnect register inputs as {instance pin net}

A net is {old INSTANCE PIN} for the net on an old instance's output,
{port NAME}, {new NAME} for a net of the patch, or {tie0} / {tie1}.
"""

import argparse
import gzip
import re
import sys

import numpy as np

sys.setrecursionlimit(100000)
from collections import defaultdict

# ----------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\S")


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.cells = {}          # name -> (master, {pin: net})


def bus_bits(name, msb, lsb):
    step = -1 if msb > lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    netlist = Netlist()
    buses = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule")):
            statement = statement.replace("endmodule", "").strip()
            if not statement or statement.startswith("module"):
                continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "wire"):
            rest = words[1]
            match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            names = (match.group(3) if match else rest).replace(",", " ").split()
            for name in names:
                bits = bus_bits(name, int(match.group(1)), int(match.group(2))) if match else [name]
                if match:
                    buses[name] = bits
                if keyword == "input":
                    netlist.inputs.extend(bits)
                elif keyword == "output":
                    netlist.outputs.extend(bits)
            continue
        if keyword == "assign":
            raise ValueError(f"{path}: assign statements are not supported: {statement[:60]}")
        tokens = TOKEN.findall(statement)
        master, name = tokens[0], tokens[1].lstrip("\\")
        pins = {}
        position = 2
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                if tokens[position + 2] != "(":
                    raise ValueError(f"{path}: cannot read pin {pin} of {name}")
                position += 3
                if tokens[position] == "{":
                    bits = []
                    position += 1
                    while tokens[position] != "}":
                        if tokens[position] != ",":
                            bits.append(tokens[position].lstrip("\\"))
                        position += 1
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net
                    position += 2
                elif tokens[position] == ")":
                    position += 1
                else:
                    pins[pin] = tokens[position].lstrip("\\")
                    position += 2
            else:
                position += 1
        netlist.cells[name] = (master, pins)
    return netlist


def read_outputs(lef_paths):
    """Output pins of every master in the LEF files."""
    outputs = defaultdict(set)
    for path in lef_paths:
        opener = gzip.open if path.endswith(".gz") else open
        master = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


# ----------------------------------------------------------------------
# Structural signatures
# ----------------------------------------------------------------------

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
WORDS = 256

# A net that is 1, or 0, in fewer of the 16,384 random patterns than this
# was not exercised, for example the select of a register write that needs
# a full address, and its values say nothing about its function.
EXERCISED = 64


def is_state(master, functions):
    """Registers and macros, whose outputs are free inputs of the logic."""
    if SEQUENTIAL.match(master):
        return True
    return master not in functions and not master.startswith("ICG")


def register_name(name):
    return name.split("$", 1)[0]


def read_functions(liberty_paths):
    """Output functions of every cell, as Python expressions over pin arrays."""
    functions = defaultdict(dict)
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "ZEROS", expression))
                    functions[cell][pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


class Simulation:
    """Random values of every net of a netlist."""

    def __init__(self, netlist, outputs, functions, leaf_values):
        self.netlist = netlist
        self.outputs = outputs
        self.functions = functions
        self.leaf_values = leaf_values
        self.driver = {}
        for name, (master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.driver[net] = (name, pin)
        self.values = {}

    def is_state(self, master):
        return is_state(master, self.functions)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = np.zeros(WORDS, np.uint64)
            elif current in ("1'b1", "1'h1"):
                self.values[current] = np.full(WORDS, ~np.uint64(0))
            elif current in self.netlist.inputs:
                self.values[current] = self.leaf_values(("port", current))
            elif current not in self.driver:
                self.values[current] = self.leaf_values(("undriven", current))
            else:
                name, pin = self.driver[current]
                master, pins = self.netlist.cells[name]
                if self.is_state(master):
                    self.values[current] = self.leaf_values(("reg", register_name(name), pin))
                    stack.pop()
                    continue
                inputs = {input_pin: input_net for input_pin, input_net in pins.items()
                          if input_pin not in self.outputs[master]}
                missing = [input_net for input_net in inputs.values()
                           if input_net not in self.values]
                if missing:
                    if len(stack) > 4 * len(self.netlist.cells) + 10:
                        raise ValueError(f"combinational loop through {current}")
                    stack.extend(missing)
                    continue
                scope = {input_pin: self.values[input_net] for input_pin, input_net in inputs.items()}
                scope["ONES"] = np.full(WORDS, ~np.uint64(0))
                scope["ZEROS"] = np.zeros(WORDS, np.uint64)
                for output_pin in self.outputs[master]:
                    if output_pin not in pins:
                        continue
                    if output_pin in self.functions[master]:
                        result = eval(self.functions[master][output_pin], {}, scope)
                    elif master.startswith("ICG") and output_pin == "GCLK":
                        result = scope["CLK"] & (scope["ENA"] | scope["SE"])
                    else:
                        raise ValueError(f"no function for {master}/{output_pin}")
                    self.values[pins[output_pin]] = np.asarray(result, np.uint64)
                if current not in self.values:
                    raise ValueError(f"net {current} is not on an output of {name}")
            stack.pop()
        return self.values[net]


def fingerprint(values):
    return values.tobytes()


def exercised(values):
    ones = int(np.unpackbits(values.view(np.uint8)).sum())
    return EXERCISED <= ones <= WORDS * 64 - EXERCISED


# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

def build_patch(old, new, outputs, functions, seed=1):
    rng = np.random.default_rng(seed)
    leaves = {}

    def leaf_values(key):
        if key not in leaves:
            leaves[key] = rng.integers(0, 1 << 63, WORDS, dtype=np.uint64) * np.uint64(2) \
                + rng.integers(0, 2, WORDS, dtype=np.uint64)
        return leaves[key]

    old_sim = Simulation(old, outputs, functions, leaf_values)
    new_sim = Simulation(new, outputs, functions, leaf_values)

    old_registers = {register_name(name): name for name, (master, _) in old.cells.items()
                     if is_state(master, functions)}
    new_registers = {register_name(name): name for name, (master, _) in new.cells.items()
                     if is_state(master, functions)}
    # A new register becomes an added cell through the nets that read it.
    # A dropped one would leave a flop in the scan chains, so it stops the
    # patch.
    dropped = sorted(set(old_registers) - set(new_registers))
    if dropped:
        raise ValueError(f"the new netlist drops registers {dropped[:8]}")

    # Every old net, with the first driver found for each set of values
    for name, (master, pins) in old.cells.items():
        for pin, net in pins.items():
            old_sim.value(net)
    for net in old.outputs:
        old_sim.value(net)
    old_net_for = {}
    for net, values in old_sim.values.items():
        key = fingerprint(values)
        if key in old_net_for:
            continue
        if net in ("1'b0", "1'h0") or not values.any():
            old_net_for.setdefault(key, ("tie0",))
        elif net in ("1'b1", "1'h1") or (values == ~np.uint64(0)).all():
            old_net_for.setdefault(key, ("tie1",))
        elif net in old.inputs:
            old_net_for[key] = ("port", net)
        elif net in old_sim.driver:
            name, pin = old_sim.driver[net]
            old_net_for[key] = ("old", name, pin)

    # Register inputs whose values change
    needed = []
    reconnect = []
    for base, new_name in sorted(new_registers.items()):
        if base not in old_registers:
            continue
        old_name = old_registers[base]
        new_master, new_pins = new.cells[new_name]
        old_master, old_pins = old.cells[old_name]
        for pin, net in sorted(new_pins.items()):
            if pin in outputs[new_master]:
                continue
            old_net = old_pins.get(pin)
            if old_net is None or fingerprint(new_sim.value(net)) != fingerprint(old_sim.value(old_net)):
                reconnect.append((old_name, pin, net))
                needed.append(net)
    for net in new.outputs:
        if fingerprint(new_sim.value(net)) != fingerprint(old_sim.value(net)):
            raise ValueError(f"output {net} changes; the patch handles register inputs only")

    # A new net is taken from an old one only when it and every net that it
    # depends on were exercised, so that no rare condition hides behind
    # equal values
    trusted = {}

    def is_trusted(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in trusted:
                stack.pop()
                continue
            if not exercised(new_sim.value(current)):
                trusted[current] = False
                stack.pop()
                continue
            if current in new.inputs or current not in new_sim.driver:
                trusted[current] = True
                stack.pop()
                continue
            name, _ = new_sim.driver[current]
            master, pins = new.cells[name]
            if is_state(master, functions):
                trusted[current] = True
                stack.pop()
                continue
            inputs = [input_net for input_pin, input_net in pins.items()
                      if input_pin not in outputs[master]]
            missing = [input_net for input_net in inputs if input_net not in trusted]
            if missing:
                stack.extend(missing)
                continue
            trusted[current] = all(trusted[input_net] for input_net in inputs)
            stack.pop()
        return trusted[net]

    # New cells whose values no old net has, from the needed nets back
    added = {}
    net_spec = {}

    def spec(net):
        if net in net_spec:
            return net_spec[net]
        key = fingerprint(new_sim.value(net))
        driver = new_sim.driver.get(net)
        leaf = (net in new.inputs or driver is None
                or is_state(new.cells[driver[0]][0], functions)
                or new.cells[driver[0]][0].startswith("TIE"))
        if key in old_net_for and (leaf or is_trusted(net)):
            result = old_net_for[key]
        elif net not in new_sim.driver:
            raise ValueError(f"net {net} of the new netlist has no driver and no old counterpart")
        else:
            name, pin = new_sim.driver[net]
            master, pins = new.cells[name]
            inputs = [input_net for input_pin, input_net in sorted(pins.items())
                      if input_pin not in outputs[master]]
            if master.startswith("BUF"):
                result = spec(inputs[0])
            else:
                if name not in added:
                    added[name] = None
                    for input_net in inputs:
                        spec(input_net)
                result = ("new", f"eco_{sanitize(net)}")
        net_spec[net] = result
        return result

    for net in needed:
        spec(net)

    # Old cells that no register, output or new cell reads any more
    changed = {(instance, pin) for instance, pin, _ in reconnect}
    frontier = list(old.outputs)
    for name, (master, pins) in old.cells.items():
        if is_state(master, functions):
            frontier.extend(net for pin, net in pins.items()
                            if pin not in outputs[master] and (name, pin) not in changed)
    for result in net_spec.values():
        if result[0] == "old":
            frontier.append(old.cells[result[1]][1][result[2]])
    live = set()
    while frontier:
        net = frontier.pop()
        if net not in old_sim.driver:
            continue
        name, _ = old_sim.driver[net]
        if name in live:
            continue
        live.add(name)
        master, pins = old.cells[name]
        if not is_state(master, functions):
            frontier.extend(input_net for input_pin, input_net in pins.items()
                            if input_pin not in outputs[master])
    removed = sorted(name for name, (master, _) in old.cells.items()
                     if name not in live and not is_state(master, functions))

    cells = []
    for name in added:
        master, pins = new.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in outputs[master]:
                connections.append((pin, ("new", f"eco_{sanitize(net)}")))
            else:
                connections.append((pin, spec(net)))
        cells.append((f"eco_{sanitize(name)}", master, connections))
    reconnections = [(instance, pin, spec(net)) for instance, pin, net in reconnect]
    return removed, cells, reconnections


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")


def tcl_word(item):
    return "{" + " ".join(str(part) for part in item) + "}"


def write_patch(path, removed, cells, reconnections, old_path, new_path):
    with open(path, "w") as handle:
        handle.write(f"# Generated by flow/eco_patch.py from {old_path} and {new_path}\n")
        handle.write("set eco_remove {\n")
        for name in removed:
            handle.write(f"    {{{name}}}\n")
        handle.write("}\n")
        handle.write("set eco_add {\n")
        for name, master, connections in cells:
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in connections)
            handle.write(f"    {{{name} {master} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_reconnect {\n")
        for instance, pin, net in reconnections:
            handle.write(f"    {{{{{instance}}} {pin} {tcl_word(net)}}}\n")
        handle.write("}\n")


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("old", help="netlist that the routed database was built from")
    parser.add_argument("new", help="netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files")
    parser.add_argument("--lib", nargs="+", required=True, help="cell Liberty files")
    parser.add_argument("--out", required=True, help="Tcl patch to write")
    arguments = parser.parse_args(argv)

    outputs = read_outputs(arguments.lef)
    old = read_netlist(arguments.old)
    new = read_netlist(arguments.new)
    functions = read_functions(arguments.lib)
    removed, cells, reconnections = build_patch(old, new, outputs, functions)
    write_patch(arguments.out, removed, cells, reconnections, arguments.old, arguments.new)
    print(f"eco patch: {len(cells)} cells added, {len(removed)} removed, "
          f"{len(reconnections)} register inputs reconnected")
    for instance, pin, net in reconnections:
        print(f"eco patch: {instance}/{pin} <- {' '.join(map(str, net))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
