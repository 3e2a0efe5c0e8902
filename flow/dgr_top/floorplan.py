#!/usr/bin/env python3
"""Floorplan of dgr_top from the tile and SRAM abstracts (lengths in nm)."""

import argparse
import math
import os
import re
import sys

NM = 1000

# placement grid of the kit
SITE_WIDTH = 54
ROW_HEIGHT = 270

# channels and margins
CHANNEL_LIMIT = 12000
# channel B carries no bus, so it only has to hold the halos of two tiles
CHANNEL_B_LEAST = 4320
STRIP_WIDTH = 30000
EDGE_MARGIN_X = 1080
# multiples of the row height and the M4 pitch, so that every SRAM pin lands on a track
SRAM_HALO = 2160
EDGE_MARGIN_Y = 2160
# free M4 between a routing keep-out and the SRAM pins beside it
PIN_CLEARANCE = 1080
# share of the vertical tracks that a column channel may give to one tile's pins
CHANNEL_ROUTING_USE = 0.5

SRAM_MASTER = {
    "u_sg0": "fakeram_256x128",
    "u_sg1": "fakeram_256x128",
    "u_sg2": "fakeram_256x128",
    "u_sg3": "fakeram_256x128",
    "u_phase_table": "fakeram_256x128",
    "u_wterm_table": "fakeram_256x64",
    "u_out_buffer": "fakeram_256x128",
}


def microns(value):
    return float(value) * NM


def round_up(value, step):
    return int(math.ceil(value / step)) * step


def round_down(value, step):
    return int(math.floor(value / step)) * step


