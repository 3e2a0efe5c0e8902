#!/usr/bin/env python3
"""Writes the kit's cell models and the STATUS[3] flag's net for a four-state run on a top netlist."""

import argparse
import fnmatch
import os
import re
import sys

from scan_shift import NetlistError, base_name, read_cells, read_netlists, write_cells

FLAG_OUTPUTS = ("QN", "Q")
PHYSICAL = ["TAPCELL*", "FILLER*", "DECAP*"]


def top_cells(modules, top):
    used = set()
    pending = [top]
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        for cell, _, _ in modules[name].instances:
            if cell in modules:
                pending.append(cell)
            else:
                used.add(cell)
    return used


def flag_net(module, pattern):
    found = [(cell, name, pins) for cell, name, pins in module.instances
             if fnmatch.fnmatchcase(name.lstrip("\\"), pattern)]
    if len(found) != 1:
        names = ", ".join(name for _, name, _ in found) or "none"
        raise NetlistError(f"{len(found)} instances match {pattern} in {module.name}: {names}")
    cell, name, pins = found[0]
    for pin in FLAG_OUTPUTS:
        if pin in pins:
            net = pins[pin]
            if len(net) != 1 or net[0][0] == "const":
                raise NetlistError(f"{name} pin {pin} drives {net}, not one net")
            net_name, index = net[0]
            text = net_name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net_name) else f"\\{net_name} "
            return cell, name, pin, text if index is None else f"{text}[{index}]"
    raise NetlistError(f"{name} ({base_name(cell)}) has no output {' or '.join(FLAG_OUTPUTS)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--flag", required=True, help="pattern of the flag flop's instance name")
    parser.add_argument("--provided", action="append", default=[],
                        help="pattern of modules that other files of the run supply")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    try:
        _, texts, primitives = read_cells(options.cells)
        if not texts:
            raise NetlistError(f"no cell models in {options.cells}")
        modules = read_netlists([options.netlist])
        if options.top not in modules:
            raise NetlistError(f"no module {options.top} in {options.netlist}")
        cells = top_cells(modules, options.top)
        missing = write_cells(os.path.join(options.out, "cells.v"), cells, texts, primitives,
                              options.provided + PHYSICAL)
        if missing:
            raise NetlistError(f"no model for {', '.join(sorted(missing))}")

        # tap, fill and decap cells of a layout netlist have no function
        with open(os.path.join(options.out, "cells.v"), "a", encoding="utf-8") as handle:
            for cell in sorted(cells):
                if any(fnmatch.fnmatchcase(cell, pattern) for pattern in PHYSICAL):
                    handle.write(f"module {cell};\nendmodule\n\n")

        cell, name, pin, net = flag_net(modules[options.top], options.flag)
        with open(os.path.join(options.out, "flag.svh"), "w", encoding="utf-8") as handle:
            handle.write(f"`define XCHECK_STATUS_FLAG dut.{net}\n`define XCHECK_NETLIST\n")
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR {error}")
        return 1

    print(f"{len(cells)} cell types, STATUS[3] flag {name} ({cell}) pin {pin} on net {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
