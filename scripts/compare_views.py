#!/usr/bin/env python3
"""Compares the hand-off views of two releases of a macro: the abstract must be equal, and the timing views' changes are listed."""

import argparse
import bisect
import re
import sys

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!\']+|[(){}:;,]')
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
SHOWN = 8


class Unreadable(Exception):
    pass


# abstract

def read_lef(path):
    """The macro of a LEF file, with every coordinate in database units."""
    with open(path, encoding="utf-8") as handle:
        text = re.sub(r"#[^\n]*", " ", handle.read())
    words = text.replace(";", " ; ").split()
    units = 1000
    match = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    if match:
        units = int(match.group(1))
    macros = [index for index, word in enumerate(words) if word == "MACRO"]
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, expected one")
    position = macros[0] + 1
    name = words[position]
    macro = {"name": name, "units": units, "attributes": {}, "pins": {}, "obstructions": []}

    def dbu(word):
        return round(float(word) * units)

    def statement(start):
        end = words.index(";", start)
        return words[start:end], end + 1

    def shapes(start, stop_words):
        found = []
        layer = None
        position = start
        while words[position] not in stop_words:
            items, position = statement(position)
            if items[0] == "LAYER":
                layer = " ".join(items[1:])
            elif items[0] in ("RECT", "POLYGON"):
                points = [dbu(word) for word in items[1:] if word != "MASK" and not word.isalpha()]
                if items[0] == "RECT":
                    x1, y1, x2, y2 = points[-4:]
                    points = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
                found.append((layer, items[0], tuple(points)))
            elif items[0] == "VIA":
                found.append((layer, "VIA", tuple(items[1:])))
            else:
                found.append((layer, items[0], tuple(items[1:])))
        return found, position

    while True:
        word = words[position]
        if word == "END" and words[position + 1] == name:
            break
        if word == "PIN":
            pin_name = words[position + 1]
            pin = {"attributes": {}, "shapes": []}
            position += 2
            while not (words[position] == "END" and words[position + 1] == pin_name):
                if words[position] == "PORT":
                    found, position = shapes(position + 1, ("END",))
                    pin["shapes"].extend(found)
                    position += 1
                else:
                    items, position = statement(position)
                    pin["attributes"][items[0]] = " ".join(items[1:])
            pin["shapes"].sort()
            macro["pins"][pin_name] = pin
            position += 2
        elif word == "OBS":
            found, position = shapes(position + 1, ("END",))
            macro["obstructions"].extend(found)
            position += 1
        else:
            items, position = statement(position)
            if items[0] == "SIZE":
                macro["attributes"]["SIZE"] = (dbu(items[1]), dbu(items[3]))
            elif items[0] in ("ORIGIN", "FOREIGN"):
                macro["attributes"][items[0]] = tuple(dbu(word) if re.match(r"^-?[\d.]+$", word) else word
                                                      for word in items[1:])
            else:
                macro["attributes"][items[0]] = " ".join(items[1:])
    macro["obstructions"].sort()
    return macro


def show_shape(shape, units):
    layer, kind, points = shape
    if kind in ("RECT", "POLYGON"):
        return f"{layer} {kind} " + " ".join(f"{value / units:g}" for value in points)
    return f"{layer} {kind} {' '.join(points)}"


def show_shapes(shapes, units):
    if not shapes:
        return "none"
    shown = "; ".join(show_shape(shape, units) for shape in shapes[:3])
    return shown + (f" and {len(shapes) - 3} more" if len(shapes) > 3 else "")