def read_macro(path, name):
    """Size, and the pins' layers and centres, of one macro in a LEF file."""
    text = open(path).read()
    body = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (re.escape(name), re.escape(name)), text, re.S)
    if body is None:
        sys.exit("floorplan: no macro %s in %s" % (name, path))
    body = body.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    width, height = round(microns(size.group(1))), round(microns(size.group(2)))
    pins = []
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\s", body, re.S):
        pin_name, pin_body = pin.group(1), pin.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", pin_body):
            continue
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                x0, y0, x1, y1 = (round(microns(word)) for word in words[1:5])
                pins.append((pin_name, layer, (x0 + x1) // 2, (y0 + y1) // 2))
    return width, height, pins


def read_tracks(path):
    """Horizontal track sets of each layer as (offset, pitch) pairs, from the platform's track script."""
    tracks = {}
    for line in open(path):
        words = line.split()
        if len(words) < 2 or words[0] != "make_tracks":
            continue
        options = dict(zip(words[2::2], words[3::2]))
        offset = round(microns(options["-y_offset"]))
        pitch = round(microns(options["-y_pitch"]))
        tracks.setdefault(words[1], []).append((offset, pitch))
    return tracks


def on_track(y, track_sets):
    return any((y - offset) % pitch == 0 for offset, pitch in track_sets)


def align_tile(nominal, direction, orientation, height, pins, tracks):
    """Nearest origin y from nominal, moving only in direction (+1 or -1), that puts every
    horizontal pin of the tile on a track of its layer in the given orientation."""
    levels = sorted({(layer, y) for _, layer, _, y in pins if layer in tracks})
    if not levels:
        return nominal
    for step in range(0, 20000):
        origin = nominal + direction * step
        if all(on_track(origin + (height - y if orientation in ("MX", "R180") else y), tracks[layer])
               for layer, y in levels):
            return origin
    sys.exit("floorplan: the tile's pins cannot all be on the top's tracks in orientation %s; "
             "keep them on one horizontal layer" % orientation)


def column_stack(platform_dir):
    """Heights of the SRAM macros, and the block height that the west column sets."""
    ram_size = {}
    for master in sorted(set(SRAM_MASTER.values())):
        width, height, _ = read_macro(os.path.join(platform_dir, "lef", master + ".lef"), master)
        ram_size[master] = (width, height)
    tall_height = ram_size["fakeram_256x128"][1]
    short_height = ram_size["fakeram_256x64"][1]
    west = EDGE_MARGIN_Y + 3 * (tall_height + SRAM_HALO) + short_height + EDGE_MARGIN_Y
    east = EDGE_MARGIN_Y + 3 * tall_height + 2 * SRAM_HALO + EDGE_MARGIN_Y
    if east > west:
        sys.exit("floorplan: the east SRAM column is taller than the west one")
    return ram_size, round_up(west, ROW_HEIGHT)


def tile_height_limit(platform_dir):
    """Tallest tile that four rows, channels A and C at the limit and the least channel B allow."""
    _, die_height = column_stack(platform_dir)
    return (die_height - 2 * EDGE_MARGIN_Y - 2 * CHANNEL_LIMIT - CHANNEL_B_LEAST) // 4


def build(tile_lef, platform_dir):
    tile_width, tile_height, tile_pins = read_macro(tile_lef, "dgr_tile")
    ram_size, die_height = column_stack(platform_dir)
    tracks = read_tracks(os.path.join(platform_dir, "openRoad", "make_tracks.tcl"))
    tall_width, tall_height = ram_size["fakeram_256x128"]
    short_height = ram_size["fakeram_256x64"][1]
    if tile_height > tile_height_limit(platform_dir):
        sys.exit("floorplan: the tile is %.3f um tall, more than the %.3f um that the block height allows"
                 % (tile_height / NM, tile_height_limit(platform_dir) / NM))

    # column channels: every tile signal needs a vertical track on M3, M5 or M7 next to its pin band
    signal_pins = len({name for name, *_ in tile_pins})
    vertical_per_micron = sum(NM / pitch for layer in ("M3", "M5", "M7")
                              for pitch in [vertical_pitch(platform_dir, layer)])
    column_channel = round_up(signal_pins / (vertical_per_micron * CHANNEL_ROUTING_USE) * NM, SITE_WIDTH)

    # x, west to east
    x_outer_west = EDGE_MARGIN_X
    x_inner_west = x_outer_west + tile_width + column_channel
    x_sram_west = x_inner_west + tile_width + column_channel
    strip_west = x_sram_west + tall_width
    strip_east = strip_west + STRIP_WIDTH
    x_sram_east = strip_east
    x_inner_east = x_sram_east + tall_width + column_channel
    x_outer_east = x_inner_east + tile_width + column_channel
    die_width = round_up(x_outer_east + tile_width + EDGE_MARGIN_X, SITE_WIDTH)

    # y, south to north. West column: the w-term table, sg2, sg1 and sg0, a
    # halo apart, since abutted, the wire to a macro's lowest pin (rd_out[0],
    # 48 nm above its edge) broke M4 spacing to the macro below.
    y_wterm = EDGE_MARGIN_Y
    y_sg2 = y_wterm + short_height + SRAM_HALO
    y_sg1 = y_sg2 + tall_height + SRAM_HALO
    y_sg0 = y_sg1 + tall_height + SRAM_HALO

    # east column: sg3 level with sg0, the output buffer at the south edge
    # beside the output link, the phase-increment table halfway between
    y_sg3 = y_sg0
    y_out = EDGE_MARGIN_Y
    y_phase = round_down((y_out + tall_height + y_sg3) // 2 - tall_height // 2, 48)

    # tile rows from both edges, channels A and C at the limit, channel B the rest
    channel_c = (EDGE_MARGIN_Y + tile_height, EDGE_MARGIN_Y + tile_height + CHANNEL_LIMIT)
    channel_a = (die_height - EDGE_MARGIN_Y - tile_height - CHANNEL_LIMIT, die_height - EDGE_MARGIN_Y - tile_height)

    # tile rows: rows 0 and 2 flipped so that every pin band faces channel A or C
    row_orientation = {0: "MX", 1: "R0", 2: "MX", 3: "R0"}
    row_y = {
        0: align_tile(channel_a[1], -1, "MX", tile_height, tile_pins, tracks),
        1: align_tile(channel_a[0] - tile_height, +1, "R0", tile_height, tile_pins, tracks),
        2: align_tile(channel_c[1], -1, "MX", tile_height, tile_pins, tracks),
        3: align_tile(channel_c[0] - tile_height, +1, "R0", tile_height, tile_pins, tracks),
    }
    column_x = {0: x_outer_west, 1: x_inner_west, 2: x_inner_east, 3: x_outer_east}
    mirror = {"R0": "MY", "MX": "R180"}
    tiles = {}
    for row in range(4):
        for column in range(4):
            orientation = row_orientation[row]
            if column >= 2:
                orientation = mirror[orientation]
            tiles["u_tile_%d_%d" % (row, column)] = (column_x[column], row_y[row], orientation)

    # SRAMs: west column mirrored so that all pins face the strip
    srams = {
        "u_sg0": (x_sram_west, y_sg0, "MY"),
        "u_sg1": (x_sram_west, y_sg1, "MY"),
        "u_sg2": (x_sram_west, y_sg2, "MY"),
        "u_wterm_table": (x_sram_west, y_wterm, "MY"),
        "u_sg3": (x_sram_east, y_sg3, "R0"),
        "u_phase_table": (x_sram_east, y_phase, "R0"),
        "u_out_buffer": (x_sram_east, y_out, "R0"),
    }

    # rows only in the strip, clear of the SRAM halo
    rows = (round_up(strip_west + SRAM_HALO - EDGE_MARGIN_X, SITE_WIDTH) + EDGE_MARGIN_X,
            round_down(strip_east - SRAM_HALO - EDGE_MARGIN_X, SITE_WIDTH) + EDGE_MARGIN_X)

    # keep-outs for cells: every channel
    spine = (x_sram_west, x_sram_east + tall_width)
    west = (EDGE_MARGIN_X, x_sram_west)
    east = (spine[1], die_width - EDGE_MARGIN_X)
    channel_b = (row_y[2] + tile_height, row_y[1])
    actual_a = (row_y[1] + tile_height, row_y[0])
    actual_c = (row_y[3] + tile_height, row_y[2])
    keepouts = {
        "channel_a_west": (west[0], actual_a[0], west[1], actual_a[1]),
        "channel_a_east": (east[0], actual_a[0], east[1], actual_a[1]),
        "channel_c_west": (west[0], actual_c[0], west[1], actual_c[1]),
        "channel_c_east": (east[0], actual_c[0], east[1], actual_c[1]),
        "channel_b_west": (west[0], channel_b[0], west[1], channel_b[1]),
        "channel_b_east": (east[0], channel_b[0], east[1], channel_b[1]),
        "column_west": (x_outer_west + tile_width, 0, x_inner_west, die_height),
        "column_east": (x_inner_east + tile_width, 0, x_outer_east, die_height),
        "spine_edge_west": (x_inner_west + tile_width, 0, x_sram_west, die_height),
        "spine_edge_east": (spine[1], 0, x_inner_east, die_height),
    }

    # One-halo gaps between stacked macros are no crossing: with M2 and M4
    # free there, global route squeezed the buses of rows 0 and 1 through
    # the gap between sg1 and sg0 and overflowed at its pin end. M2 to M4
    # are blocked across the column's width, so the buses cross on M6. The
    # block stops short of the pin edge, since the wire from the lowest pin
    # of the macro above broke M4 spacing to it.
    route_keepouts = {}
    for side, x_column in (("west", x_sram_west), ("east", x_sram_east)):
        x_low, x_high = x_column, x_column + tall_width
        if side == "west":
            x_high -= PIN_CLEARANCE
        else:
            x_low += PIN_CLEARANCE
        stack = sorted((y, ram_size[SRAM_MASTER[name]][1]) for name, (x, y, _) in srams.items() if x == x_column)
        for index, ((y_low, height_low), (y_high, _)) in enumerate(zip(stack, stack[1:])):
            if y_high - (y_low + height_low) < CHANNEL_LIMIT:
                route_keepouts["%s_%d" % (side, index)] = (x_low, y_low + height_low, x_high, y_high)

    # SRAM columns, where the tile buses cross on M6 and the grid has no M6 straps
    columns = {
        "west": (x_sram_west, strip_west),
        "east": (x_sram_east, spine[1]),
    }

    return {
        "die": (0, 0, die_width, die_height),
        "core": (EDGE_MARGIN_X, EDGE_MARGIN_Y, die_width - EDGE_MARGIN_X, die_height - EDGE_MARGIN_Y),
        "tile_size": (tile_width, tile_height),
        "sram_size": (tall_width, tall_height),
        "signal_pins": signal_pins,
        "column_channel": column_channel,
        "channel_a": actual_a[1] - actual_a[0],
        "channel_c": actual_c[1] - actual_c[0],
        "channel_b": channel_b[1] - channel_b[0],
        "strip": (strip_west, strip_east),
        "spine": spine,
        "rows": rows,
        "tiles": tiles,
        "srams": srams,
        "sram_masters": SRAM_MASTER,
        "keepouts": keepouts,
        "columns": columns,
        "route_keepouts": route_keepouts,
        "sram_halo": SRAM_HALO,
    }


def vertical_pitch(platform_dir, layer):
    for line in open(os.path.join(platform_dir, "openRoad", "make_tracks.tcl")):
        words = line.split()
        if len(words) > 2 and words[0] == "make_tracks" and words[1] == layer:
            return round(microns(dict(zip(words[2::2], words[3::2]))["-x_pitch"]))
    sys.exit("floorplan: no tracks for %s" % layer)


def as_microns(value):
    if isinstance(value, (tuple, list)):
        return " ".join(as_microns(item) for item in value)
    if isinstance(value, str):
        return value
    return ("%.3f" % (value / NM)).rstrip("0").rstrip(".")


def as_tcl(geometry):
    lines = []
    for key, value in geometry.items():
        if isinstance(value, dict):
            items = " ".join("%s {%s}" % (name, as_microns(item)) for name, item in value.items())
            lines.append("%s {%s}" % (key, items))
        elif key == "signal_pins":
            lines.append("%s %d" % (key, value))
        else:
            lines.append("%s {%s}" % (key, as_microns(value)))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("what", choices=["die", "core", "tcl"])
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR", ""))
    arguments = parser.parse_args()
    geometry = build(arguments.tile_lef, arguments.platform_dir)
    if arguments.what in ("die", "core"):
        print(as_microns(geometry[arguments.what]))
    else:
        print("\n".join(as_tcl(geometry)))


if __name__ == "__main__":
    main()
