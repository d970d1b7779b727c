#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Sign-off power grouped by unit and cell class
# ============================================================================
"""Groups sign-off's power of both levels by unit and by cell class.

Reads each level's report.json (figures), power/instances.tsv (power of
every leaf instance) and layout/final.v (to give buffers that carry no
unit name the unit of the logic that they serve). Writes figures.csv,
units.csv and classes.csv under --out and prints the tables.
"""

import argparse
import collections
import csv
import json
import os
import re
import sys

# Cell classes
SRAM_CELL = re.compile(r"^RM_IHPSG13_")
GATE_CELL = re.compile(r"^sg13g2_s?lgcp_")
FLOP_CELL = re.compile(r"^sg13g2_(s?dfr|sdfr|dfr|sdfbb|dfbb|dll|dlh|sedf)")
PHYSICAL_CELL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
TREE_NAME = re.compile(r"^(clkbuf|clkload|leaf_pad|clkinv|cts_)")
REPAIR_NAME = re.compile(r"^(rebuffer|split|max_length|load_slew|fanout|wire|hold|input|output|"
                         r"gate_sizing|clone|.*_buffer\d*$)")
SPARE_NAME = re.compile(r"^spare_")
PHYSICAL_NAME = re.compile(r"^(FILLER|TAP|PHY|ANTENNA|partition_diode|DECAP)")

CLASSES = ["SRAM", "clock gates", "tree buffers and padding", "flip-flops", "repair buffers",
           "spare cells", "logic", "physical", "partitions"]

# Units by instance name prefix (first level of hierarchy)
UNITS = [
    (r"^u_input$", "input stage"),
    (r"^u_(broadcast|bcast_p\d)$", "broadcast trunk and copies"),
    (r"^u_(delay_gen|table)$", "delay generator and table"),
    (r"^u_(sequencer|read_p\d|read_relay_\w+)$", "sequencer and read relays"),
    (r"^u_(transpose\d?|out_fifo|drain)$", "transpose and output"),
    (r"^u_(reg_bridge|ahb_slave)$", "register port"),
    (r"^u_(core_reset|port_reset|reset_sync\w*)$", "resets"),
    (r"^u_part\d$", "partitions"),
    (r"^u_write$", "partition write"),
    (r"^u_read$", "partition read"),
    (r"^gen_lane\[\d+\]$", "partition lanes"),
    (r"^u_drain$", "partition drain"),
    (r"^u_sram_\w+$", "partition scratchpad"),
]

# Energy of one access at the typical corner, pJ (the macros' Liberty)
ACCESS_PJ = {"RM_IHPSG13_1P_256x64_c2_bm_bist": {"write": 63.4, "read": 49.6},
             "RM_IHPSG13_2P_256x32_c2_bm_bist": {"write": 33.4, "read": 26.0}}

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


def cell_class(name, cell):
    if cell == "dde_partition":
        return "partitions"
    if SRAM_CELL.match(cell):
        return "SRAM"
    if PHYSICAL_CELL.match(cell) or PHYSICAL_NAME.match(name):
        return "physical"
    if SPARE_NAME.match(name):
        return "spare cells"
    if GATE_CELL.match(cell):
        return "clock gates"
    if TREE_NAME.match(name):
        return "tree buffers and padding"
    if FLOP_CELL.match(cell):
        return "flip-flops"
    if REPAIR_NAME.match(name):
        return "repair buffers"
    return "logic"


def name_unit(name, partition):
    head = re.split(r"[.$/]", name, maxsplit=1)[0]
    if head == name and "." not in name:
        return None
    for pattern, unit in UNITS:
        if re.match(pattern, head):
            if partition and unit == "transpose and output" and head == "u_drain":
                return "partition drain"
            return unit
    return "other logic"


