#!/usr/bin/env python3
"""Measures the channels between the placed tiles of the top, and between the tiles and the spine, from a DEF and the abstracts."""

import argparse
import re
import sys

TILE = re.compile(r"^\s*-\s+(u_tile_(\d)_(\d))\s+dgr_tile\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
SRAM = re.compile(r"^\s*-\s+(\S+)\s+(fakeram_\w+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def macro_size(path, name):
    text = open(path, encoding="utf-8").read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(name), text, re.S)
    if not match:
        raise ValueError(f"{path}: no size of {name}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exit status 0 within the limits, 1 outside them, 2 when an input can't be read.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--sram-lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=12.0, help="widest plain channel between tiles, um")
    args = parser.parse_args()

    try:
        text = open(args.def_file, encoding="utf-8").read()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        tile_width, tile_height = macro_size(args.tile_lef, "dgr_tile")
        sram_sizes = {}
        for path in args.sram_lef:
            for name in re.findall(r"^MACRO\s+(\S+)", open(path, encoding="utf-8").read(), re.M):
                sram_sizes[name] = macro_size(path, name)
    except (OSError, ValueError, AttributeError) as error:
        print(f"channels: FAIL: {error}")
        return 2

    tiles = {(int(row), int(column)): (int(x) / units, int(y) / units)
             for _, row, column, x, y, _ in TILE.findall(text)}
    if len(tiles) != 16:
        print(f"channels: FAIL: {len(tiles)} tiles placed in {args.def_file}, not 16")
        return 2

    rows = []
    for row in range(3):
        for column in range(4):
            upper, lower = tiles[(row, column)], tiles[(row + 1, column)]
            rows.append((f"rows {row}-{row + 1}, column {column}", upper[1] - (lower[1] + tile_height)))
    columns = []
    for row in range(4):
        for column in (0, 2):
            west, east = tiles[(row, column)], tiles[(row, column + 1)]
            columns.append((f"row {row}, columns {column}-{column + 1}", east[0] - (west[0] + tile_width)))

    srams = sorted(((float(x) / units, float(y) / units, master, name)
                    for name, master, x, y in SRAM.findall(text)))
    if not srams:
        print(f"channels: FAIL: no SRAM placed in {args.def_file}")
        return 2
    spine_west = min(x for x, *_ in srams)
    spine_east = max(x + sram_sizes[master][0] for x, _, master, _ in srams)
    for row in range(4):
        columns.append((f"row {row}, column 1 to spine", spine_west - (tiles[(row, 1)][0] + tile_width)))
        columns.append((f"row {row}, spine to column 2", tiles[(row, 2)][0] - spine_east))
    failed = 0
    print(f"{'channel':<28} {'width um':>9}")
    for label, width in rows + columns:
        verdict = "" if width <= args.limit + 1e-6 else "  over the limit"
        failed += bool(verdict)
        print(f"{label:<28} {width:9.3f}{verdict}")
    widest = max(width for _, width in rows + columns)
    print(f"channels: {'PASS' if not failed else 'FAIL'}: widest plain channel {widest:.3f} um, limit {args.limit:g} um")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
