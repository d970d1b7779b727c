#!/usr/bin/env python3
# ============================================================================
# fit_layer_rc.py
# Fits wire capacitance per layer to extracted layouts
# ============================================================================

import argparse
import csv
import pathlib
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SHORTEST_UM = 50.0
TOLERANCE = 0.10
# A layer with less of the estimated length than this keeps its rules value
LEAST_SHARE = 0.01


def fail(message):
    sys.exit(f"fit_layer_rc: {message}")


# ============================================================================
# Inputs
# ============================================================================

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
        found[name.group(1).replace("\\", "")] = lengths
    if not found:
        fail(f"{def_path} holds no routed net")
    return found


def extracted_capacitance(spef_path):
    """{net: pF} from the D_NET totals of a nominal SPEF."""
    text = pathlib.Path(spef_path).read_text()
    unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(\w+)", text, re.M)
    if not unit or unit.group(2).upper() != "PF" or float(unit.group(1)) != 1.0 or "*D_NET" not in text:
        fail(f"{spef_path} is not a nominal SPEF in pF")
    names = dict(re.findall(r"^\*(\d+) (\S+)", text[:text.index("*D_NET")], re.M))
    return {names.get(number, number).replace("\\", ""): float(total)
            for number, total in re.findall(r"^\*D_NET \*?(\S+) (\S+)", text, re.M)}


def platform_capacitance(setrc_path):
    """Nominal pF/um of each layer in a setRC.tcl."""
    text = pathlib.Path(setrc_path).read_text()
    values = dict(re.findall(r"^set_layer_rc -layer (\w+)\s+-resistance \S+ -capacitance (\S+)", text, re.M))
    if set(values) != set(LAYERS):
        fail(f"{setrc_path} does not set every layer")
    return numpy.array([float(values[layer]) for layer in LAYERS])


class Level:
    def __init__(self, name, lengths_path, spef_path, def_path):
        with open(lengths_path) as channel:
            rows = list(csv.DictReader(channel, delimiter="\t"))
        columns = [f"global_routing_{layer}_um" for layer in LAYERS] + \
                  [f"placement_{layer}_um" for layer in LAYERS] + ["placement_h_um", "placement_v_um"]
        if not rows or any(column not in rows[0] for column in columns + ["routed_um", "pin_load_pf"]):
            fail(f"{lengths_path} lacks a column")
        extracted = extracted_capacitance(spef_path)
        routed = routed_lengths(def_path)

        rows = [row for row in rows if float(row["routed_um"]) > SHORTEST_UM]
        missing = [row["net"] for row in rows if row["net"] not in extracted or row["net"] not in routed]
        if missing:
            fail(f"{len(missing)} nets of {lengths_path} missing from the SPEF or DEF, first {missing[0]}")
        unrouted = [row["net"] for row in rows if sum(float(row[column]) for column in columns[:7]) == 0]
        rows = [row for row in rows if row["net"] not in unrouted]
        if len(rows) < 100:
            fail(f"only {len(rows)} nets over {SHORTEST_UM:.0f} um in {lengths_path}")

        self.name = name
        self.unrouted = len(unrouted)
        self.global_routing = numpy.array([[float(row[column]) for column in columns[:7]] for row in rows])
        self.placement_layers = numpy.array([[float(row[column]) for column in columns[7:14]] for row in rows])
        self.placement_directions = numpy.array([[float(row[column]) for column in columns[14:]] for row in rows])
        self.routed = numpy.array([routed[row["net"]] for row in rows])
        self.extracted = numpy.array([extracted[row["net"]] for row in rows])
        self.pins = numpy.array([float(row["pin_load_pf"]) for row in rows])

    def placement(self, layer_values, directions):
        return self.placement_layers @ layer_values + self.placement_directions @ directions


# ============================================================================
# Figures
# ============================================================================

def within(estimated, extracted):
    return float(numpy.mean(numpy.abs(estimated - extracted) <= TOLERANCE * extracted))


def figures(estimated, level):
    wire = (estimated - level.extracted) / level.extracted
    net = (estimated - level.extracted) / (level.extracted + level.pins)
    return (100 * within(estimated, level.extracted), 100 * numpy.median(wire),
            100 * within(estimated + level.pins, level.extracted + level.pins), 100 * numpy.median(net))


def within_by_log(ratio):
    """Share within the tolerance of log(extracted / estimated) values."""
    return 100 * float(numpy.mean(numpy.abs(numpy.exp(-ratio) - 1) <= TOLERANCE))


# ============================================================================
# Fit
# ============================================================================

