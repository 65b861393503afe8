"""Registers whose next state differs between the released and the new netlist.

Both netlists are simulated from the same random values on matched leaves
(register outputs, ports and macro outputs, by name), and every register's
data pins and every output port are compared.  The result names the new and
changed registers, the cells of their fan-in cones in the new netlist, and how
each cone input is found in the released layout.
"""

import argparse
import json
import random

from functions import compile_function, read_functions
from netlist import Cones, Netlist, register_name

WIDTH = 8192
MASK = (1 << WIDTH) - 1

# leaf values with a one-bit probability of 1/2, 1/8, 7/8, 1/32 and 31/32,
# so that wide decodes and compares are met in some patterns
BIASES = [(0, 1), (0, 1), (3, 0), (3, 1), (5, 0), (5, 1)]


class Simulator:
    def __init__(self, netlist, functions, leaf_values):
        self.netlist = netlist
        self.cones = Cones(netlist)
        self.functions = functions
        self.leaf_values = leaf_values
        self.values = {}

    def leaf_key(self, net):
        leaf = self.cones.leaf(net)
        if leaf is None:
            return None
        if leaf[0] == "const":
            return leaf
        if leaf[0] == "undriven":
            return ("const", "0")
        return leaf

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                if key[0] == "const":
                    self.values[current] = MASK if key[1] in ("1", "TIEHI") else 0
                else:
                    self.values[current] = self.leaf_values(key)
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            master, pins = self.netlist.instances[name]
            inputs = {p: n for p, n in pins.items() if not self.netlist.is_output(master, p)}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise SystemExit(f"no function for {master}/{pin}")
            values = {p: self.values[n] for p, n in inputs.items()}
            self.values[current] = eval(function, {}, {"pins": values}) & MASK
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()

    raw = read_functions(arguments.liberty)
    functions = {cell: {pin: compile_function(text) for pin, text in pins.items()} for cell, pins in raw.items()}
    released = Netlist(arguments.released)
    new = Netlist(arguments.new)

    released_registers = {register_name(n): n for n, m in released.registers().items()}
    new_registers = {register_name(n): n for n, m in new.registers().items()}
    added = sorted(r for r in new_registers if r not in released_registers)
    removed = sorted(r for r in released_registers if r not in new_registers)

    changed = set()
    outputs_changed = set()
    for round_index, (terms, ones) in enumerate(BIASES):
        generator = random.Random(round_index)
        table = {}

        def leaf_values(key):
            if key not in table:
                value = generator.getrandbits(WIDTH)
                for _ in range(terms - 1 if terms else 0):
                    value = value | generator.getrandbits(WIDTH) if ones else value & generator.getrandbits(WIDTH)
                table[key] = value
            return table[key]

        old_sim = Simulator(released, functions, leaf_values)
        new_sim = Simulator(new, functions, leaf_values)
        for register, instance in new_registers.items():
            if register in added:
                continue
            old_master, old_pins = released.instances[released_registers[register]]
            new_master, new_pins = new.instances[instance]
            for pin, net in new_pins.items():
                if new.is_output(new_master, pin) or pin in ("CLK", "GCLK"):
                    continue
                if pin not in old_pins or old_sim.value(old_pins[pin]) != new_sim.value(net):
                    changed.add(register)
        for port, direction in new.ports.items():
            if direction != "output":
                continue
            if port in new.drivers or port in new.assigns:
                if old_sim.value(port) != new_sim.value(port):
                    outputs_changed.add(port)

    patched = sorted(changed) + added
    cone_nets = []
    for register in patched:
        master, pins = new.instances[new_registers[register]]
        for pin, net in pins.items():
            if not new.is_output(master, pin) and pin not in ("CLK", "GCLK"):
                cone_nets.append(net)
    cones = Cones(new)
    cells = sorted(cones.cone(cone_nets))

    # every net that a patch cell or a patched register reads, and how the
    # released layout provides it
    def source(net):
        leaf = cones.leaf(net)
        if leaf is None:
            return {"patch": net}
        if leaf[0] == "cell":
            return {"cell": new.drivers[net][0], "pin": leaf[2]}
        if leaf[0] == "port":
            return {"port": net}
        if leaf[0] == "const":
            return {"const": "1" if leaf[1] in ("1", "TIEHI") else "0"}
        raise SystemExit(f"undriven net {net} in a patched cone")

    instances = []
    for name in cells:
        master, pins = new.instances[name]
        connections = {}
        for pin, net in pins.items():
            connections[pin] = {"patch": net} if new.is_output(master, pin) else source(net)
        instances.append({"name": name, "master": master, "pins": connections})
    registers = []
    for register in patched:
        instance = new_registers[register]
        master, pins = new.instances[instance]
        connections = {}
        for pin, net in pins.items():
            if new.is_output(master, pin):
                continue
            connections[pin] = {"clock": net} if pin in ("CLK",) else source(net)
        registers.append({"register": register, "name": instance, "master": master,
                          "new": register in added, "pins": connections,
                          "released": released_registers.get(register)})

    result = {"added": added, "removed": removed, "changed": sorted(changed),
              "outputs_changed": sorted(outputs_changed),
              "cells": instances, "registers": registers}
    with open(arguments.output, "w") as handle:
        json.dump(result, handle, indent=1)
    write_tcl(arguments.tcl, instances, registers)
    print(f"registers: {len(added)} new, {len(changed)} changed, {len(removed)} removed; "
          f"output ports changed: {len(outputs_changed)}; cone cells: {len(cells)}")


def tcl_word(text):
    return "{" + text + "}"


def write_tcl(path, instances, registers):
    """The patch as Tcl lists: cell, master, then pin, kind and value triples."""
    def connections(pins):
        words = []
        for pin, source in sorted(pins.items()):
            if "cell" in source:
                words += [pin, "cell", tcl_word(source["cell"] + " " + source["pin"])]
            else:
                kind = next(iter(source))
                words += [pin, kind, tcl_word(source[kind])]
        return " ".join(words)

    with open(path, "w") as handle:
        handle.write("# generated by scripts/eco/compare.py from the two synthesis netlists\n")
        handle.write("set patch_cells {\n")
        for cell in instances:
            handle.write(f"  {{{tcl_word(cell['name'])} {cell['master']} {{{connections(cell['pins'])}}}}}\n")
        handle.write("}\n")
        handle.write("set patch_registers {\n")
        for register in registers:
            flag = 1 if register["new"] else 0
            handle.write(f"  {{{tcl_word(register['name'])} {register['master']} {flag} {{{connections(register['pins'])}}}}}\n")
        handle.write("}\n")


if __name__ == "__main__":
    main()
