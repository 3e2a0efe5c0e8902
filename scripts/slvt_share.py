#!/usr/bin/env python3
"""Counts the cells of a gate netlist by threshold-voltage flavour and holds the SLVT share to its limit."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(SL|L|R|SRAM))\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
NOT_LOGIC = ("BUF", "HB", "TIEHI", "TIELO")


def count(path):
    counts = {name: 0 for name in FLAVOURS.values()}
    logic = 0
    modules = 0
    with open(path, encoding="utf-8") as netlist:
        for line in netlist:
            if line.lstrip().startswith("module "):
                modules += 1
            match = CELL.match(line)
            if not match:
                continue
            cell = match.group(1)
            if cell.startswith(PHYSICAL):
                continue
            counts[FLAVOURS[match.group(2)]] += 1
            if not cell.startswith(NOT_LOGIC):
                logic += 1
    if modules != 1:
        raise ValueError(f"{path}: expected one flat module, found {modules}")
    return counts, logic


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exit status 0 within the limit, 1 over it, 2 when the netlist can't be read.")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        counts, logic = count(args.netlist)
    except (OSError, ValueError) as error:
        print(f"slvt_share: FAIL: {error}")
        return 2
    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share: FAIL: {args.netlist} holds no ASAP7 cell")
        return 2

    share = 100.0 * counts["SLVT"] / total
    print(f"netlist      {args.netlist}")
    print(f"cells        {total}")
    print(f"logic cells  {logic} (buffers and ties aside)")
    for name, number in counts.items():
        print(f"{name:<12} {number:>6} {100.0 * number / total:6.2f}%")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt_share: {verdict}: SLVT {share:.2f}% of cells, limit {args.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
