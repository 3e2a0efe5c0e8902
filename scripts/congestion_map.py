#!/usr/bin/env python3
"""Draws the load of one routing layer per global-route cell, from the router's guides, over the placed top."""

import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

# load bins: upper bound in percent and fill colour
BINS = [(50, 0x2c7bb6), (70, 0x1a9641), (85, 0xfdae61), (100, 0xf46d43), (None, 0xd7191c)]


class Unreadable(Exception):
    pass


def read_guides(path, layer):
    """Boxes of each net's guide on the layer, in database units."""
    boxes = []
    net = None
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5 and words[4] == layer:
                boxes.append((net, *(int(word) for word in words[:4])))
    if not boxes:
        raise Unreadable(f"{path}: no guide on {layer}")
    return boxes


def read_def(path, layer):
    text = open(path, encoding="utf-8").read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    components = re.findall(r"^\s*-\s+(\S+)\s+(dgr_tile|fakeram_\w+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                            text, re.M)
    # supply shapes on the layer: vertical pads and horizontal straps, as boxes
    blocked = []
    for width, shape, x0, y0, x1, y1 in re.findall(
            rf"(?:NEW|ROUTED) {layer} (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", text):
        width = int(width)
        x1 = int(x0) if x1 == "*" else int(x1)
        y1 = int(y0) if y1 == "*" else int(y1)
        x0, y0 = int(x0), int(y0)
        if x0 == x1:
            blocked.append((x0 - width // 2, min(y0, y1), x0 + width // 2, max(y0, y1)))
        else:
            blocked.append((min(x0, x1), y0 - width // 2, max(x0, x1), y0 + width // 2))
    return int(units.group(1)), [int(value) for value in die.groups()], components, blocked


def macro_sizes(paths, units):
    sizes = {}
    for path in paths:
        text = open(path, encoding="utf-8").read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (round(float(width) * units), round(float(height) * units))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="tile and SRAM abstracts")
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--pitch", type=float, default=0.064, help="track pitch of the layer across its direction, um")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    try:
        guides = read_guides(args.guides, args.layer)
        units, die, components, blocked = read_def(args.def_file, args.layer)
        sizes = macro_sizes(args.lef, units)
    except (OSError, Unreadable, ValueError) as error:
        print(f"congestion_map: FAIL: {error}")
        return 2

    # global-route cells from the smallest guide
    cell = min(min(x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in guides if x1 > x0 and y1 > y0)
    columns = (die[2] - die[0] + cell - 1) // cell
    rows = (die[3] - die[1] + cell - 1) // cell

    demand = {}
    for net, x0, y0, x1, y1 in guides:
        for row in range((y0 - die[1]) // cell, min(rows, (y1 - die[1] - 1) // cell + 1)):
            for column in range((x0 - die[0]) // cell, min(columns, (x1 - die[0] - 1) // cell + 1)):
                demand.setdefault((column, row), set()).add(net)

    # capacity: tracks in each cell, less the tracks that supply shapes cover
    pitch = round(args.pitch * units)
    tracks = cell / pitch
    covered = {}
    for x0, y0, x1, y1 in blocked:
        for row in range((y0 - die[1]) // cell, min(rows, (y1 - die[1]) // cell + 1)):
            bottom = die[1] + row * cell
            share = (min(y1, bottom + cell) - max(y0, bottom)) / pitch
            if share <= 0:
                continue
            for column in range((x0 - die[0]) // cell, min(columns, (x1 - die[0]) // cell + 1)):
                covered[(column, row)] = max(covered.get((column, row), 0), min(tracks, share))

    layout = kdb.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("congestion")
    bin_layers = [layout.layer(100 + index, 0) for index in range(len(BINS))]
    worst = 0.0
    over = 0
    for (column, row), nets in demand.items():
        capacity = max(tracks - covered.get((column, row), 0), 0.5)
        load = 100.0 * len(nets) / capacity
        worst = max(worst, load)
        over += load > 100
        index = next(i for i, (bound, _) in enumerate(BINS) if bound is None or load <= bound)
        x = die[0] + column * cell
        y = die[1] + row * cell
        top.shapes(bin_layers[index]).insert(kdb.Box(x, y, x + cell, y + cell))

    outline = layout.layer(1, 0)
    top.shapes(outline).insert(kdb.Box(*die))
    macros = layout.layer(2, 0)
    for name, master, x, y, orient in components:
        width, height = sizes.get(master, (0, 0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(macros).insert(kdb.Box(int(x), int(y), int(x) + width, int(y) + height))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.clear_layers()
    for layer_index, colour, pattern in [(outline, 0x000000, 1), (macros, 0x606060, 1)] + \
            [(bin_layers[i], colour, 0) for i, (_, colour) in enumerate(BINS)]:
        properties = klay.LayerProperties()
        properties.source = f"{layout.get_info(layer_index).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png, args.width, height)

    print(f"congestion_map: {args.layer}, {len(demand)} cells of {cell / units:.2f} um with guides, "
          f"worst load {worst:.0f}%, {over} cells over 100%, picture {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