def read_netlist(path):
    """Maps each instance to the nets on its pins, and each net to its pins."""
    if not os.path.isfile(path):
        sys.exit(f"FAIL power breakdown: no netlist {path}")
    text = open(path).read()
    instance_nets = {}
    net_instances = collections.defaultdict(set)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        cell, instance, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instance = instance.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            net = net.strip().lstrip("\\")
            if net:
                pins[pin] = net
                net_instances[net].add(instance)
        instance_nets[instance] = pins
    if not instance_nets:
        sys.exit(f"FAIL power breakdown: no instances read from {path}")
    return instance_nets, net_instances


def attribute(rows, netlist, partition):
    """Gives unnamed cells the unit most common among their neighbours."""
    instance_nets, net_instances = netlist
    unit = {row["instance"]: name_unit(row["instance"], partition) for row in rows}
    for _ in range(12):
        changed = 0
        for row in rows:
            name = row["instance"]
            if unit[name] is not None:
                continue
            votes = collections.Counter()
            for net in sorted(instance_nets.get(name, {}).values()):
                for other in sorted(net_instances.get(net, ())):
                    if other != name and unit.get(other):
                        votes[unit[other]] += 1
            if votes:
                # Ties go to the first unit by name, so that runs agree
                unit[name] = max(sorted(votes.items()), key=lambda item: item[1])[0]
                changed += 1
        if not changed:
            break
    for row in rows:
        row["unit"] = unit[row["instance"]] or "unattributed"


