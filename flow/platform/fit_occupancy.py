#!/usr/bin/env python3
# ============================================================================
# fit_occupancy.py
# Fits the RC model's occupancy to an extracted layout
# ============================================================================

import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SHORTEST_UM = 50.0


def fail(message):
    sys.exit(f"fit_occupancy: {message}")


def routed_lengths(def_path):
    """{net: [um on each layer]} from the routed wires of a DEF."""
    text = pathlib.Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start, end = text.find("\nNETS "), text.find("END NETS")
    if not units or start < 0 or end < 0:
        fail(f"{def_path} has no units or no NETS section")
    scale = int(units.group(1))
    found = {}
    for block in text[start:end].split(";")[1:]:
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name:
            continue
        lengths = [0.0] * len(LAYERS)
        for segment in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+((?:\([^)]*\)\s*)+)", block):
            if segment.group(1) not in LAYERS:
                continue
            layer = LAYERS.index(segment.group(1))
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)", segment.group(2)):
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last else (int(x), int(y))
                if last:
                    lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / scale
                last = point
        if sum(lengths):
            found[name.group(1).replace("\\", "")] = lengths
    if not found:
        fail(f"{def_path} holds no routed net")
    return found


def extracted_capacitance(spef_path):
    """{net: pF} from the D_NET totals of a nominal SPEF."""
    text = pathlib.Path(spef_path).read_text()
    unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(\w+)", text, re.M)
    if not unit or unit.group(2).upper() != "PF" or float(unit.group(1)) != 1.0:
        fail(f"{spef_path} is not a nominal SPEF in pF")
    names = dict(re.findall(r"^\*(\d+) (\S+)", text[:text.index("*D_NET")], re.M))
    return {names.get(number, number).replace("\\", ""): float(total)
            for number, total in re.findall(r"^\*D_NET \*?(\S+) (\S+)", text, re.M)}


def layer_capacitance(stock, rules, occupancy):
    """Nominal pF/um of each layer, as the platform generator writes them."""
    generator = pathlib.Path(__file__).with_name("make_platform.tcl")
    with tempfile.TemporaryDirectory() as folder:
        output = pathlib.Path(folder) / "platform"
        subprocess.run(["tclsh", str(generator), stock, rules, str(output), f"{occupancy:.3f}"],
                       check=True, capture_output=True)
        text = (output / "setRC.tcl").read_text()
    values = dict(re.findall(r"^set_layer_rc -layer (\w+)\s+-resistance \S+ -capacitance (\S+)", text, re.M))
    return numpy.array([float(values[layer]) for layer in LAYERS])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("spef_path")
    parser.add_argument("stock")
    parser.add_argument("rules")
    arguments = parser.parse_args()

    lengths = routed_lengths(arguments.def_path)
    extracted = extracted_capacitance(arguments.spef_path)
    names = [name for name, per_layer in lengths.items() if name in extracted and sum(per_layer) > SHORTEST_UM]
    if len(names) < 100:
        fail(f"only {len(names)} nets over {SHORTEST_UM:.0f} um are both routed and extracted")
    routed = numpy.array([lengths[name] for name in names])
    measured = numpy.array([extracted[name] for name in names])

    # Least squares of the relative error over the nets, by occupancy
    print(f"{len(names)} nets over {SHORTEST_UM:.0f} um")
    print(f"{'occupancy':>9}  {'rms error':>9}  {'median':>7}  {'within 10%':>10}")
    best = None
    for occupancy in numpy.arange(0.05, 0.505, 0.01):
        error = (routed @ layer_capacitance(arguments.stock, arguments.rules, occupancy) - measured) / measured
        rms = float(numpy.sqrt(numpy.mean(error ** 2)))
        print(f"{occupancy:9.2f}  {100 * rms:8.1f}%  {100 * numpy.median(error):+6.1f}%  "
              f"{100 * numpy.mean(numpy.abs(error) <= 0.10):9.1f}%")
        if best is None or rms < best[1]:
            best = (occupancy, rms)
    print(f"best occupancy {best[0]:.2f}")


if __name__ == "__main__":
    main()
