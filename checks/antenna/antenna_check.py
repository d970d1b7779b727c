# ============================================================================
# checks/antenna/antenna_check.py
# Strict antenna deck on one GDS, with verdict
# ============================================================================

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUMULATIVE = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
LAYER_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio",
                "v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]
DECK_LIMIT = 200.0

# The stricter deck: the recipe of the sign-off notes on closing (section
# ihp-sg13g2), each edit expected exactly once. A diode counts for a layer
# only if that layer or a lower one joins it to the gate.
DECK_EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]

VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


class CheckError(Exception):
    pass


def write_deck(kit_deck, out_path):
    if not os.path.isfile(kit_deck):
        raise CheckError(f"kit deck {kit_deck} is missing")
    with open(kit_deck) as handle:
        text = handle.read()

    for pattern, replacement in DECK_EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise CheckError(f"deck edit '{pattern}' applied {count} times, expected once")

    # Its rule values are read beside the kit's deck, not beside the copy
    deck_dir = os.path.dirname(os.path.abspath(kit_deck))
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text)
    if count != 1:
        raise CheckError(f"deck edit 'script_dir' applied {count} times, expected once")

    with open(out_path, "w") as handle:
        handle.write(text)


def run_deck(klayout, deck, gds, top, report, log_path, threads, timeout):
    # The deck takes relative paths from its own folder
    command = [klayout, "-b", "-r", os.path.abspath(deck), "-rd", f"input={os.path.abspath(gds)}",
               "-rd", f"topcell={top}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={threads}"]
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        # A group of its own, so that a time-out ends whatever it started
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"klayout timed out after {timeout} s, see {log_path}")
    if returncode != 0:
        raise CheckError(f"klayout exited with {returncode}, see {log_path}")
    if not os.path.isfile(report):
        raise CheckError(f"klayout wrote no report, see {log_path}")


def centre(points):
    pairs = [tuple(float(number) for number in point.split(",")) for point in points.split(";")]
    xs = [x for x, _ in pairs]
    ys = [y for _, y in pairs]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_report(report, top):
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"report {report} is not readable: {error}")

    if root.findtext("top-cell") != top:
        raise CheckError(f"report names top cell '{root.findtext('top-cell')}', expected '{top}'")

    # The deck ran to its end and kept the metal limit of 200
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories[name] = category.findtext("description") or ""
    for metal in METALS:
        description = categories.get(f"Ant.b_{metal}")
        if description is None:
            raise CheckError(f"report has no category Ant.b_{metal}")
        if not re.search(rf"= {DECK_LIMIT:.1f}\.$", description):
            raise CheckError(f"Ant.b_{metal} is not at the limit {DECK_LIMIT:.0f}: '{description}'")
    if "Ant.i" not in categories:
        raise CheckError("report has no category Ant.i, the deck's last rule")

    items = []
    listed = root.find("items")
    for item in [] if listed is None else listed:
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        multiplicity = int(item.findtext("multiplicity") or "1")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
                continue
            match = POLYGON.match(text)
            if match and polygon is None:
                polygon = match.group(1)
                continue
            raise CheckError(f"unparsed value '{text}' in {category}")
        if polygon is None:
            raise CheckError(f"item of {category} has no polygon")
        items.append((category, cell, multiplicity, polygon, values))
    return items


