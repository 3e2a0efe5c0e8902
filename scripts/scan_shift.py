#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist and writes the files of their shift simulation."""

import argparse
import fnmatch
import os
import re
import sys

PASS_THROUGH = re.compile(r"^(BUF|INV|HB\d|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(token):
    size, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if "x" in digits.lower() or "z" in digits.lower():
        return [("const", "x")] * width
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [("const", str((number >> bit) & 1)) for bit in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a declared name, most significant first."""
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        return [(name, None)]

    def width(self, name):
        return len(self.bits(name))


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' (token {self.position})")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
            elif token == "primitive":
                self.skip_to("endprimitive")
        return found

    def module(self):
        module = Module(self.name())
        if self.peek() == "#":
            self.take()
            self.balanced()
        if self.peek() == "(":
            self.header(module)
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in KEYWORDS:
                self.declaration(module)
            elif token == "assign":
                self.take()
                self.assignment(module)
            elif token in ("specify", "function", "task", "table"):
                self.skip_to("end" + token)
            elif token in ("parameter", "localparam", "defparam", "initial", "always", "reg", "integer",
                           "buf", "not", "and", "or", "nand", "nor", "xor", "xnor", "bufif0", "bufif1", "notif0",
                           "notif1", "pullup", "pulldown", "timeunit", "timeprecision", "genvar"):
                self.skip_statement()
            else:
                self.instance(module)

    def balanced(self):
        depth = 0
        while True:
            token = self.take()
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    return

    def skip_statement(self):
        depth = 0
        while True:
            token = self.take()
            if token in ("(", "[", "{"):
                depth += 1
            elif token in (")", "]", "}"):
                depth -= 1
            elif token in ("begin", "case", "fork"):
                depth += 1
            elif token in ("end", "endcase", "join"):
                depth -= 1
                if depth == 0:
                    return
            elif token == ";" and depth == 0:
                return

    def header(self, module):
        self.take("(")
        direction = None
        width = None
        while self.peek() != ")":
            token = self.peek()
            if token in ("input", "output", "inout"):
                direction = self.take()
                width = None
                continue
            if token in ("wire", "reg", "logic", "signed"):
                self.take()
                continue
            if token == "[":
                width = self.range()
                continue
            if token == ",":
                self.take()
                continue
            name = self.name()
            module.ports.append(name)
            if direction:
                module.direction[name] = direction
                if width:
                    module.ranges[name] = width
        self.take(")")

    def declaration(self, module):
        kind = self.take()
        width = None
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek() == "[":
            width = self.range()
        while True:
            name = self.name()
            if self.peek() == "[":
                self.range()
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if width:
                module.ranges[name] = width
            if self.peek() == "=":
                self.skip_statement()
                return
            if self.take() == ";":
                return

    def expression(self, module):
        """Bits of a net expression, most significant first."""
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        if "'" in token:
            return constant_bits(self.take())
        name = self.name()
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [(name, index) for index in range(high, low + step, step)]
            self.take("]")
            return [(name, high)]
        return module.bits(name)

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assignment of {len(right)} bits to {len(left)}")
            module.assigns.extend(zip(left, right))
            if self.take() == ";":
                return

    def instance(self, module):
        cell = self.name()
        if self.peek() == "#":
            self.take()
            self.balanced()
        name = self.name()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def base_name(cell):
    match = FLAVOUR.match(cell)
    return match.group(1) if match else cell


class Design:
    def __init__(self, modules, cell_directions):
        self.modules = modules
        self.cell_directions = cell_directions
        self.segments = {}
        self.driver_maps = {}
        self.instance_maps = {}
        self.clocks = {}

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin)
        return self.cell_directions.get(base_name(cell), {}).get(pin)

    def drivers(self, module):
        driver = {}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                if self.pin_direction(cell, pin) != "output":
                    continue
                if cell in self.modules:
                    pin_bits = self.modules[cell].bits(pin)
                else:
                    pin_bits = [(pin, None)]
                for pin_bit, net in zip(pin_bits[-len(bits):], bits):
                    driver[net] = ("instance", cell, name, pin_bit)
        for left, right in module.assigns:
            driver[left] = ("assign", right)
        return driver

    # a chain is followed backwards from its scan output, since a flop's output
    # also feeds logic but every net has one driver
    def trace(self, module_name, output_bit, scan_in, limit=10_000_000):
        """Follows a chain back from an output bit to an input port bit of the same module."""
        module = self.modules[module_name]
        driver, instances = self.connections(module_name)
        net = output_bit
        length = 0
        inverted = False
        flops = []
        hops = 0
        while True:
            hops += 1
            if hops > limit:
                raise NetlistError(f"{module_name}: chain at {output_bit} does not end")
            if net[0] == "const":
                raise NetlistError(f"{module_name}: chain into {show(output_bit)} starts at a constant "
                                   f"after {length} flops")
            if net[0] == scan_in and module.direction.get(scan_in) == "input":
                return net, length, inverted, flops
            if module.direction.get(net[0]) == "input":
                raise NetlistError(f"{module_name}: chain into {show(output_bit)} starts at input {show(net)} "
                                   f"after {length} flops")
            source = driver.get(net)
            if source is None:
                raise NetlistError(f"{module_name}: net {show(net)} of the chain into {show(output_bit)} "
                                   f"has no driver (after {length} flops)")
            if source[0] == "assign":
                net = source[1]
                continue
            _, cell, name, pin_bit = source
            pins = instances[name][1]
            base = base_name(cell)
            if cell in self.modules:
                inner_in, inner_length, inner_inverted, inner_flops = self.segment(cell, pin_bit, scan_in)
                length += inner_length
                inverted ^= inner_inverted
                flops.extend(f"{name}/{flop}" for flop in inner_flops)
                pin_bits = self.modules[cell].bits(inner_in[0])
                net = pins[inner_in[0]][pin_bits.index(inner_in)]
            elif SEQUENTIAL.match(base) and "SI" in pins:
                length += 1
                inverted ^= pin_bit[0] == "QN"
                flops.append(name)
                net = pins["SI"][0]
            elif PASS_THROUGH.match(base):
                inputs = [pin for pin in pins if self.pin_direction(cell, pin) == "input"]
                if len(inputs) != 1:
                    raise NetlistError(f"{module_name}: {name} ({cell}) has {len(inputs)} inputs")
                inverted ^= bool(INVERTING.match(base))
                net = pins[inputs[0]][0]
            else:
                raise NetlistError(f"{module_name}: chain into {show(output_bit)} passes through {name} ({cell}) "
                                   f"pin {pin_bit[0]} after {length} flops")

    def connections(self, module_name):
        if module_name not in self.driver_maps:
            module = self.modules[module_name]
            self.driver_maps[module_name] = self.drivers(module)
            self.instance_maps[module_name] = {name: (cell, pins) for cell, name, pins in module.instances}
        return self.driver_maps[module_name], self.instance_maps[module_name]

    def clock_source(self, module_name, net, limit=10_000):
        """Port that clocks a net, through buffers, inverters and clock gates."""
        module = self.modules[module_name]
        driver, instances = self.connections(module_name)
        for _ in range(limit):
            if net[0] == "const":
                return "constant"
            if module.direction.get(net[0]) == "input":
                return net[0]
            source = driver.get(net)
            if source is None:
                return "undriven"
            if source[0] == "assign":
                net = source[1]
                continue
            _, cell, name, _ = source
            pins = instances[name][1]
            base = base_name(cell)
            if base.startswith("ICG") and "CLK" in pins:
                net = pins["CLK"][0]
            elif PASS_THROUGH.match(base):
                inputs = [pin for pin in pins if self.pin_direction(cell, pin) == "input"]
                net = pins[inputs[0]][0]
            else:
                return f"{name} ({cell})"
        return "unknown"

    def flop_clock(self, module_name, path):
        """Port of module_name that clocks a flip-flop given by its path below it."""
        key = (module_name, path)
        if key in self.clocks:
            return self.clocks[key]
        _, instances = self.connections(module_name)
        head, _, rest = path.partition("/")
        cell, pins = instances[head]
        if rest:
            inner = self.flop_clock(cell, rest)
            if self.modules[cell].direction.get(inner) == "input":
                source = self.clock_source(module_name, pins[inner][-1])
            else:
                source = f"{head}/{inner}"
            self.clocks[key] = source
            return source
        return self.clock_source(module_name, pins["CLK"][0])

    def segment(self, module_name, output_bit, scan_in):
        key = (module_name, output_bit)
        if key not in self.segments:
            self.segments[key] = self.trace(module_name, output_bit, scan_in)
        return self.segments[key]

    def flops(self, module_name, prefix=""):
        """Every flip-flop and latch under a module, with its path."""
        found = []
        for cell, name, _ in self.modules[module_name].instances:
            if cell in self.modules:
                found.extend(self.flops(cell, f"{prefix}{name}/"))
            elif SEQUENTIAL.match(base_name(cell)):
                found.append(f"{prefix}{name}")
        return found


def show(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def read_cells(directory):
    """Port directions and text of the kit's cell models and user-defined primitives."""
    directions = {}
    texts = {}
    primitives = {}
    for file_name in sorted(os.listdir(directory)):
        if not file_name.endswith(".v") or file_name in ("dff.v", "empty.v"):
            continue
        with open(os.path.join(directory, file_name), encoding="utf-8") as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            base = match.group(1)
            body = match.group(0)
            ports = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    ports[port.strip()] = kind
            directions[base] = ports
            texts[base] = body
    return directions, texts, primitives


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"no netlist {path}")
        with open(path, encoding="utf-8") as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


def used_cells(design, top):
    used = set()
    pending = [top]
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        for cell, _, _ in design.modules[name].instances:
            if cell in design.modules:
                pending.append(cell)
            else:
                used.add(cell)
    return used


# the kit's models are RVT only. each cell the netlist uses gets a copy renamed
# to its own flavour, written beside the run rather than into the repository
def write_cells(path, cells, texts, primitives, missing_ok):
    missing = []
    with open(path, "w", encoding="utf-8") as handle:
        for text in primitives.values():
            handle.write(text + "\n\n")
        for cell in sorted(cells):
            base = base_name(cell)
            if base not in texts:
                if not any(fnmatch.fnmatch(cell, pattern) for pattern in missing_ok):
                    missing.append(cell)
                continue
            text = re.sub(rf"\b{base}_ASAP7_75t_R\b", cell, texts[base])
            handle.write(text + "\n\n")
    return missing


def write_harness(path, module, chains, clocks, holds, scan_in, scan_out):
    lines = ["module scan_shift_harness (",
             "  input  logic clock,",
             f"  input  logic [{chains - 1}:0] chain_in,",
             f"  output logic [{chains - 1}:0] chain_out",
             ");", "", f"  {module.name} dut ("]
    connections = []
    for port in module.ports:
        width = module.width(port)
        direction = module.direction.get(port)
        if port in clocks:
            value = "clock"
        elif port == scan_in:
            value = "chain_in"
        elif port == scan_out:
            value = "chain_out"
        elif port in holds:
            value = f"{width}'d{holds[port]}"
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))


