#!/usr/bin/env python3
"""Reads the die of a DEF and judges how near to square it is."""

import argparse
import re
import sys

DIEAREA = re.compile(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exit status 0 within the limit, 1 outside it, 2 when the DEF can't be read.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--aspect-limit", type=float, default=1.1, help="long side over short side, at most")
    args = parser.parse_args()

    try:
        text = open(args.def_file, encoding="utf-8").read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = DIEAREA.search(text)
        if not units or not die:
            raise ValueError(f"{args.def_file}: no units or no rectangular DIEAREA")
    except (OSError, ValueError) as error:
        print(f"outline: FAIL: {error}")
        return 2

    scale = float(units.group(1))
    left, bottom, right, top = (int(value) / scale for value in die.groups())
    width, height = right - left, top - bottom
    if width <= 0 or height <= 0:
        print(f"outline: FAIL: empty die {width:.3f} x {height:.3f} um")
        return 2

    aspect = max(width, height) / min(width, height)
    verdict = "PASS" if aspect <= args.aspect_limit else "FAIL"
    print(f"outline: {verdict}: {width:.3f} x {height:.3f} um, {width * height:,.0f} um2, "
          f"aspect {aspect:.3f}, limit {args.aspect_limit:g}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