# Relative-error least squares gives the start. The values then move one at
# a time in shrinking steps while the mean of the levels' shares within the
# tolerance rises, since that share, not the RMS error, is what is judged.
def fit(levels, design, free, fixed):
    rows = numpy.vstack([design(level) for level in levels])
    measured = numpy.concatenate([level.extracted for level in levels])
    values = fixed.copy()
    offset = rows[:, ~free] @ fixed[~free]
    solution, *_ = numpy.linalg.lstsq(rows[:, free] / measured[:, None], 1 - offset / measured, rcond=None)
    values[free] = solution
    start = values.copy()

    def score(trial):
        return numpy.mean([within(design(level) @ trial, level.extracted) for level in levels])

    best = score(values)
    for step in (0.05, 0.02, 0.01, 0.005, 0.002):
        improved = True
        while improved:
            improved = False
            for index in numpy.flatnonzero(free):
                for factor in (1 + step, 1 - step):
                    trial = values.copy()
                    trial[index] *= factor
                    trial_score = score(trial)
                    if trial_score > best + 1e-12:
                        values, best, improved = trial, trial_score, True
    return start, values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "LENGTHS", "SPEF", "DEF"))
    parser.add_argument("--setrc", required=True, help="platform setRC.tcl for the layers left unfitted")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    levels = [Level(*level) for level in arguments.level]
    platform = platform_capacitance(arguments.setrc)
    count = sum(len(level.extracted) for level in levels)
    for level in levels:
        print(f"{level.name}: {len(level.extracted)} nets over {SHORTEST_UM:.0f} um, "
              f"{level.unrouted} without a global route left out")

    # Global-route estimate: one value a layer
    lengths = sum(level.global_routing.sum(axis=0) for level in levels)
    free = lengths / lengths.sum() >= LEAST_SHARE
    start, layer_values = fit(levels, lambda level: level.global_routing, free, platform)

    # Placement estimate: clock trunks by layer, the rest by direction
    def placement_design(level):
        return numpy.hstack([level.placement_layers, level.placement_directions])
    fixed = numpy.concatenate([layer_values, platform[[2, 1]]])
    placement_free = numpy.array([False] * len(LAYERS) + [True, True])
    placement_start, placement_values = fit(levels, placement_design, placement_free, fixed)
    directions = placement_values[len(LAYERS):]

    print(f"\n{'layer':<10} {'platform':>10} {'least sq.':>10} {'fitted':>10}   (fF/um)")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:<10} {1e3 * platform[index]:10.4f} {1e3 * start[index]:10.4f} {1e3 * layer_values[index]:10.4f}"
              + ("" if free[index] else "   rules value, too little length"))
    for index, direction in enumerate(["horizontal", "vertical"]):
        print(f"{direction:<10} {'':>10} {1e3 * placement_start[len(LAYERS) + index]:10.4f} "
              f"{1e3 * directions[index]:10.4f}   placement")

    print(f"\n{'level':<14} {'estimate':<15} {'values':<9} {'wire within':>11} {'median':>7} {'net within':>10} {'median':>7}")
    for level in levels:
        for label, values in (("platform", platform), ("fitted", layer_values)):
            print(f"{level.name:<14} {'global route':<15} {label:<9} "
                  + "{:10.1f}% {:+6.1f}% {:9.1f}% {:+6.1f}%".format(*figures(level.global_routing @ values, level)))
        estimated = level.placement(layer_values, directions)
        print(f"{level.name:<14} {'placement':<15} {'fitted':<9} "
              + "{:10.1f}% {:+6.1f}% {:9.1f}% {:+6.1f}%".format(*figures(estimated, level)))

    # Spread of log(extracted / estimated) at the fitted values: routed
    # against estimated length, routed against estimated layers at the same
    # length, and extraction against the layer values on the routed wires
    print("\nlog(extracted / estimated), global route, fitted values")
    print(f"{'level':<14} {'part':<28} {'mean':>7} {'sd':>7} {'var':>8}")
    for level in levels:
        estimated = level.global_routing @ layer_values
        on_routes = level.routed @ layer_values
        length = numpy.log(level.routed.sum(axis=1) / level.global_routing.sum(axis=1))
        mix = numpy.log(on_routes / estimated) - length
        surroundings = numpy.log(level.extracted / on_routes)
        parts = (("total", length + mix + surroundings), ("length", length), ("per um", mix + surroundings),
                 ("  layer mix", mix), ("  surroundings", surroundings))
        for label, part in parts:
            print(f"{level.name:<14} {label:<28} {part.mean():+7.3f} {part.std():7.3f} {part.var():8.4f}")
        covariance = numpy.cov(length, mix + surroundings)[0, 1]
        print(f"{level.name:<14} {'2 cov(length, per um)':<28} {'':>7} {'':>7} {2 * covariance:+8.4f}")
        print(f"{level.name:<14} within 10% if the length were exact {within_by_log(mix + surroundings):.1f}%, "
              f"if the per um were exact {within_by_log(length):.1f}%, "
              f"on the routed layers {within_by_log(surroundings):.1f}%\n")

    # Fit data for the platform generator
    lines = [
        "# " + "=" * 76,
        f"# {pathlib.Path(arguments.output).name}",
        "# Fitted wire capacitance per layer (generated)",
        "# " + "=" * 76,
        "#",
        "# Written by flow/platform/fit_layer_rc.py from the global-route and",
        f"# placement estimates of {count} routed nets over {SHORTEST_UM:.0f} um in {len(levels)} layouts,",
        "# against their extraction at nominal RC. Layers that carried under",
        f"# {100 * LEAST_SHARE:.0f}% of the estimated length are left out and keep their rules value.",
        "# Units: pF per um.",
        "",
    ]
    for index, layer in enumerate(LAYERS):
        if free[index]:
            lines.append(f"{layer:<12} {layer_values[index]:.5e}")
    lines.append(f"{'horizontal':<12} {directions[0]:.5e}")
    lines.append(f"{'vertical':<12} {directions[1]:.5e}")
    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"\nwrote {arguments.output}")


if __name__ == "__main__":
    main()
