#!/usr/bin/env python3
# ============================================================================
# compact_design.py
# Design description of a release 3.0 level
# ============================================================================
"""Points a grade design description at release 3.0's layout settings.

grade_design.py has already moved the sources into the release's copy, set
the grade's period and named release 2.1's constraints, which release 3.0
keeps. Only the flow settings differ.
"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()
    if not os.path.isfile(args.config):
        sys.exit(f"{args.design}: no layout settings {args.config}")

    with open(args.design) as handle:
        design = json.load(handle)
    if "flow" not in design or "config" not in design["flow"]:
        sys.exit(f"{args.design}: no flow section to point at {args.config}")
    design["flow"]["config"] = args.config

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
