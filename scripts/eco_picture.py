#!/usr/bin/env python3
"""Picture of part of a routed DEF with the cells of an ECO marked: cells
that the ECO added in red, the others in grey, macros as dark outlines,
fill left out."""

import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay


def sizes(paths, units):
    result = {}
    for path in paths:
        text = open(path, encoding="utf-8").read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            result[name] = (round(float(width) * units), round(float(height) * units))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro abstracts")
    parser.add_argument("--cells", required=True, help="names of the ECO's cells, one a line")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    text = open(args.def_file, encoding="utf-8").read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    masters = sizes(args.lef, units)
    marked = {line.strip().replace("\\", "") for line in open(args.cells) if line.strip()}
    if not marked:
        sys.exit("eco_picture: no cells to mark")

    layout = kdb.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spine")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["cell", "eco", "macro", "area"], 1)}
    x0, y0, x1, y1 = (round(value * units) for value in args.area)
    window = kdb.Box(x0, y0, x1, y1)
    top.shapes(layers["area"]).insert(window)
    found = 0
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M):
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if master not in masters:
            sys.exit(f"eco_picture: no abstract of {master}")
        width, height = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = kdb.Box(int(x), int(y), int(x) + width, int(y) + height)
        if not box.overlaps(window):
            continue
        plain = name.replace("\\", "")
        if plain in marked:
            kind = "eco"
            found += 1
        elif master.startswith(("dgr_tile", "fakeram")):
            kind = "macro"
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(box & window)
    if found == 0:
        sys.exit("eco_picture: none of the ECO's cells lies in the area")

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.clear_layers()
    for kind, colour, pattern in [("area", 0x000000, 1), ("macro", 0x404040, 1), ("cell", 0xb0b0b0, 0), ("eco", 0xd01010, 0)]:
        properties = klay.LayerProperties()
        properties.source = f"{layout.get_info(layers[kind]).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(kdb.DBox(*args.area))
    height = round(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(args.png, args.width, height)
    print(f"eco_picture: {found} of {len(marked)} ECO cells in the area, picture {args.png}")


if __name__ == "__main__":
    main()
