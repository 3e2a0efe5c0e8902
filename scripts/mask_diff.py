#!/usr/bin/env python3
"""Compares two GDS files of one top cell layer by layer, cell by cell, and lists the layers that differ."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

PURPOSES = ("drawing", "pin", "label", "net", "blockage")


class Unreadable(Exception):
    pass


# layer names from the kit's layer properties

def read_layer_names(path):
    """{(layer, datatype): (mask, name)}, where mask is the layer's name without its purpose."""
    if not os.path.isfile(path):
        raise Unreadable(f"no layer properties {path}")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        label = (entry.findtext("name") or "").split()
        numbers = source.split("@")[0].split("/")
        if len(numbers) != 2 or not all(part.strip().isdigit() for part in numbers):
            continue
        key = (int(numbers[0]), int(numbers[1]))
        # names read "19 / 0 M1 drawing"
        words = label[3:] if len(label) > 3 and label[1] == "/" else label
        if not words:
            continue
        purpose = words[-1].lower() if len(words) > 1 and words[-1].lower() in PURPOSES else ""
        mask = " ".join(words[:-1] if purpose else words)
        names[key] = (mask, mask if purpose in ("drawing", "") else f"{mask} {purpose}")
    if not names:
        raise Unreadable(f"{path}: no layers")
    return names


def add_stream_names(names, path):
    """Layers that the layer properties leave out, from the layer map of the technology's DEF reader."""
    if not os.path.isfile(path):
        raise Unreadable(f"no technology {path}")
    for entry in ElementTree.parse(path).getroot().iter("layer-map"):
        text = entry.text or ""
        for item in re.findall(r"'([^']*)'", text):
            name, _, numbers = item.partition(":")
            layer, _, datatype = numbers.strip().partition("/")
            if not (layer.isdigit() and datatype.isdigit()):
                continue
            key = (int(layer), int(datatype))
            if key not in names:
                name = name.strip()
                names[key] = (name.split(".")[0], name)


def layer_name(names, key):
    return names.get(key, (f"{key[0]}/{key[1]}", f"{key[0]}/{key[1]}"))


# one layout

class Side:
    def __init__(self, db, path, top_name):
        if not os.path.isfile(path):
            raise Unreadable(f"no GDS {path}")
        self.db = db
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        tops = [cell.name for cell in self.layout.top_cells()]
        if top_name:
            if self.layout.cell(top_name) is None:
                raise Unreadable(f"{path}: no cell {top_name}")
            self.top = self.layout.cell(top_name)
        elif len(tops) == 1:
            self.top = self.layout.cell(tops[0])
        else:
            raise Unreadable(f"{path}: {len(tops)} top cells ({' '.join(tops[:5])}), name one with --top")
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.placements = self.count_placements()
        self.text_layers = set()
        for name in self.placements:
            cell = self.layout.cell(name)
            for key, index in self.layers.items():
                if key not in self.text_layers and not db.Texts(cell.shapes(index)).is_empty():
                    self.text_layers.add(key)

    def count_placements(self):
        """How often each cell under the top is placed in it."""
        count = defaultdict(int)
        count[self.top.cell_index()] = 1
        called = set(self.top.called_cells()) | {self.top.cell_index()}
        for index in self.layout.each_cell_top_down():
            if index not in called or not count[index]:
                continue
            for inst in self.layout.cell(index).each_inst():
                count[inst.cell_index] += count[index] * inst.cell_inst.size()
        return {self.names[index]: number for index, number in count.items() if number}

    def cell(self, name):
        return self.layout.cell(name)

    def instances(self, cell):
        """Child instances of a cell by child name, transform and array, with their count."""
        found = Counter()
        arrays = {}
        for inst in cell.each_inst():
            array = inst.cell_inst
            key = (self.names[inst.cell_index], str(array.cplx_trans),
                   str(array.a), str(array.b), array.na, array.nb) if array.is_regular_array() \
                else (self.names[inst.cell_index], str(array.cplx_trans))
            found[key] += 1
            arrays[key] = array
        return found, arrays

    def own_region(self, cell, key):
        index = self.layers.get(key)
        if index is None:
            return self.db.Region(), []
        shapes = cell.shapes(index)
        texts = sorted((shape.text_string, str(shape.text_trans)) for shape in shapes.each(self.db.Shapes.STexts))
        return self.db.Region(shapes), texts

    def flat_region(self, cell, key):
        index = self.layers.get(key)
        if index is None:
            return self.db.Region(), []
        region = self.db.Region(self.layout.begin_shapes(cell, index))
        if key not in self.text_layers:
            return region, []
        texts = sorted((text.string, text.x, text.y) for text in self.db.Texts(self.layout.begin_shapes(cell, index)).each())
        return region, texts

    def shape_counts(self):
        counts = Counter()
        for name, number in self.placements.items():
            cell = self.layout.cell(name)
            for key, index in self.layers.items():
                counts[key] += cell.shapes(index).size() * number
        return counts


