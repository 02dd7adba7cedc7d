#!/usr/bin/env python3
"""Power of a layout by unit and by kind, from the sign-off's instance powers."""

import argparse
import collections
import re
import sys

CLOCK_RATE = 2.5e9

KINDS = [
    "flop clock",
    "flop data",
    "clock buffers",
    "clock gates",
    "logic",
    "hold cells",
    "repair cells",
    "spare cells",
    "macros",
]

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
FLAT_NAME = re.compile(r"^(_\d+_|hold\d+|rebuffer\d+|load_slew\d+|remap\d+|split\d+|wire\d+|max_cap\d+|"
                       r"max_length\d+|input\d+|output\d+|clone\d+|place\d+)$")
REPAIR_NAME = re.compile(r"^(rebuffer|load_slew|remap|split|wire|max_cap|max_length|input|output|clone|place)\d+$")
LANE_NAME = re.compile(r"^g_lane\[\d+\]\.u_lane\.(u_[a-z_]+)")
TREE_NET = re.compile(r"^clkbuf_(?:leaf_\d+_|\d+_(?:\d+__f_)?)(.*)$")


def fail(message):
    print(f"FAIL power_table: {message}")
    sys.exit(1)


def unit_of_name(name):
    lane = LANE_NAME.match(name)
    if lane:
        return "lane " + lane.group(1)[2:]
    if name.startswith("g_lane["):
        return "lane other"
    if name.startswith("spare_"):
        return "spare"
    head = name.split(".")[0]
    if head.startswith("u_"):
        return head[2:]
    return None


def unit_of_tree_net(net):
    """Unit of a tree buffer from the net that the tree builder named it after."""
    if net.startswith("clknet_pin_clk") or net.startswith("clknet_"):
        return "clk tree root"
    if "pclk" in net:
        return "apb"
    lane = re.match(r"g_lane_\d+__u_lane_(u_[a-z_]+?)__", net)
    if lane:
        return "lane " + lane.group(1)[2:]
    head = re.match(r"u_([a-z_]+?)__", net)
    if head:
        return head.group(1)
    if net.startswith("sram_"):
        return unit_of_tree_net(net[5:])
    return None


def kind_of(name, cell):
    base = name.split(".")[-1]
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macros"
    if name.startswith("spare_"):
        return "spare cells"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith("clkbuf_") or name.startswith("clkload"):
        return "clock buffers"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "flop"
    if re.match(r"^hold\d+$", base):
        return "hold cells"
    if REPAIR_NAME.match(base):
        return "repair cells"
    return "logic"


def read_netlist(path):
    """Instance to (cell, {pin: net}) of a flat Verilog netlist."""
    text = open(path).read()
    body = text.split(";", 1)[1]
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
            connections[pin] = net.strip().lstrip("\\")
        instances[name] = (cell, connections)
    if not instances:
        fail(f"no instances read from {path}")
    return instances


def attribute_flat(instances, units):
    """Give each flat-named cell the unit that most of its loads belong to."""
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[name] = drivers.get(name, []) + [net]
            else:
                loads[net].append(name)
    pending = [name for name in instances if name not in units]
    for _ in range(64):
        changed = False
        for name in pending:
            if name in units:
                continue
            votes = collections.Counter()
            for net in drivers.get(name, []):
                for load in loads.get(net, []):
                    if load in units:
                        votes[units[load]] += 1
            if votes:
                units[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break


def read_activity(path):
    """Toggle rate of each flop's clock pin."""
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\.CLK\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        fail(f"no clock pin activity in {path}")
    return rates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the same run")
    parser.add_argument("--netlist", required=True, help="the layout's Verilog netlist")
    parser.add_argument("--tsv", help="write the table as tab-separated values")
    parser.add_argument("--rst", help="write the table as a reStructuredText list table")
    args = parser.parse_args()

    rows = []
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {args.instances}: {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{args.instances}:{number} has {len(fields)} fields")
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{args.instances}:{number} has a power that is not a number")
            rows.append((name, cell, internal, switching, leakage, total))
    if not rows:
        fail("no instances")

    instances = read_netlist(args.netlist)
    rates = read_activity(args.activity)

    # Units by name, then by the loads of cells that carry no hierarchy
    units = {}
    for name, (cell, pins) in instances.items():
        if FLAT_NAME.match(name):
            continue
        if name.startswith("clkbuf_"):
            tree = TREE_NET.match(name)
            unit = unit_of_tree_net(tree.group(1)) if tree else None
        else:
            unit = unit_of_name(name)
        if unit:
            units[name] = unit
    attribute_flat(instances, units)

    # A flop's clock energy per edge, from the still flops clocked every cycle
    still = {}
    for name, cell, internal, switching, leakage, total in rows:
        if kind_of(name, cell) == "flop" and rates.get(name, 0.0) >= 0.99 * CLOCK_RATE:
            still[cell] = min(still.get(cell, internal), internal)
    energy = {cell: power / CLOCK_RATE for cell, power in still.items()}

    table = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.defaultdict(lambda: collections.defaultdict(int))
    ungated = collections.defaultdict(int)
    unattributed = 0
    for name, cell, internal, switching, leakage, total in rows:
        if total == 0.0 and cell.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        unit = units.get(name)
        if unit is None:
            unit = "unattributed"
            unattributed += 1
        kind = kind_of(name, cell)
        if kind == "flop":
            if cell not in energy:
                fail(f"no flop of {cell} is clocked every cycle, so its clock energy is unknown")
            rate = rates.get(name)
            if rate is None:
                fail(f"no clock pin activity for {name}")
            clock = min(internal, rate * energy[cell])
            table[unit]["flop clock"] += clock
            table[unit]["flop data"] += total - clock
            counts[unit]["flops"] += 1
            if rate >= 0.99 * CLOCK_RATE:
                ungated[unit] += 1
        else:
            table[unit][kind] += total
        counts[unit]["cells"] += 1

    order = sorted(table, key=lambda unit: -sum(table[unit].values()))
    columns = ["unit", "cells", "flops", "ungated flops"] + KINDS + ["total"]
    lines = ["\t".join(columns)]
    sums = collections.defaultdict(float)
    for unit in order:
        values = [table[unit][kind] * 1e3 for kind in KINDS]
        for kind, value in zip(KINDS, values):
            sums[kind] += value
        lines.append("\t".join([unit, str(counts[unit]["cells"]), str(counts[unit]["flops"]), str(ungated[unit])]
                               + [f"{value:.3f}" for value in values] + [f"{sum(values):.3f}"]))
    total_values = [sums[kind] for kind in KINDS]
    lines.append("\t".join(["total", str(sum(counts[u]["cells"] for u in order)),
                            str(sum(counts[u]["flops"] for u in order)), str(sum(ungated.values()))]
                           + [f"{value:.3f}" for value in total_values] + [f"{sum(total_values):.3f}"]))

    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(".. list-table::\n   :header-rows: 1\n\n")
            for line in lines:
                fields = line.split("\t")
                handle.write(f"   * - {fields[0]}\n")
                for field in fields[1:]:
                    handle.write(f"     - {field}\n")
    widths = [max(len(line.split("\t")[index]) for line in lines) for index in range(len(columns))]
    for line in lines:
        print("  ".join(field.rjust(width) for field, width in zip(line.split("\t"), widths)))
    print(f"clock energy per edge (fJ): " + ", ".join(f"{cell} {value * 1e15:.3f}" for cell, value in sorted(energy.items())))
    print(f"cells without a unit: {unattributed}")
    print("RESULT power_table: powers in mW")


if __name__ == "__main__":
    main()
