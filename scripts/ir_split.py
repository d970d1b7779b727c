#!/usr/bin/env python3
# ============================================================================
# ir_split.py
# Summed static IR drop of the partition and top
# ============================================================================

import argparse
import json
import sys


def cannot_run(message):
    print(f"FAIL ir split: cannot run: {message}")
    sys.exit(2)


def level_drop(level, path):
    try:
        with open(path) as report:
            data = json.load(report)
    except (OSError, ValueError) as error:
        cannot_run(f"{path}: {error}")
    # A configuration of its own, such as an ECO's, names the same top
    design = data.get("top", data.get("name"))
    if design != level:
        cannot_run(f"{path} is the report of {design!r}, not {level}")
    drop = data.get("figures", {}).get("ir_drop_pct")
    if isinstance(drop, bool) or not isinstance(drop, (int, float)):
        cannot_run(f"{path} has no ir_drop_pct figure")
    return float(drop)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="summed drop, percent of the supply")
    parser.add_argument("reports", nargs="+", metavar="LEVEL=REPORT")
    arguments = parser.parse_args()

    drops = {}
    for entry in arguments.reports:
        level, separator, path = entry.partition("=")
        if not separator or not level or not path:
            cannot_run(f"argument {entry!r} is not LEVEL=REPORT")
        drops[level] = level_drop(level, path)

    # The levels' drops add, because the partition's grid hangs from the top's.
    total = sum(drops.values())
    verdict = "PASS" if total <= arguments.limit else "FAIL"
    terms = " + ".join(f"{level} {drop:.2f}%" for level, drop in drops.items())
    print(f"{verdict} ir split: {terms} = {total:.2f}% (limit {arguments.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
