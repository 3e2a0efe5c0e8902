#!/usr/bin/env python3
"""Functions of a flat netlist's nets by random bit-parallel simulation.

Every register output, macro output and input port is a free variable, so
two nets with equal signatures are equal as functions of the registers'
present state and the inputs (to within the chance of a false match, which
is negligible at the default width). Used to find the existing nets that
carry a term of a metal-only change, and to check a rewired netlist's new
terms against their definitions.
"""
import argparse
import glob
import gzip
import os
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(S?DFF|DHL|DLL|ICG|SDF|ASYNC)")


def liberty_functions(paths, wanted):
    """Output functions of the wanted cells, as {cell: {pin: expr}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell \((\w+)\) \{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            inputs = []
            for pin in re.finditer(r"\n\s*pin \((\w+)\) \{", body):
                block = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction : (\w+);", block)
                if direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
                function = re.search(r'\n\s*function : "([^"]*)";', block.split("\n    pin (")[0])
                if direction and direction.group(1) == "output" and function:
                    pins[pin.group(1)] = function.group(1)
            cells[name] = {"outputs": pins, "inputs": inputs}
    return cells


def to_python(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)


def read_netlist(path):
    """Instances of a flat netlist: name -> (cell, {pin: net})."""
    text = open(path).read()
    start = text.find("module ")
    text = re.sub(r"//[^\n]*", "", text[start:])
    instances = {}
    assigns = []
    ports = {"input": [], "output": []}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            continue
        kind = statement.split(None, 1)[0]
        if kind in ("input", "output", "inout"):
            body = statement[len(kind):].strip()
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body)
            if width:
                high, low, name = int(width.group(1)), int(width.group(2)), width.group(3).strip()
                names = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                names = [body]
            ports.setdefault(kind, []).extend(names)
            continue
        if kind == "assign":
            left, right = statement[len("assign"):].split("=")
            assigns.append((clean(left), clean(right)))
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if pin.group(2):
                pins[pin.group(1)] = clean(pin.group(2))
        instances[clean(name)] = (cell, pins)
    return instances, assigns, ports


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path, libraries, width=4096, seed=1, biased=None):
        self.instances, self.assigns, self.ports = read_netlist(path)
        wanted = {cell for cell, _ in self.instances.values()}
        self.cells = liberty_functions(libraries, wanted)
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            outputs = self.cells.get(cell, {}).get("outputs", {})
            for pin, net in pins.items():
                if pin in outputs or (cell not in self.cells and pin in ("QN", "Q")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.value = {}
        self.biased = biased or {}
        self.simulate()

    def is_sequential(self, cell):
        return bool(SEQUENTIAL.match(cell)) or cell not in self.cells

    def simulate(self):
        value = self.value
        value["1'b0"] = 0
        value["1'b1"] = self.mask
        combinational = [name for name, (cell, _) in self.instances.items() if not self.is_sequential(cell)]
        driven = set()
        for name in combinational:
            cell, pins = self.instances[name]
            driven.update(pins[pin] for pin in self.cells[cell]["outputs"] if pin in pins)
        aliases = dict(self.assigns)
        for pattern, values in self.biased.items():
            self.bias(pattern, values)
        for _, pins in self.instances.values():
            for net in pins.values():
                if net not in driven and net not in value and net not in aliases:
                    value[net] = self.random.getrandbits(self.width)
        for net in self.ports.get("input", []):
            value.setdefault(net, self.random.getrandbits(self.width))
        compiled = {}
        for cell in self.cells.values():
            for expression in cell["outputs"].values():
                compiled.setdefault(expression, compile(to_python(expression), expression, "eval"))
        remaining = combinational
        while remaining:
            waiting = []
            for name in remaining:
                cell, pins = self.instances[name]
                inputs = {}
                for pin in self.cells[cell]["inputs"]:
                    net = pins.get(pin)
                    if net is not None and net not in value and net in aliases:
                        if aliases[net] in value:
                            value[net] = value[aliases[net]]
                    inputs[pin] = value.get(net, 0) if net is not None else 0
                    if net is not None and net not in value:
                        break
                else:
                    for pin, expression in self.cells[cell]["outputs"].items():
                        if pin in pins:
                            result = eval(compiled[expression], {}, {"v": inputs})
                            value[pins[pin]] = self.mask if expression.strip() == "1" else result & self.mask
                    continue
                waiting.append(name)
            if len(waiting) == len(remaining):
                raise SystemExit(f"eco_nets: {len(waiting)} cells never evaluated (a loop or an undriven net), "
                                 f"first {waiting[0]}")
            remaining = waiting
        for left, right in self.assigns:
            if right in value:
                value.setdefault(left, value[right])

    def state_net(self, pattern):
        names = [name for name in self.instances if re.fullmatch(pattern, name)]
        if len(names) != 1:
            raise SystemExit(f"eco_nets: register '{pattern}' matches {len(names)} instances")
        cell, pins = self.instances[names[0]]
        return ("QN", pins["QN"]) if "QN" in pins else ("Q", pins["Q"])

    def bias(self, patterns, values):
        """Registers that form a word take values drawn mostly from a list,
        so that decodes of those values are exercised."""
        words = [self.random.choice(values) if self.random.random() < 0.75 else self.random.getrandbits(len(patterns))
                 for _ in range(self.width)]
        for bit, pattern in enumerate(patterns):
            pin, net = self.state_net(pattern)
            signature = sum(((word >> bit) & 1) << index for index, word in enumerate(words))
            self.value[net] = signature if pin == "Q" else ~signature & self.mask

    def register(self, pattern):
        """True present state of a register: the inverse of its QN."""
        names = [name for name in self.instances if re.fullmatch(pattern, name)]
        if len(names) != 1:
            raise SystemExit(f"eco_nets: register '{pattern}' matches {len(names)} instances")
        cell, pins = self.instances[names[0]]
        if "QN" in pins:
            return ~self.value[pins["QN"]] & self.mask
        return self.value[pins["Q"]]

    def print_cone(self, net, depth=1, seen=None):
        seen = set() if seen is None else seen
        if net in seen or net not in self.driver:
            return
        seen.add(net)
        name, pin = self.driver[net]
        cell, pins = self.instances[name]
        inputs = " ".join(f"{p}={n}" for p, n in pins.items() if p != pin)
        print(f"{'  ' * depth}{net} <- {cell} {name} {inputs}")
        if self.is_sequential(cell):
            return
        for p, n in pins.items():
            if p != pin:
                self.print_cone(n, depth + 1, seen)

    def find(self, signature, limit=20):
        """Nets equal to a signature, then nets equal to its inverse."""
        equal = [net for net, bits in self.value.items() if bits == signature and net in self.driver]
        inverse = [net for net, bits in self.value.items() if bits == (~signature & self.mask) and net in self.driver]
        return equal[:limit], inverse[:limit]


def default_libraries():
    root = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    return sorted(glob.glob(os.path.join(root, "*_SS_nldm_*.lib*")))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--net", action="append", default=[], help="print the driver and loads of a net")
    parser.add_argument("--cone", action="append", default=[], help="print the gates that drive a register's D, back to registers and ports")
    args = parser.parse_args()
    netlist = Netlist(args.netlist, default_libraries())
    for net in args.net:
        print(net, "driver", netlist.driver.get(net), "loads", netlist.loads.get(net))
    for register in args.cone:
        cell, pins = netlist.instances[register]
        print(f"{register} ({cell}) D = {pins['D']}")
        netlist.print_cone(pins["D"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
