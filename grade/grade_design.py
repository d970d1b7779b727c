#!/usr/bin/env python3
# ============================================================================
# grade_design.py
# Design description of a 150 MHz grade level
# ============================================================================
"""Rewrites a copied design description for the speed grade.

Source paths point into the grade's own copy, the core clock takes the
grade's period (which sign-off also gives every bench run), and the flow
section names the grade's settings and constraints.
"""

import argparse
import json
import sys

RELEASED = ("rtl/", "model/", "tb/")


def moved(path, old, new):
    if path.startswith(old + "/"):
        return new + path[len(old):]
    if path.startswith(RELEASED):
        return new + "/" + path
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--sources", nargs=2, required=True, metavar=("OLD", "NEW"))
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--level", required=True)
    args = parser.parse_args()
    old, new = args.sources

    with open(args.design) as handle:
        design = json.load(handle)

    design["files"] = [moved(path, old, new) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, old, new) for path in bench["files"]]

    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        sys.exit(f"{args.design}: expected one core_clk clock, found {len(clocks)}")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period

    design["flow"]["config"] = f"flow/{args.level}/config.mk"
    design["flow"]["sdc"] = [f"constraints/{args.level}.func.sdc"]

    left = [path for path in design["files"] + bench["files"] if path.startswith(RELEASED)]
    if left:
        sys.exit(f"{args.design}: paths outside the grade's copy: {left}")

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
