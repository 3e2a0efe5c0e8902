#!/usr/bin/env python3
"""Writes the kit's models of the cells that a netlist uses, for a simulation of the netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import Design, NetlistError, base_name, read_cells, read_netlists, used_cells, write_cells  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macro", action="append", default=[], help="module that comes from another file")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        directions, texts, primitives = read_cells(options.cells)
        if not texts:
            raise NetlistError(f"no cell models in {options.cells}")
        design = Design(read_netlists([options.netlist]), directions)
        if options.top not in design.modules:
            raise NetlistError(f"no module {options.top} in {options.netlist}")
        cells = {cell for cell in used_cells(design, options.top) if cell not in options.macro}

        # physical-only cells have no model and no ports
        empty = sorted(cell for cell in cells if re.match(r"^(TAPCELL|FILLER|DECAP)", base_name(cell)))
        missing = write_cells(os.path.join(options.out, "cells.v"), cells - set(empty), texts, primitives, [])
        if missing:
            raise NetlistError(f"no model for {', '.join(sorted(missing))}")
        with open(os.path.join(options.out, "fill.v"), "w", encoding="utf-8") as handle:
            for cell in empty:
                handle.write(f"module {cell};\nendmodule\n\n")
    except (NetlistError, OSError) as error:
        print(f"ERROR {error}")
        return 1
    print(f"{len(cells)} cells of {options.netlist}, {len(empty)} without a model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
