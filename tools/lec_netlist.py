#!/usr/bin/env python3
"""Writes a copy of a flat gate netlist without some output ports, for eqcheck."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--remove-port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist, encoding="utf-8") as handle:
        text = handle.read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        print(f"lec_netlist: no module header in {args.netlist}")
        return 2
    for port in args.remove_port:
        ports = [name.strip() for name in header.group(1).split(",")]
        if port not in ports:
            print(f"lec_netlist: {args.netlist} has no port {port}")
            return 2
        kept = ",\n    ".join(name for name in ports if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        text, declarations = re.subn(rf"^\s*output\s+(\[\d+:\d+\]\s+)?{re.escape(port)}\s*;\n", "", text, flags=re.M)
        text = re.sub(rf"\.(\w+)\(\s*{re.escape(port)}(\[\d+\])?\s*\)", r".\1()", text)
        if declarations != 1:
            print(f"lec_netlist: {port} is declared {declarations} times")
            return 2
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    with open(args.copy, "w", encoding="utf-8") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