def read_level(folder, partition):
    report = os.path.join(folder, "report.json")
    table = os.path.join(folder, "power", "instances.tsv")
    for path in (report, table):
        if not os.path.isfile(path):
            sys.exit(f"FAIL power breakdown: no {path}")
    figures = json.load(open(report)).get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"FAIL power breakdown: {report} lacks {', '.join(missing)}")
    rows = []
    with open(table) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for line, row in enumerate(reader, 2):
            try:
                power = sum(float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
            except (TypeError, ValueError, KeyError):
                sys.exit(f"FAIL power breakdown: {table} line {line} unparsed")
            rows.append({"instance": row["instance"], "cell": row["cell"], "mw": power * 1e3,
                         "class": cell_class(row["instance"], row["cell"])})
    if not rows:
        sys.exit(f"FAIL power breakdown: {table} holds no instance")
    attribute(rows, read_netlist(os.path.join(folder, "layout", "final.v")), partition)
    total = sum(row["mw"] for row in rows)
    own = figures["power_mw"] - (figures["macro_power_mw"] - sum(r["mw"] for r in rows if r["class"] == "SRAM"))
    if abs(total - own) > max(0.02 * own, 0.05):
        sys.exit(f"FAIL power breakdown: {table} sums to {total:.3f} mW, report gives {own:.3f} mW of own cells")
    return figures, rows


def sram_accesses(folder, rows):
    """Access-count estimate of each SRAM from the workload's pin activity."""
    path = os.path.join(folder, "activity", "activity.tcl")
    if not os.path.isfile(path):
        sys.exit(f"FAIL power breakdown: no {path}")
    duty = {}
    for line in open(path):
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if match:
            duty[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    clock = duty.get("core_clk")
    if not clock:
        sys.exit(f"FAIL power breakdown: {path} has no core_clk activity")
    frequency = clock[0] / 2
    result = []
    for row in rows:
        if row["class"] != "SRAM":
            continue
        energy = ACCESS_PJ.get(row["cell"])
        if not energy:
            sys.exit(f"FAIL power breakdown: no access energy for {row['cell']}")
        estimate = 0.0
        counts = {}
        for port in ("A", "B"):
            for kind, pin in (("write", "WEN"), ("read", "REN")):
                name = f"{row['instance']}.{port}_{pin}"
                if name not in duty:
                    continue
                counts[f"{port} {kind}s"] = duty[name][1]
                estimate += duty[name][1] * frequency * energy[kind] * 1e-12 * 1e3
        if not counts:
            sys.exit(f"FAIL power breakdown: no enable activity for {row['instance']}")
        result.append((row["instance"], row["mw"], estimate, counts))
    return result


def group(rows, key):
    sums = collections.defaultdict(lambda: [0.0, 0])
    for row in rows:
        sums[row[key]][0] += row["mw"]
        sums[row[key]][1] += 1
    return sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="partition sign-off folder")
    parser.add_argument("--top", required=True, help="top sign-off folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    levels = {"partition": read_level(args.partition, True), "top": read_level(args.top, False)}
    copies = sum(1 for row in levels["top"][1] if row["class"] == "partitions")
    if copies != 4:
        sys.exit(f"FAIL power breakdown: the top holds {copies} partitions, not 4")
    top_sram = sum(row["mw"] for row in levels["top"][1] if row["class"] == "SRAM")
    counted = levels["top"][0]["macro_power_mw"] - top_sram
    partition = levels["partition"][0]["power_mw"]
    if abs(counted - 4 * partition) > 0.01 * counted + 0.01:
        sys.exit(f"FAIL power breakdown: the top counts {counted:.3f} mW of partitions, "
                 f"not 4 x {partition:.3f} mW of this partition run")
    os.makedirs(args.out, exist_ok=True)

    with open(os.path.join(args.out, "figures.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["figure", "partition_mw", "top_mw"])
        print(f"{'figure':<26} {'partition':>10} {'top':>10}")
        for name in FIGURES:
            values = [levels[level][0][name] for level in ("partition", "top")]
            writer.writerow([name] + [f"{value:.3f}" for value in values])
            print(f"{name:<26} {values[0]:10.3f} {values[1]:10.3f}")

    for key, title, order in (("class", "classes", CLASSES), ("unit", "units", None)):
        with open(os.path.join(args.out, f"{title}.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow([key, "partition_cells", "partition_mw", "engine_mw_of_partitions",
                             "top_cells", "top_mw", "engine_mw"])
            partition = group(levels["partition"][1], key)
            top = group([row for row in levels["top"][1] if row["class"] != "partitions"], key)
            names = order or sorted(set(partition) | set(top), key=lambda name: -(4 * partition[name][0] + top[name][0]))
            print(f"\n{key:<28} {'cells':>7} {'part mW':>8} {'x4 mW':>8} {'cells':>7} {'top mW':>8} {'engine':>8}")
            for name in names:
                if name == "partitions":
                    continue
                p_mw, p_cells = partition[name]
                t_mw, t_cells = top[name]
                engine = 4 * p_mw + t_mw
                writer.writerow([name, p_cells, f"{p_mw:.3f}", f"{4 * p_mw:.3f}", t_cells, f"{t_mw:.3f}",
                                 f"{engine:.3f}"])
                print(f"{name:<28} {p_cells:7d} {p_mw:8.3f} {4 * p_mw:8.3f} {t_cells:7d} {t_mw:8.3f} {engine:8.3f}")

    with open(os.path.join(args.out, "sram.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "instance", "signoff_mw", "access_estimate_mw", "enable_duty"])
        print(f"\n{'SRAM':<34} {'sign-off':>9} {'accesses':>9}  enable duty")
        for level, folder in (("partition", args.partition), ("top", args.top)):
            for instance, signoff_mw, estimate, counts in sram_accesses(folder, levels[level][1]):
                duties = ", ".join(f"{name} {value:.3f}" for name, value in counts.items())
                writer.writerow([level, instance, f"{signoff_mw:.3f}", f"{estimate:.3f}", duties])
                print(f"{level[0]} {instance:<32} {signoff_mw:9.3f} {estimate:9.3f}  {duties}")

    engine = levels["top"][0]["power_mw"]
    print(f"\nengine {engine:.3f} mW, partition {levels['partition'][0]['power_mw']:.3f} mW each")


if __name__ == "__main__":
    main()
