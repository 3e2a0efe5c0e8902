#!/usr/bin/env python3
"""Reports the static drop at each SRAM's supply pins from the sign-off run's voltage files."""

import argparse
import csv
import os
import re
import sys


def read_voltages(path, pattern):
    found = {}
    with open(path, newline="", encoding="utf-8") as handle:
        rows = csv.DictReader(handle)
        if not rows.fieldnames or "Instance" not in rows.fieldnames or "Voltage" not in rows.fieldnames:
            raise ValueError(f"{path}: no Instance and Voltage columns")
        for row in rows:
            if pattern.search(row["Instance"]):
                voltage = float(row["Voltage"])
                name = row["Instance"]
                found[name] = min(found.get(name, voltage), voltage) if "VDD" in os.path.basename(path) \
                    else max(found.get(name, voltage), voltage)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exit status 0 within the limit, 1 over it, 2 when a file can't be read.")
    parser.add_argument("--ir-dir", required=True, help="the ir folder of a sign-off run")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage, V")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--macros", type=int, default=7, help="SRAMs expected")
    parser.add_argument("--pattern", default=r"\.u_macro$", help="instance names of the SRAMs")
    args = parser.parse_args()

    pattern = re.compile(args.pattern)
    try:
        power = read_voltages(os.path.join(args.ir_dir, "VDD.voltage.csv"), pattern)
        ground = read_voltages(os.path.join(args.ir_dir, "VSS.voltage.csv"), pattern)
    except (OSError, ValueError) as error:
        print(f"ir_columns: FAIL: {error}")
        return 2
    if len(power) != args.macros or len(ground) != args.macros:
        print(f"ir_columns: FAIL: {len(power)} SRAMs on VDD and {len(ground)} on VSS, expected {args.macros}")
        return 2

    worst = 0.0
    print(f"{'SRAM':<24} {'VDD mV':>8} {'VSS mV':>8} {'worst %':>8}")
    for name in sorted(power):
        drop_power = 1000.0 * (args.supply - power[name])
        drop_ground = 1000.0 * ground.get(name, float("inf"))
        share = 100.0 * max(drop_power, drop_ground) / (1000.0 * args.supply)
        worst = max(worst, share)
        print(f"{name:<24} {drop_power:8.2f} {drop_ground:8.2f} {share:8.2f}")
    verdict = "PASS" if worst <= args.limit_pct else "FAIL"
    print(f"ir_columns: {verdict}: worst drop at an SRAM {worst:.2f}% of {args.supply} V, limit {args.limit_pct}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