def compare_lef(old, new, names):
    differences = []
    units = old["units"]
    if old["units"] != new["units"]:
        differences.append(f"units: {old['units']} and {new['units']} per micron")
    if old["name"] != new["name"]:
        differences.append(f"macro: {old['name']} and {new['name']}")
    for key in sorted(set(old["attributes"]) | set(new["attributes"])):
        before, after = old["attributes"].get(key), new["attributes"].get(key)
        if before != after:
            differences.append(f"{key}: {before} in {names[0]}, {after} in {names[1]}")
    for name in sorted(set(old["pins"]) - set(new["pins"])):
        differences.append(f"pin {name}: only in {names[0]}")
    for name in sorted(set(new["pins"]) - set(old["pins"])):
        differences.append(f"pin {name}: only in {names[1]}")
    for name in sorted(set(old["pins"]) & set(new["pins"])):
        before, after = old["pins"][name], new["pins"][name]
        for key in sorted(set(before["attributes"]) | set(after["attributes"])):
            if before["attributes"].get(key) != after["attributes"].get(key):
                differences.append(f"pin {name} {key}: {before['attributes'].get(key)} in {names[0]}, "
                                   f"{after['attributes'].get(key)} in {names[1]}")
        if before["shapes"] != after["shapes"]:
            lost = [shape for shape in before["shapes"] if shape not in after["shapes"]]
            gained = [shape for shape in after["shapes"] if shape not in before["shapes"]]
            differences.append(f"pin {name} shapes: {show_shapes(lost, units)} in {names[0]}, "
                               f"{show_shapes(gained, units)} in {names[1]}")
    if old["obstructions"] != new["obstructions"]:
        lost = [shape for shape in old["obstructions"] if shape not in new["obstructions"]]
        gained = [shape for shape in new["obstructions"] if shape not in old["obstructions"]]
        layers = sorted({shape[0] for shape in lost + gained})
        differences.append(f"obstructions on {', '.join(layers)}: {len(lost)} shapes only in {names[0]}, "
                           f"{len(gained)} only in {names[1]}, such as "
                           + show_shape((lost + gained)[0], units))
    return differences


# timing views

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path}: unexpected end of file")
        position += 1
        return tokens[position - 1]

    def body(group):
        while True:
            name = take()
            if name == "}":
                return group
            following = take()
            if following == ":":
                value = []
                while tokens[position] not in (";", "}"):
                    value.append(take())
                if tokens[position] == ";":
                    take()
                group.attributes[name] = " ".join(value).strip('"')
            elif following == "(":
                arguments = []
                while tokens[position] != ")":
                    token = take()
                    if token != ",":
                        arguments.append(token.strip('"'))
                take()
                if tokens[position] == "{":
                    take()
                    group.groups.append(body(Group(name, arguments)))
                else:
                    if tokens[position] == ";":
                        take()
                    group.complex.setdefault(name, []).append(arguments)
            else:
                raise Unreadable(f"{path}: unexpected '{following}' after '{name}' (token {position})")

    if take() != "library" or take() != "(":
        raise Unreadable(f"{path}: no library group")
    name = take().strip('"')
    take()
    take()
    try:
        library = body(Group("library", [name]))
    except IndexError:
        raise Unreadable(f"{path}: unexpected end of file") from None
    if position != len(tokens):
        raise Unreadable(f"{path}: text after the library group (token {position} of {len(tokens)})")
    return library


def numbers(text):
    return [float(value) for value in text.replace('"', " ").replace(",", " ").split()]


def read_table(table, templates):
    template = templates.get(table.arguments[0] if table.arguments else "scalar")
    indices = []
    for key in ("index_1", "index_2"):
        if key in table.complex:
            indices.append(numbers(table.complex[key][0][0]))
        elif template is not None and key in template:
            indices.append(template[key])
    values = [numbers(row) for row in table.complex.get("values", [[]])[0]]
    if not values:
        raise Unreadable(f"table {table.kind} has no values")
    return indices, values


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


def lookup(table, first, second):
    indices, values = table
    if len(values) == 1 and len(values[0]) == 1:
        return values[0][0]
    if len(indices) == 1:
        return interpolate(indices[0], values[0], first)
    rows = [interpolate(indices[1], row, second) for row in values]
    return interpolate(indices[0], rows, first)


def table_difference(old, new):
    """Largest change from the old table to the new, with its sign, at the points of both grids within the common
    range."""
    if old[0] == new[0]:
        return max((b - a for row_old, row_new in zip(old[1], new[1]) for a, b in zip(row_old, row_new)), key=abs)
    if len(old[0]) != len(new[0]):
        return float("inf")
    axes = []
    for axis_old, axis_new in zip(old[0], new[0]):
        low, high = max(axis_old[0], axis_new[0]), min(axis_old[-1], axis_new[-1])
        axes.append(sorted({point for point in axis_old + axis_new if low <= point <= high}) or [low])
    while len(axes) < 2:
        axes.append([0.0])
    return max((lookup(new, first, second) - lookup(old, first, second) for first in axes[0] for second in axes[1]),
               key=abs)


