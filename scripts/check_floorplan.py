#!/usr/bin/env python3
"""Holds a placed layout (DEF) and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


class Unreadable(Exception):
    pass


def statements(text):
    """Splits a DEF section body into statements ending with ';'."""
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


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    layout = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable("no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout["die"] = [int(value) / scale for value in die.groups()]

    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        raise Unreadable("no ROW")
    boxes = []
    for _, x, y, count_x, _, step_x, _ in rows:
        x, y, count_x, step_x = int(x), int(y), int(count_x), int(step_x)
        boxes.append((x, y, x + count_x * step_x, y))
    layout["rows"] = [[value / scale for value in box] for box in boxes]

    components = {}
    for statement in statements(section(text, "COMPONENTS")):
        if statement[0] != "-":
            continue
        name, master = unescape(statement[1]), statement[2]
        place = None
        for index, token in enumerate(statement):
            if token in ("PLACED", "FIXED", "COVER"):
                place = (int(statement[index + 2]) / scale, int(statement[index + 3]) / scale, statement[index + 5])
        components[name] = {"master": master, "place": place}
    layout["components"] = components

    pins = {}
    for statement in statements(section(text, "PINS")):
        if statement[0] != "-":
            continue
        name = unescape(statement[1])
        pin = {"layers": [], "place": None, "use": "SIGNAL", "direction": None}
        for index, token in enumerate(statement):
            if token == "LAYER":
                pin["layers"].append(statement[index + 1])
            elif token in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (int(statement[index + 2]) / scale, int(statement[index + 3]) / scale)
            elif token == "USE":
                pin["use"] = statement[index + 1]
            elif token == "DIRECTION":
                pin["direction"] = statement[index + 1]
        pins[name] = pin
    layout["pins"] = pins

    nets = {}
    for statement in statements(section(text, "NETS")):
        if statement[0] != "-":
            continue
        members = []
        tokens = statement[2:]
        for index, token in enumerate(tokens):
            if token == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")":
                members.append((unescape(tokens[index + 1]), tokens[index + 2]))
            if token == "+":
                break
        nets[unescape(statement[1])] = members
    layout["nets"] = nets

    special_layers = set()
    for statement in statements(section(text, "SPECIALNETS")):
        for index, token in enumerate(statement):
            if token in ("ROUTED", "NEW", "FIXED") and index + 1 < len(statement):
                special_layers.add(statement[index + 1])
    layout["special_layers"] = special_layers & set(LAYER_ORDER)
    return layout


def read_config(paths):
    settings = {}
    for path in paths:
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        with open(path, encoding="utf-8") as handle:
            macro = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes, classes


def read_synth_area(path):
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "area":
                return float(words[1])
    raise Unreadable(f"{path}: no area line")


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'}  {name:<18} {detail}")
        if not good:
            self.failures += 1


def check_outline(report, layout, settings, synth_area, args):
    die = [float(value) for value in settings["DIE_AREA"].split()]
    core = [float(value) for value in settings["CORE_AREA"].split()]
    report.item("die", all(abs(a - b) < 1e-3 for a, b in zip(die, layout["die"])),
                f"DEF {layout['die']}, settings {die}")
    rows = layout["rows"]
    row_box = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
               max(r[1] for r in rows) + args.row_height]
    report.item("core", all(abs(a - b) < 1e-3 for a, b in zip(core, row_box)),
                f"rows span {[round(v, 3) for v in row_box]}, settings {core}")
    width, height = core[2] - core[0], core[3] - core[1]
    on_grid = abs(width / args.site_width - round(width / args.site_width)) < 1e-6 \
        and abs(height / args.row_height - round(height / args.row_height)) < 1e-6
    report.item("grid", on_grid, f"core {width:.3f} x {height:.3f} um in sites of {args.site_width} x {args.row_height} um")
    report.item("shape", height > width, f"core {width:.3f} um wide, {height:.3f} um tall")
    spare_area, spare_count = spare_cells(layout, args)
    utilization = 100.0 * (synth_area + spare_area) / (width * height)
    if args.spare_prefix is None:
        counted = f"synthesized {synth_area:.1f} um2"
    else:
        counted = f"synthesized {synth_area:.1f} um2 and {spare_count} spares of {spare_area:.1f} um2"
        report.item("spares", spare_count > 0, f"{spare_count} cells named {args.spare_prefix}*, {spare_area:.2f} um2")
    report.item("utilization", abs(utilization - args.utilization) <= args.utilization_tolerance,
                f"{counted} is {utilization:.2f}% of the core, target "
                f"{args.utilization:.0f} +- {args.utilization_tolerance:.0f}%")
    return core


def spare_cells(layout, args):
    """Area and count of the spare cells, which count in the utilization."""
    if args.spare_prefix is None:
        return 0.0, 0
    area, count = 0.0, 0
    for name, component in layout["components"].items():
        if name.startswith(args.spare_prefix):
            if component["master"] not in args.sizes:
                raise Unreadable(f"no LEF size for {component['master']} of {name}")
            width, height = args.sizes[component["master"]]
            area += width * height
            count += 1
    return area, count


def check_keepouts(report, layout, core, sizes, classes):
    outside = []
    area = 0.0
    for name, component in layout["components"].items():
        if component["place"] is None:
            outside.append(f"{name} unplaced")
            continue
        x, y, _ = component["place"]
        width, height = sizes.get(component["master"], (0.0, 0.0))
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + width > core[2] + 1e-6 or y + height > core[3] + 1e-6:
            outside.append(name)
        if classes.get(component["master"]) == "CORE":
            area += width * height
    report.item("keep-out", not outside,
                f"{len(outside)} instances outside the core" + (f", such as {outside[0]}" if outside else ""))
    width, height = core[2] - core[0], core[3] - core[1]
    print(f"      placed cells   {area:.1f} um2, {100.0 * area / (width * height):.1f}% of the core (taps included)")


def check_macros(report, layout, classes, expected):
    macros = {name: c for name, c in layout["components"].items() if classes.get(c["master"]) == "BLOCK"}
    wrong = []
    for name, component in macros.items():
        orient = component["place"][2] if component["place"] else None
        wanted = [o for pattern, o in expected if re.fullmatch(pattern, name)]
        if not wanted or orient != wanted[0]:
            wrong.append(f"{name} {orient}")
    unmatched = [pattern for pattern, _ in expected if not any(re.fullmatch(pattern, name) for name in macros)]
    report.item("macros", not wrong and not unmatched,
                f"{len(macros)} macros" + (f", wrong or unlisted: {wrong}" if wrong else "")
                + (f", listed but absent: {unmatched}" if unmatched else ""))


def check_pins(report, layout, args):
    die = layout["die"]
    signals = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    edge_x = die[2] if args.pin_edge == "east" else die[0]
    off_edge = [name for name, pin in signals.items()
                if pin["place"] is None or abs(pin["place"][0] - edge_x) > args.edge_tolerance]
    report.item("pin edge", not off_edge,
                f"{len(signals)} pins, {len(off_edge)} off the {args.pin_edge} edge"
                + (f", such as {off_edge[0]}" if off_edge else ""))
    layers = {layer for pin in signals.values() for layer in pin["layers"]}
    report.item("pin layers", layers <= set(args.pin_layers), f"{sorted(layers)}, allowed {args.pin_layers}")
    placed = [pin["place"][1] for pin in signals.values() if pin["place"]]
    if not placed:
        report.item("pin band", False, "no placed pin")
        return
    top, bottom = max(placed), min(placed)
    at_north = die[3] - top <= args.band_margin
    report.item("pin band", at_north and top - bottom <= args.band_length,
                f"{bottom:.2f} to {top:.2f} um, {top - bottom:.2f} um long (at most {args.band_length}), "
                f"{die[3] - top:.2f} um below the north edge (at most {args.band_margin})")
    clock = signals.get(args.clock)
    if clock is None or clock["place"] is None:
        report.item("clock pin", False, f"{args.clock} not found")
        return
    middle = (top + bottom) / 2
    offset = clock["place"][1] - middle
    report.item("clock pin", abs(offset) <= 0.05 * (top - bottom) + 0.2,
                f"{args.clock} at {clock['place'][1]:.2f} um, {offset:+.2f} um from the middle of the band")


def check_layers(report, layout, settings, args):
    top = settings.get("MAX_ROUTING_LAYER")
    report.item("routing layer", top == args.top_layer, f"MAX_ROUTING_LAYER {top}, target {args.top_layer}")
    highest = max((LAYER_ORDER.index(layer) for layer in layout["special_layers"]), default=-1)
    supply_pins = {layer for pin in layout["pins"].values() if pin["use"] in ("POWER", "GROUND")
                   for layer in pin["layers"]}
    report.item("supply layers", 0 <= highest <= LAYER_ORDER.index(args.top_layer)
                and supply_pins == {args.supply_pin_layer},
                f"grid up to {LAYER_ORDER[highest] if highest >= 0 else 'none'}, supply pins on {sorted(supply_pins)}")


def check_chains(report, layout, args):
    components = layout["components"]
    scan = {name for name, c in components.items() if re.match(args.scan_cell, c["master"])}
    plain = [name for name, c in components.items() if re.match(args.plain_flop, c["master"])]
    report.item("full scan", not plain and scan,
                f"{len(scan)} scan flops, {len(plain)} plain flops" + (f", such as {plain[0]}" if plain else ""))

    net_of = {}
    loads = defaultdict(list)
    for net, members in layout["nets"].items():
        for instance, pin in members:
            net_of[(instance, pin)] = net
            loads[net].append((instance, pin))

    def reachable(net):
        seen, frontier = {net}, [net]
        for _ in range(args.max_buffers):
            following = []
            for current in frontier:
                for instance, pin in loads[current]:
                    master = components.get(instance, {}).get("master", "")
                    if instance != "PIN" and PASS_THROUGH.match(master) and pin in ("A",):
                        out = net_of.get((instance, "Y"))
                        if out and out not in seen:
                            seen.add(out)
                            following.append(out)
            frontier = following
        return seen

    visited = set()
    lengths = []
    for index, (scan_in, scan_out) in enumerate(zip(args.scan_in, args.scan_out)):
        net = net_of.get(("PIN", scan_in))
        length, problem = 0, None
        while net is not None and problem is None:
            nets = reachable(net)
            if any(("PIN", scan_out) in loads[n] for n in nets):
                break
            following = [(i, p) for n in nets for i, p in loads[n] if p == "SI" and i in scan]
            if len(following) != 1:
                problem = f"{len(following)} SI pins after {length} flops"
                break
            flop = following[0][0]
            if flop in visited:
                problem = f"{flop} is reached twice"
                break
            visited.add(flop)
            length += 1
            net = net_of.get((flop, "QN"))
        if net is None and problem is None:
            problem = f"broken after {length} flops"
        lengths.append(length)
        report.item(f"chain {index}", problem is None, f"{scan_in} -> {scan_out}: {length} flops"
                    + (f", {problem}" if problem else ""))
    missing = len(scan - visited)
    report.item("chains cover", missing == 0, f"{len(visited)} of {len(scan)} scan flops on the chains")
    if lengths:
        spread = max(lengths) - min(lengths)
        report.item("chain balance", spread <= 1, f"lengths {lengths}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--config", nargs="+", required=True, help="the flow's config.mk and its includes")
    parser.add_argument("--synth-area", required=True, help="synthesis results with an 'area' line")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--utilization", type=float, default=58.0)
    parser.add_argument("--utilization-tolerance", type=float, default=1.0)
    parser.add_argument("--site-width", type=float, default=0.054)
    parser.add_argument("--row-height", type=float, default=0.27)
    parser.add_argument("--pin-edge", choices=["east", "west"], default="east")
    parser.add_argument("--pin-layers", nargs="+", default=["M4", "M6"])
    parser.add_argument("--band-length", type=float, default=20.0, help="longest pin band in um")
    parser.add_argument("--band-margin", type=float, default=2.0, help="largest gap above the band in um")
    parser.add_argument("--edge-tolerance", type=float, default=0.1)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--macro", nargs="*", default=[], help="INSTANCE_REGEX=ORIENT for each macro")
    parser.add_argument("--top-layer", default="M6")
    parser.add_argument("--supply-pin-layer", default="M6")
    parser.add_argument("--scan-in", nargs="+", default=["scan_in[0]", "scan_in[1]"])
    parser.add_argument("--scan-out", nargs="+", default=["scan_out[0]", "scan_out[1]"])
    parser.add_argument("--scan-cell", default=r"SDFH")
    parser.add_argument("--plain-flop", default=r"DFF|DHL|DLL")
    parser.add_argument("--max-buffers", type=int, default=4)
    parser.add_argument("--spare-prefix", help="spare cells, counted in the utilization with the synthesized area")
    args = parser.parse_args()

    try:
        layout = read_def(args.def_file)
        settings = read_config(args.config)
        for key in ("DIE_AREA", "CORE_AREA"):
            if key not in settings:
                raise Unreadable(f"{' '.join(args.config)}: no {key}")
        synth_area = read_synth_area(args.synth_area)
        sizes, classes = read_lef_sizes(args.lef)
        expected = [tuple(entry.split("=", 1)) for entry in args.macro]
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print(f"check_floorplan: FAIL: can't read the inputs: {error}")
        return 2

    report = Report()
    args.sizes = sizes
    try:
        core = check_outline(report, layout, settings, synth_area, args)
    except Unreadable as error:
        print(f"check_floorplan: FAIL: {error}")
        return 2
    check_keepouts(report, layout, core, sizes, classes)
    check_macros(report, layout, classes, expected)
    check_pins(report, layout, args)
    check_layers(report, layout, settings, args)
    check_chains(report, layout, args)
    verdict = "PASS" if report.failures == 0 else "FAIL"
    print(f"check_floorplan: {verdict}: {report.failures} failed items, {args.def_file}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
