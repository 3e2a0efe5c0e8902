#!/usr/bin/env python3
"""Checks that a speed grade's limits are the locked limits of its level with only clk's functional period changed."""

import argparse
import difflib
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--locked", required=True, help="the level's locked limits")
    parser.add_argument("--grade", required=True, help="the grade's limits")
    parser.add_argument("--period-ns", type=float, required=True, help="the grade's period of clk in mode func")
    args = parser.parse_args()
    try:
        with open(args.locked, encoding="utf-8") as handle:
            locked_text = handle.read()
        with open(args.grade, encoding="utf-8") as handle:
            grade_text = handle.read()
        locked = tomllib.loads(locked_text)
        grade = tomllib.loads(grade_text)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"grade_limits: FAIL: {error}")
        return 2

    changed = [line for line in difflib.unified_diff(locked_text.splitlines(), grade_text.splitlines(), lineterm="", n=0)
               if line[:1] in "+-" and not line.startswith(("+++", "---"))]
    for line in changed:
        print(f"  {line}")

    problems = []
    clocks = [clock for clock in locked.get("timing", {}).get("clock", [])
              if clock.get("name") == ["clk"] and clock.get("modes") == ["func"]]
    if len(clocks) != 1:
        problems.append(f"{args.locked} has {len(clocks)} entries for clk in func, not 1")
    else:
        clocks[0]["period_ns"] = args.period_ns
        if grade != locked:
            problems.append("the grade differs from the locked limits in more than clk's period in func")
    if len(changed) != 2:
        problems.append(f"{len(changed)} lines differ, not one line each way")

    if problems:
        for problem in problems:
            print(f"grade_limits: FAIL: {problem}")
        return 1
    print(f"grade_limits: PASS: {args.grade} is {args.locked} with clk at {args.period_ns} ns in func")
    return 0


if __name__ == "__main__":
    sys.exit(main())