def liberty_view(path):
    library = read_liberty(path)
    unit = library.attributes.get("time_unit", "1ns")
    match = re.match(r"^(\d+(?:\.\d+)?)(ps|ns)$", unit)
    if not match:
        raise Unreadable(f"{path}: time unit {unit}")
    picoseconds = float(match.group(1)) * (1000.0 if match.group(2) == "ns" else 1.0)
    templates = {}
    for template in library.children("lu_table_template"):
        templates[template.arguments[0]] = {key: numbers(value[0][0]) for key, value in template.complex.items()
                                            if key.startswith("index_")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, expected one")
    cell = cells[0]
    pins = {}
    arcs = {}
    members = [(pin, pin.arguments[0]) for pin in cell.children("pin")]
    for bus in cell.children("bus"):
        members.extend((pin, pin.arguments[0]) for pin in bus.children("pin"))
        if not bus.children("pin"):
            members.append((bus, bus.arguments[0]))
    for pin, name in members:
        pins[name] = {"direction": pin.attributes.get("direction"),
                      "capacitance": float(pin.attributes.get("capacitance", "0"))}
        for timing in pin.children("timing"):
            key = (name, timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", ""),
                   timing.attributes.get("timing_sense", ""), "early" if "sdf_cond" in timing.attributes else "late")
            if key in arcs:
                raise Unreadable(f"{path}: arc {key} twice")
            arcs[key] = {table.kind: read_table(table, templates) for table in timing.groups if table.kind in TABLES}
    leakage = cell.attributes.get("cell_leakage_power")
    return {"picoseconds": picoseconds, "area": float(cell.attributes.get("area", "nan")),
            "leakage": float(leakage) if leakage is not None else None, "pins": pins, "arcs": arcs}


def show_arc(key):
    pin, related, kind, sense, group = key
    return f"{related or '-'} -> {pin} {kind}{' ' + sense if sense else ''} ({group})"


def compare_liberty(corner, old, new, tolerance_ps, capacitance_tolerance, names):
    details = []
    interface = 0
    pins_old, pins_new = set(old["pins"]), set(new["pins"])
    for name in sorted(pins_old ^ pins_new):
        if interface < SHOWN:
            details.append(f"{corner}: pin {name} only in {names[0] if name in pins_old else names[1]}")
        interface += 1
    capacitance = 0
    for name in sorted(pins_old & pins_new):
        before, after = old["pins"][name], new["pins"][name]
        if before["direction"] != after["direction"]:
            if interface < SHOWN:
                details.append(f"{corner}: pin {name} {before['direction']} in {names[0]}, "
                               f"{after['direction']} in {names[1]}")
            interface += 1
        if abs(before["capacitance"] - after["capacitance"]) > capacitance_tolerance:
            capacitance += 1
            if capacitance <= SHOWN:
                details.append(f"{corner}: pin {name} capacitance {before['capacitance']:g} -> {after['capacitance']:g}")
    if capacitance > SHOWN:
        details.append(f"{corner}: {capacitance - SHOWN} more pin capacitances beyond the tolerance")
    arcs_old, arcs_new = set(old["arcs"]), set(new["arcs"])
    for key in sorted(arcs_old ^ arcs_new):
        if interface < SHOWN:
            details.append(f"{corner}: arc {show_arc(key)} only in {names[0] if key in arcs_old else names[1]}")
        interface += 1
    if interface > SHOWN:
        details.append(f"{corner}: {interface - SHOWN} more pins or arcs in one release only")
    changed = []
    for key in sorted(arcs_old & arcs_new):
        for kind in sorted(set(old["arcs"][key]) | set(new["arcs"][key])):
            if kind not in old["arcs"][key] or kind not in new["arcs"][key]:
                changed.append((float("inf"), key, kind))
                continue
            difference = table_difference(old["arcs"][key][kind], new["arcs"][key][kind])
            if abs(difference) * old["picoseconds"] > tolerance_ps:
                changed.append((difference * old["picoseconds"], key, kind))
    changed.sort(key=lambda item: -abs(item[0]))
    for difference, key, kind in changed[:SHOWN]:
        shown = "table missing" if difference == float("inf") else f"{difference:+.2f} ps"
        details.append(f"{corner}: {show_arc(key)} {kind}: {shown}")
    if len(changed) > SHOWN:
        details.append(f"{corner}: {len(changed) - SHOWN} more tables beyond the tolerance")
    if old["leakage"] is None and new["leakage"] is None:
        leakage = "none given"
    elif old["leakage"] is None or new["leakage"] is None:
        leakage = "given in one only"
    else:
        leakage = f"{new['leakage'] - old['leakage']:+.4g}"
    row = (corner, f"{len(pins_old)}/{len(pins_new)}", f"{len(arcs_old)}/{len(arcs_new)}",
           str(len(arcs_old - arcs_new)), str(len(arcs_new - arcs_old)), str(len(changed)),
           "-" if not changed else ("missing" if changed[0][0] == float("inf") else f"{changed[0][0]:.2f}"),
           str(capacitance), f"{new['area'] - old['area']:+.3f}", leakage)
    return row, details, interface


def main():
    global SHOWN
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exit status 0 when the abstracts are equal and the timing views have the "
                                            "same pins and arcs, 1 when not, 2 when a file can't be read.")
    parser.add_argument("--lef", nargs=2, required=True, metavar=("OLD", "NEW"))
    parser.add_argument("--lib", nargs=3, action="append", default=[], metavar=("CORNER", "OLD", "NEW"))
    parser.add_argument("--tolerance-ps", type=float, default=1.0, help="timing difference listed beyond this")
    parser.add_argument("--capacitance-tolerance", type=float, default=0.001, help="in the views' capacitance unit")
    parser.add_argument("--names", nargs=2, default=["old", "new"], metavar=("OLD", "NEW"))
    parser.add_argument("--shown", type=int, default=8, help="timing tables listed by corner")
    args = parser.parse_args()
    SHOWN = args.shown
    names = args.names

    try:
        old_lef, new_lef = read_lef(args.lef[0]), read_lef(args.lef[1])
        libraries = [(corner, liberty_view(old), liberty_view(new)) for corner, old, new in args.lib]
    except (OSError, Unreadable, ValueError, IndexError, KeyError) as error:
        print(f"compare_views: FAIL: can't read the views: {error}")
        return 2

    differences = compare_lef(old_lef, new_lef, names)
    print(f"abstract {old_lef['name']}: {len(old_lef['pins'])} pins in {names[0]}, {len(new_lef['pins'])} in {names[1]}, "
          f"{len(old_lef['obstructions'])} and {len(new_lef['obstructions'])} obstruction shapes")
    for line in differences[:20]:
        print(f"  {line}")
    if len(differences) > 20:
        print(f"  {len(differences) - 20} more differences")
    print(f"LEF {'equal' if not differences else f'differs in {len(differences)} items'}")

    interface = 0
    if libraries:
        header = ("corner", "pins", "arcs", "lost", "added", f"tables >{args.tolerance_ps:g} ps", "worst ps",
                  "pin caps", "area um2", "leakage")
        rows = [header]
        details = []
        for corner, old, new in libraries:
            row, found, count = compare_liberty(corner, old, new, args.tolerance_ps, args.capacitance_tolerance, names)
            rows.append(row)
            details.extend(found)
            interface += count
        widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
        print(f"Liberty, {names[0]} against {names[1]} (pins and arcs given as {names[0]}/{names[1]})")
        for row in rows:
            print("  " + "  ".join(value.rjust(width) if index else value.ljust(width)
                                   for index, (value, width) in enumerate(zip(row, widths))))
        for line in details:
            print(f"  {line}")
        print(f"Liberty {'same pins and arcs' if not interface else f'differs in {interface} pins or arcs'}")

    verdict = "PASS" if not differences and not interface else "FAIL"
    print(f"compare_views: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
