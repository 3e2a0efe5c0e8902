#!/usr/bin/env python3
"""Holds the top's floorplan or routed layout (DEF) to the specification: macro slots and orientations, pin edges, supply layers."""

import argparse
import re
import sys

SUPPLY_LAYERS = {"M1", "M2", "M5", "M7", "M8", "M9"}
WEST_COLUMN = ["u_sg0", "u_sg1", "u_sg2", "u_wterm_table"]
EAST_COLUMN = ["u_sg3", "u_phase_table", "u_out_buffer"]
NORTH_PORTS = re.compile(r"^in_")
SOUTH_PORTS = re.compile(r"^(out_|cfg_|scan_|clk$|rst_n$)")
TILE_ORIENTATION = {(0, "west"): "FS", (1, "west"): "N", (2, "west"): "FS", (3, "west"): "N",
                    (0, "east"): "S", (1, "east"): "FN", (2, "east"): "S", (3, "east"): "FN"}


class Unreadable(Exception):
    pass


def statements(text):
    current = []
    for token in text.split():
        current.append(token)
        if token == ";":
            yield current
            current = []


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"no {name} section")
    return match.group(1)


def read_def(path):
    text = open(path, encoding="utf-8").read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable("no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {"die": [int(value) / scale for value in die.groups()]}

    components = {}
    for statement in statements(section(text, "COMPONENTS")):
        if statement[0] != "-":
            continue
        for index, token in enumerate(statement):
            if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                components[statement[1].replace("\\", "")] = {
                    "master": statement[2], "x": int(statement[index + 2]) / scale,
                    "y": int(statement[index + 3]) / scale, "orient": statement[index + 5]}
    layout["components"] = components

    pins = {}
    for statement in statements(section(text, "PINS")):
        if statement[0] != "-":
            continue
        pin = {"use": "SIGNAL", "layers": [], "place": None}
        for index, token in enumerate(statement):
            if token == "USE":
                pin["use"] = statement[index + 1]
            elif token == "LAYER":
                pin["layers"].append(statement[index + 1])
            elif token in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (int(statement[index + 2]) / scale, int(statement[index + 3]) / scale)
        pins[statement[1].replace("\\", "")] = pin
    layout["pins"] = pins

    # special wires as (layer, x low, x high, shape)
    wires = []
    for statement in statements(section(text, "SPECIALNETS")):
        layer, shape, points = None, None, []
        for index, token in enumerate(statement + ["NEW"]):
            if token in ("ROUTED", "FIXED", "COVER", "NEW"):
                if layer and len(points) >= 2:
                    xs = [x for x in points if x is not None]
                    wires.append((layer, min(xs) / scale, max(xs) / scale, shape))
                layer = statement[index + 1] if index + 1 < len(statement) else None
                shape, points = None, []
            elif token == "SHAPE" and index + 1 < len(statement):
                shape = statement[index + 1]
            elif layer and token == "(" and index + 3 < len(statement) and statement[index + 3] == ")":
                x = statement[index + 1]
                points.append(points[-1] if x == "*" and points else (None if x == "*" else int(x)))
    if not wires:
        raise Unreadable("no special wires")
    layout["wires"] = wires
    return layout


def read_setting(paths, name):
    for path in paths:
        for line in open(path, encoding="utf-8"):
            match = re.match(rf"^\s*(?:export\s+)?{name}\s*[:?]?=\s*(\S+)", line)
            if match:
                return match.group(1)
    return None


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'}  {name:<16} {detail}")
        if not good:
            self.failures += 1


def check_macros(report, layout):
    components = layout["components"]
    srams = {}
    for name, component in components.items():
        match = re.match(r"^(u_\w+?)[./]u_macro$", name)
        if match and component["master"].startswith("fakeram_"):
            srams[match.group(1)] = component
    missing = [name for name in WEST_COLUMN + EAST_COLUMN if name not in srams]
    if missing:
        report.item("SRAM columns", False, f"not placed: {missing}")
        return None
    columns = {}
    for side, names, orient in (("west", WEST_COLUMN, "FN"), ("east", EAST_COLUMN, "N")):
        xs = {srams[name]["x"] for name in names}
        ys = [srams[name]["y"] for name in names]
        good = len(xs) == 1 and ys == sorted(ys, reverse=True) and all(srams[n]["orient"] == orient for n in names)
        report.item(f"{side} column", good, ", ".join(f"{n} {srams[n]['orient']} y {srams[n]['y']:.2f}" for n in names)
                    + f", x {sorted(xs)}, north to south, pins facing the strip")
        columns[side] = min(xs)
    if columns["west"] >= columns["east"]:
        report.item("spine", False, "west column not west of the east column")
        return None

    wrong = []
    tiles = 0
    for name, component in components.items():
        match = re.match(r"^u_tile_(\d)_(\d)$", name)
        if not match or component["master"] != "dgr_tile":
            continue
        tiles += 1
        row, column = int(match.group(1)), int(match.group(2))
        side = "west" if column < 2 else "east"
        if component["orient"] != TILE_ORIENTATION[(row, side)]:
            wrong.append(f"{name} {component['orient']}")
        if (side == "west") != (component["x"] < columns["west"]):
            wrong.append(f"{name} on the wrong side of the spine")
    report.item("tiles", tiles == 16 and not wrong, f"{tiles} tiles" + (f", wrong: {wrong}" if wrong else ""))
    return columns["west"], columns["east"]


def check_pins(report, layout):
    die = layout["die"]
    wrong = []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            wrong.append(f"{name} unplaced")
            continue
        y = pin["place"][1]
        if NORTH_PORTS.match(name) and abs(y - die[3]) > 0.5:
            wrong.append(f"{name} off the north edge")
        elif SOUTH_PORTS.match(name) and abs(y - die[1]) > 0.5:
            wrong.append(f"{name} off the south edge")
        elif not NORTH_PORTS.match(name) and not SOUTH_PORTS.match(name):
            wrong.append(f"{name} has no edge")
    report.item("pin edges", not wrong, f"{len(layout['pins'])} pins" + (f", {len(wrong)} wrong, such as {wrong[0]}" if wrong else ""))
    supply = {layer for pin in layout["pins"].values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    report.item("supply pins", supply == {"M9"}, f"on {sorted(supply)}")


def check_supply(report, layout, spine, sram_width):
    # via landing pads (DRCFILL) are counted apart from the straps
    straps = [wire for wire in layout["wires"] if wire[3] != "DRCFILL"]
    pads = [wire for wire in layout["wires"] if wire[3] == "DRCFILL"]
    layers = {wire[0] for wire in straps}
    report.item("supply layers", layers == SUPPLY_LAYERS, f"straps on {sorted(layers)}, expected {sorted(SUPPLY_LAYERS)}")
    west, east = spine[0], spine[1] + sram_width
    m5_outside = [w for w in straps if w[0] == "M5" and (w[1] < west - 1e-3 or w[2] > east + 1e-3)]
    report.item("M5 in spine", not m5_outside, f"{len(m5_outside)} M5 straps outside the spine")
    m7_inside = [w for w in straps if w[0] == "M7" and w[2] > west + 1e-3 and w[1] < east - 1e-3]
    report.item("M7 off spine", not m7_inside, f"{len(m7_inside)} M7 straps over the spine")
    counts = {}
    for wire in pads:
        counts[wire[0]] = counts.get(wire[0], 0) + 1
    print("      via pads       " + ", ".join(f"{count} on {layer}" for layer, count in sorted(counts.items())))


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exit status 0 when every item passes, 1 when one fails, 2 when an input can't be read.")
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan, placed or routed layout of the top")
    parser.add_argument("--config", nargs="+", required=True, help="the flow's config.mk")
    parser.add_argument("--sram-width", type=float, default=16.72)
    parser.add_argument("--top-layer", default="M7")
    args = parser.parse_args()
    try:
        layout = read_def(args.def_file)
        top_layer = read_setting(args.config, "MAX_ROUTING_LAYER")
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print(f"check_top_floorplan: FAIL: can't read the inputs: {error}")
        return 2

    report = Report()
    report.item("routing layer", top_layer == args.top_layer, f"MAX_ROUTING_LAYER {top_layer}, target {args.top_layer}")
    spine = check_macros(report, layout)
    check_pins(report, layout)
    if spine is None:
        report.item("supply layers", False, "no spine to judge the straps against")
    else:
        check_supply(report, layout, spine, args.sram_width)
    verdict = "PASS" if report.failures == 0 else "FAIL"
    print(f"check_top_floorplan: {verdict}: {report.failures} failed items, {args.def_file}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