def judge(items, top, limit):
    nets = {}
    others = []
    for category, cell, multiplicity, polygon, values in items:
        if not category.startswith("Ant.b_"):
            others.append((category, cell, multiplicity, polygon))
            continue
        metal = category[len("Ant.b_"):]
        if metal not in METALS:
            raise CheckError(f"unknown category {category}")
        missing = [name for name in LAYER_RATIOS + [CUMULATIVE[METALS.index(metal)]] if name not in values]
        if missing:
            raise CheckError(f"item of {category} lacks {', '.join(missing)}")

        # A net is known by its figures, which every gate on it shares
        key = (cell,) + tuple(round(values[name], 6) for name in LAYER_RATIOS)
        net = nets.setdefault(key, {"cell": cell, "gates": set(), "multiplicity": multiplicity,
                                    "first": len(METALS), "ratio": 0.0, "values": values})
        net["gates"].add(polygon)
        net["first"] = min(net["first"], METALS.index(metal))
        net["ratio"] = max(net["ratio"], values[CUMULATIVE[METALS.index(metal)]])

    violations = []
    for net in nets.values():
        x, y = min(centre(gate) for gate in net["gates"])
        largest = max(METALS, key=lambda metal: net["values"][LAYER_RATIOS[METALS.index(metal)]])
        where = f"{x:.3f},{y:.3f}" if net["cell"] == top else f"{net['cell']}:{x:.3f},{y:.3f}"
        violations.append({"where": where, "layer": METALS[net["first"]], "largest": largest,
                           "ratio": net["ratio"], "gates": len(net["gates"]),
                           "count": net["multiplicity"]})
    violations.sort(key=lambda violation: -violation["ratio"])
    over = [violation for violation in violations if violation["ratio"] > limit]
    return violations, over, others


def write_text_report(path, verdict, violations, others, limit):
    with open(path, "w") as handle:
        handle.write(verdict + "\n\n")
        handle.write(f"Nets over the deck's limit of {DECK_LIMIT:.0f} (ratio over {limit:.0f} fails)\n\n")
        handle.write(f"{'location (um)':<32} {'first over':<10} {'largest':<10} {'ratio':>8} {'gates':>6} {'copies':>6}\n")
        for violation in violations:
            handle.write(f"{violation['where']:<32} {violation['layer']:<10} {violation['largest']:<10} "
                         f"{violation['ratio']:>8.1f} {violation['gates']:>6} {violation['count']:>6}\n")
        if not violations:
            handle.write("none\n")
        if others:
            handle.write("\nOther antenna rules\n\n")
            for category, cell, multiplicity, polygon in others:
                x, y = centre(polygon)
                handle.write(f"{category:<16} {cell}:{x:.3f},{y:.3f} copies {multiplicity}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit-deck", required=True)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--limit", type=float, default=220.0)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=5400)
    arguments = parser.parse_args()

    label = f"antenna strict {arguments.level}"
    os.makedirs(arguments.out, exist_ok=True)
    deck = os.path.join(arguments.out, "strict_antenna.drc")
    report = os.path.join(arguments.out, f"{arguments.level}.lyrdb")
    log_path = os.path.join(arguments.out, f"{arguments.level}.log")
    text_report = os.path.join(arguments.out, f"{arguments.level}.txt")
    for stale in (report, text_report):
        if os.path.exists(stale):
            os.remove(stale)

    start = time.time()
    try:
        if not os.path.isfile(arguments.gds):
            raise CheckError(f"no GDS at {arguments.gds}")
        klayout = shutil.which(arguments.klayout)
        if klayout is None:
            raise CheckError(f"no {arguments.klayout} on the path")
        write_deck(arguments.kit_deck, deck)
        run_deck(klayout, deck, arguments.gds, arguments.top, report, log_path,
                 arguments.threads, arguments.timeout)
        items = read_report(report, arguments.top)
        violations, over, others = judge(items, arguments.top, arguments.limit)
    except CheckError as error:
        print(f"FAIL {label}: {error}")
        return 1

    # The deck lists no ratio under its own limit
    worst = f"{violations[0]['ratio']:.1f}" if violations else f"under {DECK_LIMIT:.0f}"
    passed = not over and not others
    verdict = (f"{'PASS' if passed else 'FAIL'} {label}: {len(violations)} violations, "
               f"worst ratio {worst} (limit {arguments.limit:.0f})")
    if over:
        verdict += f", {len(over)} over {arguments.limit:.0f}"
    if others:
        verdict += f", {len(others)} of other rules"
    write_text_report(text_report, verdict, violations, others, arguments.limit)
    print(verdict)
    print(f"  report {text_report}, {time.time() - start:.0f} s")
    for violation in over[:10]:
        print(f"  {violation['where']} {violation['layer']} ratio {violation['ratio']:.1f}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
