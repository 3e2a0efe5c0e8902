#!/usr/bin/env python3
"""Fan-in cones of a functional ECO, taken from a synthesized netlist.

Reads the release's and the patched design's synthesized netlists. The
registers of the patch are those that the release lacks and those named as
changed. Their fan-in cones in the patched netlist are written as a patch
for the layout database: one line per cell and one per connection, with
each cone input named by the register, macro pin or port that drives it.
Synthesis maps the whole design afresh, so cones of unchanged registers
differ in structure too and are not compared here; the equivalence check
of the final netlist shows whether the list of changed registers is whole.
"""

import argparse
import hashlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text.replace(" ", "")


class Netlist:
    def __init__(self, path, macros):
        text = open(path).read()
        body = text[text.index(";") + 1:]
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                self.ports[name.strip()] = direction
        self.cells = {}
        self.driver = {}
        self.sinks = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = net_name(name)
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                if net.startswith("{"):
                    bits = [bit for bit in net.strip("{} \n").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = net_name(bit)
                elif net.strip():
                    connections[pin] = net_name(net)
            self.cells[name] = (master, connections)
        self.macros = macros
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        sys.exit(f"eco_cones: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))

    def is_output(self, master, pin):
        if master in self.macros:
            return self.macros[master](pin)
        return pin in ("Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK")

    def is_register(self, name):
        master = self.cells[name][0]
        return master.startswith("DFF") or master.startswith("SDF") or master.startswith("ICG")

    def is_boundary(self, name):
        master = self.cells[name][0]
        return self.is_register(name) or master in self.macros

    def registers(self):
        return sorted(name for name, (master, _) in self.cells.items() if master.startswith("DFF"))

    def leaf(self, net):
        """How a cone input is found in the layout: port, or cell and pin."""
        if net in self.driver:
            name, pin = self.driver[net]
            return ("pin", name, pin)
        base = re.sub(r"\[\d+\]$", "", net)
        if base in self.ports or net in self.ports:
            return ("port", net)
        sys.exit(f"eco_cones: {net} has no driver")

    def cone(self, register):
        """Combinational cells behind a register's data pins, inputs first."""
        master, connections = self.cells[register]
        order = []
        seen = set()

        def visit(net):
            if net not in self.driver:
                return
            name, _ = self.driver[net]
            if name in seen or self.is_boundary(name):
                return
            seen.add(name)
            cell_master, cell_pins = self.cells[name]
            for pin, input_net in sorted(cell_pins.items()):
                if not self.is_output(cell_master, pin):
                    visit(input_net)
            order.append(name)

        for pin, net in sorted(connections.items()):
            if pin not in ("CLK", "QN", "Q"):
                visit(net)
        return order


def macro_pins(lib_paths):
    """Output pins and buses of each macro, from its Liberty."""
    outputs = {}
    for path in lib_paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs[cell] = set()
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(re.sub(r"\[.*$", "", pin))
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="synthesized netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--changed", action="append", default=[], help="register of the release whose logic changes (* is a wildcard)")
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty of a macro")
    parser.add_argument("--prefix", default="eco1", help="prefix of new cell and net names")
    parser.add_argument("--out", required=True, help="patch for the layout database")
    args = parser.parse_args()

    outputs = macro_pins(args.macro_lib)
    if not outputs or not all(outputs.values()):
        sys.exit("eco_cones: no output pins read for " + " ".join(cell for cell, names in outputs.items() if not names))
    macros = {cell: (lambda pin, names=names: re.sub(r"\[.*$", "", pin) in names) for cell, names in outputs.items()}

    release = Netlist(args.release, macros)
    patched = Netlist(args.patched, macros)
    old = set(release.registers())
    removed = sorted(old - set(patched.registers()))
    if removed:
        sys.exit(f"eco_cones: the patched netlist lacks {len(removed)} registers, such as {removed[0]}")
    new = [register for register in patched.registers() if register not in old]
    changed = []
    for pattern in args.changed:
        expression = re.compile(re.escape(pattern).replace("\\*", ".*") + "$")
        matches = [register for register in patched.registers() if register in old and expression.match(register)]
        if not matches:
            sys.exit(f"eco_cones: no register of both netlists matches {pattern}")
        changed += [register for register in matches if register not in changed]
    targets = new + changed

    cells = []
    for register in targets:
        cells += [name for name in patched.cone(register) if name not in cells]
    names = {name: f"{args.prefix}_cell_{index}" for index, name in enumerate(cells)}
    nets = {}

    def reference(net):
        if net in patched.driver and patched.driver[net][0] in names:
            nets.setdefault(net, f"{args.prefix}_net_{len(nets)}")
            return f"net {nets[net]}"
        leaf = patched.leaf(net)
        if leaf[0] == "port":
            return f"port {leaf[1]}"
        return f"pin {leaf[1]} {leaf[2]}"

    lines = []
    for register in new:
        lines.append(f"register {register} {patched.cells[register][0]}")
    for name in cells:
        lines.append(f"cell {names[name]} {patched.cells[name][0]}")
    for name in cells:
        master, connections = patched.cells[name]
        for pin, net in sorted(connections.items()):
            if patched.is_output(master, pin):
                nets.setdefault(net, f"{args.prefix}_net_{len(nets)}")
                lines.append(f"drive {names[name]} {pin} {nets[net]}")
            else:
                lines.append(f"connect {names[name]} {pin} {reference(net)}")
    for register in targets:
        master, connections = patched.cells[register]
        for pin, net in sorted(connections.items()):
            if pin not in ("CLK", "QN", "Q"):
                lines.append(f"data {register} {pin} {reference(net)}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"eco_cones: {len(new)} new and {len(changed)} changed registers, {len(cells)} cone cells, "
          f"{len(nets)} cone nets, written to {args.out}")


if __name__ == "__main__":
    main()
