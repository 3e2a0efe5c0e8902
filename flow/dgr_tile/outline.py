#!/usr/bin/env python3
"""Prints the tile's DIE_AREA and CORE_AREA for the flow as a make include."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "dgr_top"))
import floorplan  # noqa: E402

NM = 1000

SITE_NAME = "asap7sc7p5t"
CORE_MARGIN = 1080
UTILIZATION = 58.0


class Unreadable(Exception):
    pass


def read_size(path, keyword, name):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    body = re.search(r"^\s*%s\s+%s\b(.*?)^\s*END\s+%s\b" % (keyword, re.escape(name), re.escape(name)), text, re.S | re.M)
    if body is None:
        raise Unreadable("no %s %s in %s" % (keyword, name, path))
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    if size is None:
        raise Unreadable("%s %s has no SIZE" % (keyword, name))
    return round(float(size.group(1)) * NM), round(float(size.group(2)) * NM)


def read_area(path):
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "area":
                return float(words[1])
    raise Unreadable("%s: no area line" % path)


def derive(platform_dir, synth_results, utilization):
    cell_lef = os.path.join(platform_dir, "lef", "asap7sc7p5t_28_R_1x_220121a.lef")
    site_width, row_height = read_size(cell_lef, "SITE", SITE_NAME)
    area = read_area(synth_results)

    # The block height is set by the west SRAM column, and four tile rows
    # share it with channels A, B and C. The core stays on the row grid.
    highest = floorplan.tile_height_limit(platform_dir)
    height = 2 * CORE_MARGIN + (highest - 2 * CORE_MARGIN) // row_height * row_height
    if height <= 2 * CORE_MARGIN:
        raise Unreadable("no tile height on the row grid under %.3f um" % (highest / NM))

    core_height = height - 2 * CORE_MARGIN
    if core_height % row_height:
        raise Unreadable("core margin %d nm is off the row grid" % CORE_MARGIN)
    core_area = area * NM * NM / (utilization / 100.0)
    core_width = math.ceil(core_area / core_height / site_width) * site_width
    width = core_width + 2 * CORE_MARGIN

    return {
        "die": (0, 0, width, height),
        "core": (CORE_MARGIN, CORE_MARGIN, width - CORE_MARGIN, height - CORE_MARGIN),
        "highest": highest,
        "area": area,
        "utilization": 100.0 * area * NM * NM / (core_width * core_height),
    }


def microns(values):
    return " ".join(("%.3f" % (value / NM)).rstrip("0").rstrip(".") for value in values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--synth-results", required=True, help="synthesis results with an 'area' line")
    parser.add_argument("--utilization", type=float, default=UTILIZATION)
    arguments = parser.parse_args()
    try:
        outline = derive(arguments.platform_dir, arguments.synth_results, arguments.utilization)
    except (OSError, ValueError, Unreadable) as error:
        print("outline: %s" % error, file=sys.stderr)
        return 1

    die, core = outline["die"], outline["core"]
    print("# tile height %s um, at most %s um in the block's height" % (microns([die[3]]), microns([outline["highest"]])))
    print("# synthesized %.1f um2 is %.2f%% of the core" % (outline["area"], outline["utilization"]))
    print("export DIE_AREA = %s" % microns(die))
    print("export CORE_AREA = %s" % microns(core))
    return 0


if __name__ == "__main__":
    sys.exit(main())