def compare_lengths(options, directions, lengths):
    """Chain lengths against the reference netlist's, plus the flip-flops added to each chain."""
    added = {}
    for item in options.added:
        chain, _, count = item.partition("=")
        added[int(chain)] = int(count)
    reference = Design(read_netlists([options.reference] + options.netlist[1:]), directions)
    if options.top not in reference.modules:
        raise NetlistError(f"no module {options.top} in {options.reference}")
    outputs = list(reversed(reference.modules[options.top].bits(options.scan_out)))
    if len(outputs) != len(lengths):
        raise NetlistError(f"{len(lengths)} chains, the reference has {len(outputs)}")
    if any(chain not in range(len(lengths)) for chain in added):
        raise NetlistError(f"--added names a chain outside 0 to {len(lengths) - 1}")
    lines = []
    wrong = []
    for index, output_bit in enumerate(outputs):
        _, known, _, _ = reference.trace(options.top, output_bit, options.scan_in)
        expected = known + added.get(index, 0)
        good = lengths[index] == expected
        lines.append(f"chain {index}: {lengths[index]} flops, expected {expected} "
                     f"(reference {known} + {added.get(index, 0)}), {'PASS' if good else 'FAIL'}")
        if not good:
            wrong.append(str(index))
    return lines, wrong


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", action="append", required=True, help="stitched netlist, repeated for blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", default=[], help="clock port, driven by the shift clock")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the shift")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--unscanned", action="append", default=[],
                        help="pattern of flip-flops that may stand on no chain")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--model", action="append", default=[], help="model of a macro, added to the run")
    parser.add_argument("--reference", help="netlist of the same top in an earlier release, in place of the first "
                        "--netlist, whose chains give the expected lengths")
    parser.add_argument("--added", action="append", default=[],
                        help="CHAIN=COUNT, flip-flops that a chain holds beyond the reference's")
    parser.add_argument("--bench", default="tb/dgr_scan_tb.sv")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    if options.added and not options.reference:
        parser.error("--added needs --reference")

    os.makedirs(options.out, exist_ok=True)
    report = []
    try:
        directions, texts, primitives = read_cells(options.cells)
        if not texts:
            raise NetlistError(f"no cell models in {options.cells}")
        design = Design(read_netlists(options.netlist), directions)
        if options.top not in design.modules:
            raise NetlistError(f"no module {options.top} in the netlists")
        top = design.modules[options.top]
        if top.direction.get(options.scan_in) != "input" or top.direction.get(options.scan_out) != "output":
            raise NetlistError(f"{options.top} has no ports {options.scan_in} and {options.scan_out}")
        chains = top.width(options.scan_out)
        if top.width(options.scan_in) != chains:
            raise NetlistError(f"{options.scan_in} and {options.scan_out} differ in width")

        lengths = []
        inversions = []
        chained = set()
        for index, output_bit in enumerate(reversed(top.bits(options.scan_out))):
            start, length, inverted, flops = design.trace(options.top, output_bit, options.scan_in)
            expected = top.bits(options.scan_in)[-1 - index]
            if start != expected:
                raise NetlistError(f"chain into {show(output_bit)} starts at {show(start)}")
            if length == 0:
                raise NetlistError(f"chain {index} holds no flip-flop")
            repeated = chained.intersection(flops)
            if repeated:
                raise NetlistError(f"chain {index} passes through {sorted(repeated)[0]} again")
            chained.update(flops)
            lengths.append(length)
            inversions.append(inverted)
            sources = sorted({design.flop_clock(options.top, flop) for flop in flops})
            report.append(f"chain {index}: {length} flops, {'inverting' if inverted else 'not inverting'}, "
                          f"clocked by {', '.join(sources)}")
            if len(sources) != 1 or sources[0] not in options.clock:
                raise NetlistError(f"chain {index} is clocked by {', '.join(sources)}, not by one clock port")

        if options.reference:
            lines, wrong = compare_lengths(options, directions, lengths)
            report.extend(lines)
            if wrong:
                raise NetlistError(f"chain {', '.join(wrong)} differs in length from {options.reference}")

        every = design.flops(options.top)
        unchained = [flop for flop in every if flop not in chained]
        allowed = [flop for flop in unchained if any(fnmatch.fnmatch(flop, p) for p in options.unscanned)]
        refused = [flop for flop in unchained if flop not in allowed]
        report.append(f"{len(every)} flip-flops, {len(chained)} on chains, {len(allowed)} allowed off them")
        for flop in allowed:
            report.append(f"off the chains, allowed: {flop}")
        if refused:
            for flop in refused[:20]:
                report.append(f"off the chains: {flop}")
            raise NetlistError(f"{len(refused)} flip-flops stand on no chain")

        clocks = set(options.clock)
        for clock in clocks:
            if top.direction.get(clock) != "input":
                raise NetlistError(f"no clock input {clock}")
        holds = {}
        for item in options.hold:
            port, _, value = item.partition("=")
            if top.direction.get(port) != "input":
                raise NetlistError(f"no input {port} to hold")
            holds[port] = int(value)

        missing = write_cells(os.path.join(options.out, "cells.v"), used_cells(design, options.top), texts,
                              primitives, ["TAPCELL*", "FILLER*", "DECAP*"])
        missing = [cell for cell in missing if cell not in design.modules and not cell.startswith("fakeram")]
        if missing:
            raise NetlistError(f"no model for {', '.join(sorted(missing))}")
        with open(os.path.join(options.out, "fill.v"), "w", encoding="utf-8") as handle:
            for cell in sorted(used_cells(design, options.top)):
                if re.match(r"^(TAPCELL|FILLER|DECAP)", base_name(cell)):
                    handle.write(f"module {cell};\nendmodule\n\n")
        write_harness(os.path.join(options.out, "harness.sv"), top, chains, clocks, holds, options.scan_in,
                      options.scan_out)

        with open(os.path.join(options.out, "run.f"), "w", encoding="utf-8") as handle:
            handle.write(f"+define+SCAN_CHAINS={chains}\n")
            handle.write(f"{os.path.abspath(options.bench)}\n")
            handle.write(f"{os.path.join(os.path.abspath(options.out), 'harness.sv')}\n")
            for path in options.netlist:
                handle.write(f"{os.path.abspath(path)}\n")
            for path in ["cells.v", "fill.v"]:
                handle.write(f"-v {os.path.join(os.path.abspath(options.out), path)}\n")
            for path in options.model:
                handle.write(f"-v {os.path.abspath(path)}\n")
            for index, (length, inverted) in enumerate(zip(lengths, inversions)):
                handle.write(f"+length{index}={length}\n+invert{index}={int(inverted)}\n")
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        report.append(f"ERROR {error}")
        print("\n".join(report))
        with open(os.path.join(options.out, "chains.txt"), "w", encoding="utf-8") as handle:
            handle.write("\n".join(report) + "\n")
        return 1

    print("\n".join(report))
    with open(os.path.join(options.out, "chains.txt"), "w", encoding="utf-8") as handle:
        handle.write("\n".join(report) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
