#!/usr/bin/env python3
# ============================================================================
# write_job.py
# Job file of one eqcheck proof
# ============================================================================

import argparse
import os
import sys


def quoted(text):
    return "'" + text.replace("'", "''") + "'"


def listed(items):
    return "[" + ", ".join(quoted(item) for item in items) + "]"


def pairs(words, option):
    result = []
    for word in words:
        name, sign, value = word.partition("=")
        if not sign or not name or not value:
            sys.exit(f"write_job: {option} {word} is not NAME=VALUE")
        result.append((name, value))
    return result


parser = argparse.ArgumentParser(description="Write the job file of one eqcheck proof.")
parser.add_argument("--top", required=True)
parser.add_argument("--golden", nargs="+", required=True)
parser.add_argument("--candidate", nargs="+", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--clock", nargs="+", required=True)
parser.add_argument("--constant", nargs="*", default=[])
parser.add_argument("--key", nargs="*", default=[])
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--wall", type=int, required=True)
parser.add_argument("job")
arguments = parser.parse_args()

# Designs
# eqcheck reads the designs from a folder below its own, by relative paths.
folder = os.path.dirname(os.path.abspath(arguments.job))
for path in arguments.golden + arguments.candidate:
    if os.path.isabs(path) or os.path.dirname(path) in ("", "."):
        sys.exit(f"write_job: {path} must lie in a folder below the job")
    if not os.path.isfile(os.path.join(folder, path)):
        sys.exit(f"write_job: {path} is missing")

# Libraries by their real paths, since eqcheck refuses symbolic links
libraries = []
for path in arguments.liberty:
    if not os.path.isfile(path):
        sys.exit(f"write_job: library {path} is missing")
    libraries.append(os.path.realpath(path))

lines = [
    "input_paths:",
    "  - " + listed(arguments.golden),
    "  - " + listed(arguments.candidate),
    f"verilog_design1_top: {quoted(arguments.top)}",
    f"verilog_design2_top: {quoted(arguments.top)}",
    f"liberty_files: {listed(libraries)}",
    f"clock: {listed(arguments.clock)}",
]

constants = pairs(arguments.constant, "--constant")
if constants:
    lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants) + "}")
for name, value in pairs(arguments.key, "--key"):
    lines.append(f"{name}: {value}")

lines += [
    "report_json: 'report.json'",
    f"threads: {arguments.threads}",
    f"budget_wall_s: {arguments.wall}",
]

with open(arguments.job, "w") as job:
    job.write("\n".join(lines) + "\n")