class Difference:
    def __init__(self):
        self.area = 0.0
        self.cells = set()
        self.shapes = False

    def add(self, name, xor, texts_differ, scale):
        self.area += xor.area() * scale
        self.cells.add(name)
        self.shapes = self.shapes or not xor.is_empty()


def compare_cell(name, side_a, side_b, keys, differences, notes, scale):
    cell_a, cell_b = side_a.cell(name), side_b.cell(name)
    placed = max(side_a.placements.get(name, 0), side_b.placements.get(name, 0))

    # own shapes
    for key in keys:
        region_a, texts_a = side_a.own_region(cell_a, key)
        region_b, texts_b = side_b.own_region(cell_b, key)
        if region_a.is_empty() and region_b.is_empty() and not texts_a and not texts_b:
            continue
        xor = region_a ^ region_b
        if not xor.is_empty() or texts_a != texts_b:
            differences[key].add(name, xor, texts_a != texts_b, scale * placed)

    # child instances: the ones in one layout only are flattened and compared
    found_a, arrays_a = side_a.instances(cell_a)
    found_b, arrays_b = side_b.instances(cell_b)
    only_a, only_b = found_a - found_b, found_b - found_a
    if not only_a and not only_b:
        return
    count_a, count_b = sum(only_a.values()), sum(only_b.values())
    notes.append(f"{name}: {count_a} instance{'s' * (count_a != 1)} in A only, {count_b} in B only, "
                 f"cell placed {placed} time{'s' * (placed != 1)}")
    scratch = []
    for side, only, arrays in ((side_a, only_a, arrays_a), (side_b, only_b, arrays_b)):
        holder = side.layout.create_cell(f"{name}$mask_diff")
        for key, number in only.items():
            for _ in range(number):
                holder.insert(arrays[key])
        scratch.append(holder)
    for key in keys:
        region_a, texts_a = side_a.flat_region(scratch[0], key)
        region_b, texts_b = side_b.flat_region(scratch[1], key)
        xor = region_a ^ region_b
        if not xor.is_empty() or texts_a != texts_b:
            differences[key].add(name, xor, texts_a != texts_b, scale * placed)
    side_a.layout.delete_cell(scratch[0].cell_index())
    side_b.layout.delete_cell(scratch[1].cell_index())


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="GDS A, the start")
    parser.add_argument("final", help="GDS B, the result")
    parser.add_argument("--allowed", nargs="*", default=[], help="layers that may differ (M1 V1 M2 ...)")
    parser.add_argument("--report", help="file for the table")
    parser.add_argument("--top", help="top cell, when a file has more than one")
    parser.add_argument("--layer-properties", default=os.path.join(platform, "KLayout", "asap7.lyp"))
    parser.add_argument("--technology", default=os.path.join(platform, "KLayout", "asap7.lyt"))
    args = parser.parse_args()

    started = time.time()
    try:
        import klayout.db as db
        names = read_layer_names(args.layer_properties)
        add_stream_names(names, args.technology)
        side_a = Side(db, args.start, args.top)
        side_b = Side(db, args.final, args.top or side_a.top.name)
        if side_a.top.name != side_b.top.name:
            raise Unreadable(f"top cells differ: {side_a.top.name}, {side_b.top.name}")
        if abs(side_a.layout.dbu - side_b.layout.dbu) > 1e-12:
            raise Unreadable(f"database units differ: {side_a.layout.dbu}, {side_b.layout.dbu}")
    except (Unreadable, ImportError, RuntimeError, OSError, ElementTree.ParseError) as error:
        print(f"FAIL mask diff cannot run: {error}")
        print("mask diff: FAIL")
        return 2
    read = time.time() - started

    keys = sorted(set(side_a.layers) | set(side_b.layers))
    scale = side_a.layout.dbu ** 2
    differences = defaultdict(Difference)
    notes = []
    common = sorted(set(side_a.placements) & set(side_b.placements))
    for name in common:
        compare_cell(name, side_a, side_b, keys, differences, notes, scale)
    only_cells = sorted(set(side_a.placements) ^ set(side_b.placements))

    counts_a, counts_b = side_a.shape_counts(), side_b.shape_counts()
    allowed = set(args.allowed)
    rows = []
    listed, refused = [], []
    for key in sorted(keys, key=lambda key: (layer_name(names, key)[1], key)):
        mask, name = layer_name(names, key)
        difference = differences.get(key)
        if difference and difference.cells:
            verdict = "differs" if mask in allowed else "differs, not allowed"
            if not difference.shapes:
                verdict += ", texts only"
            (listed if mask in allowed else refused).append(name)
        else:
            verdict = "same"
        area = difference.area if difference else 0.0
        rows.append((name, f"{key[0]}/{key[1]}", counts_a[key], counts_b[key], area, verdict,
                     sorted(difference.cells) if difference else []))

    lines = [f"A {args.start}", f"B {args.final}",
             f"top {side_a.top.name}, {len(common)} cells in both compared once each, "
             f"{len(only_cells)} in one only",
             f"allowed to differ: {' '.join(args.allowed) or 'none'}", ""]
    width = max(len(row[0]) for row in rows)
    lines.append(f"{'layer':<{width}}  {'gds':>7}  {'shapes A':>10}  {'shapes B':>10}  {'diff um2':>12}  result")
    for name, gds, count_a, count_b, area, verdict, cells in rows:
        where = f" ({', '.join(cells[:3])}{', ...' if len(cells) > 3 else ''})" if cells else ""
        lines.append(f"{name:<{width}}  {gds:>7}  {count_a:>10}  {count_b:>10}  {area:>12.4f}  {verdict}{where}")
    lines.append("")
    lines.append("Shape counts include every placement. The differing area is the XOR of the merged shapes of each "
                 "differing cell, times the cell's placements.")
    lines += notes[:20]
    if len(notes) > 20:
        lines.append(f"... {len(notes) - 20} more cells with differing instances")
    if only_cells:
        lines.append(f"cells in one layout only: {' '.join(only_cells[:10])}{' ...' if len(only_cells) > 10 else ''}")
    lines.append(f"layers that differ: {' '.join(listed + refused) or 'none'}")
    text = "\n".join(lines) + "\n"

    print(text, end="")
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w", encoding="utf-8") as handle:
            handle.write(text)
    print(f"read in {read:.1f} s, compared in {time.time() - started - read:.1f} s")
    if refused:
        print(f"mask diff: FAIL (not allowed: {' '.join(refused)})")
        return 1
    print(f"mask diff: PASS ({len(listed)} layer{'s' * (len(listed) != 1)} differ{'s' * (len(listed) == 1)}, all allowed)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL mask diff stopped: {type(error).__name__}: {error}")
        print("mask diff: FAIL")
        sys.exit(2)
