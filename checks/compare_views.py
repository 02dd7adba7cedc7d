#!/usr/bin/env python3
"""Port timing of two releases' Liberty models, side by side, by port group."""

import argparse
import re
import statistics
import sys
from pathlib import Path

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def arcs(path):
    """{(pin, related pin, timing type, table, occurrence): first table value} and pin capacitances."""
    found = {}
    capacitance = {}
    pin = related = kind = None
    seen = {}
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines):
        text = line.strip()
        if match := re.match(r'pin\("([^"]+)"\)', text):
            pin = match.group(1)
        elif pin and (match := re.match(r"capacitance : ([-0-9.]+);", text)):
            capacitance[pin] = float(match.group(1))
        elif match := re.match(r'related_pin : "([^"]+)";', text):
            related = match.group(1)
        elif match := re.match(r"timing_type : (\w+);", text):
            kind = match.group(1)
        elif (match := re.match(r"(\w+)\(", text)) and match.group(1) in TABLES:
            following = " ".join(lines[number:number + 3])
            value = re.search(r'values\("\s*([-0-9.e]+)', following)
            if not value:
                sys.exit(f"{path}:{number + 1}: no values after {match.group(1)}")
            key = (pin, related, kind, match.group(1))
            seen[key] = seen.get(key, 0) + 1
            found[key + (seen[key],)] = float(value.group(1))
    if not found:
        sys.exit(f"{path}: no timing tables")
    return found, capacitance


def group(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    args = parser.parse_args()
    old, old_caps = arcs(args.old)
    new, new_caps = arcs(args.new)
    if old_caps.keys() != new_caps.keys():
        only = sorted(old_caps.keys() ^ new_caps.keys())[:5]
        sys.exit(f"the models' pins differ, for example {only}")

    # A new layout can split a pin pair's arcs differently (one table for
    # each unateness), so only the arcs of both models are compared, and the
    # rest are counted by port
    pairs = lambda arcs: {key[:4] for key in arcs}
    unmatched = {}
    for name, arcs_of, other in (("old", old, new), ("new", new, old)):
        for key in arcs_of.keys() - other.keys():
            unmatched.setdefault((group(key[0]), name), set()).add(key[:4])
    if not old.keys() & new.keys():
        sys.exit("the models share no arc")
    if pairs(old) != pairs(new):
        only = sorted(pairs(old) ^ pairs(new))[:5]
        sys.exit(f"the models time different pin pairs, for example {only}")

    rows = {}
    for key in old.keys() & new.keys():
        pin, related, kind, table, _ = key
        rows.setdefault((group(pin), related if related in ("clk", "pclk") else "data", kind, table), []).append(
            new[key] - old[key])
    print(f"Port arcs of {args.new} less {args.old}, at the tables' first point (ps)")
    print(f"{'port':28s} {'from':6s} {'type':18s} {'table':16s} {'arcs':>5s} {'least':>8s} {'median':>8s} {'most':>8s}")
    for (port, related, kind, table), deltas in sorted(rows.items()):
        print(f"{port:28s} {related:6s} {kind:18s} {table:16s} {len(deltas):5d} {min(deltas):8.1f} "
              f"{statistics.median(deltas):8.1f} {max(deltas):8.1f}")
    for (port, name), tables in sorted(unmatched.items()):
        print(f"Tables only in the {name} model: {len(tables)} on {port}")
    changed = [pin for pin in old_caps if abs(new_caps.get(pin, 0.0) - old_caps[pin]) > 1e-4]
    print(f"Pin capacitance changed on {len(changed)} of {len(old_caps)} pins"
          + (f", for example {', '.join(changed[:4])}" if changed else ""))


if __name__ == "__main__":
    main()
