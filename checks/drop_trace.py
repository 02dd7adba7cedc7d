#!/usr/bin/env python3
"""The sign-off's static drop traced to its worst node: sources, macro currents and the drop by level of the grid."""

import argparse
import collections
import csv
import json
import os
import re
import sys
import tomllib
from pathlib import Path

NAME = "drop_trace"
NETS = ("VDD", "VSS")

# The drop by level is each level's I^2 R over the macro's current, with the
# sign-off's own currents and the kit's resistances, so it must come back to
# the voltage the sign-off gives the macro's node.
AGREEMENT = 0.02


def fail(message, status=1):
    print(f"FAIL {NAME}: {message}")
    sys.exit(status)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}", 2)


def number(text, pattern, where):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        fail(f"{where}: no line matches '{pattern}'", 2)
    return float(match.group(1))


# Kit: sheet resistance (per-micron value times the default width), via
# resistance per cut, and the cut classes that count a long cut as several
def kit_values(rc_path, tech_lef):
    per_micron = {}
    per_cut = {}
    for match in re.finditer(r"set_layer_rc -(layer|via) (\S+) -resistance (\S+)", read_text(rc_path)):
        (per_micron if match.group(1) == "layer" else per_cut)[match.group(2)] = float(match.group(3)) * 1e3
    widths = {}
    classes = collections.defaultdict(list)
    layer = None
    for line in read_text(tech_lef).splitlines():
        if match := re.match(r"LAYER (\S+)", line):
            layer = match.group(1)
        elif layer and layer not in widths and (match := re.match(r"\s*WIDTH ([0-9.]+) ;", line)):
            widths[layer] = float(match.group(1))
        elif layer and (match := re.search(r"CUTCLASS \S+ WIDTH ([0-9.]+) LENGTH ([0-9.]+) CUTS (\d+)", line)):
            classes[layer].append((round(float(match.group(1)) * 1000), round(float(match.group(2)) * 1000),
                                   int(match.group(3))))
    tech_vias = {}
    for match in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", read_text(tech_lef), re.MULTILINE | re.DOTALL):
        rects = []
        layer = None
        for line in match.group(2).splitlines():
            if found := re.match(r"\s*LAYER (\S+)", line):
                layer = found.group(1)
            elif found := re.match(r"\s*RECT ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)", line):
                rects.append((layer, *map(float, found.groups())))
        tech_vias[match.group(1)] = rects
    sheet = {name: value * widths[name] for name, value in per_micron.items() if name in widths}
    if not sheet or not per_cut:
        fail(f"{rc_path} and {tech_lef} give no layer or via resistance", 2)
    return {"sheet": sheet, "cut": per_cut, "classes": classes, "vias": tech_vias}


def effective_cuts(kit, cut_layer, width, length):
    for class_width, class_length, cuts in kit["classes"].get(cut_layer, []):
        if sorted((width, length)) == sorted((class_width, class_length)):
            return cuts
    return 1


def macro_lef(path):
    text = read_text(path)
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", text)
    if not size or "CLASS BLOCK" not in text:
        fail(f"{path} is no block macro", 2)
    pins = {}
    for net in NETS:
        block = re.search(rf"PIN {net}\b(.*?)END {net}\b", text, re.DOTALL)
        if not block:
            fail(f"{path} has no pin {net}", 2)
        rects = collections.defaultdict(list)
        layer = None
        for line in block.group(1).splitlines():
            if match := re.match(r"\s*LAYER (\S+)", line):
                layer = match.group(1)
            elif match := re.match(r"\s*RECT ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)", line):
                x0, y0, x1, y1 = map(float, match.groups())
                rects[layer].append(min(x1 - x0, y1 - y0))
        pins[net] = rects
    return {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}


# The layout the sign-off analysed: die, macros, via definitions and the
# supply nets' stripes and vias
def read_def(path, lef_dir, tech_vias):
    units = None
    die = None
    macros = {}
    vias = {}
    stripes = {net: [] for net in NETS}
    placed_vias = {net: {} for net in NETS}
    section = None
    net = None
    lefs = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}", 2)
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith(("VIAS ", "COMPONENTS ", "SPECIALNETS ")):
                section = line.split()[0]
            elif line.startswith("END "):
                if line.startswith("END SPECIALNETS"):
                    break
                section = None
            elif section == "VIAS" and (match := re.match(r"\s*-\s+(\S+)(.*)", line)):
                vias[match.group(1)] = match.group(2)
            elif section == "VIAS" and vias:
                last = next(reversed(vias))
                vias[last] += " " + line.strip()
            elif section == "COMPONENTS" and (match := re.match(
                    r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)):
                instance, master, x, y, orient = match.groups()
                lef = Path(lef_dir) / f"{master}.lef"
                if master not in lefs and lef.exists() and "CLASS BLOCK" in read_text(lef):
                    lefs[master] = macro_lef(lef)
                if master in lefs:
                    macros[instance.replace("\\", "")] = {"master": master, "at": (int(x), int(y)), "orient": orient}
            elif section == "SPECIALNETS":
                if match := re.match(r"\s*-\s+(\S+)", line):
                    net = match.group(1) if match.group(1) in NETS else None
                if net is None:
                    continue
                routed = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(.*)", line)
                if not routed:
                    continue
                layer, width, rest = routed.group(1), int(routed.group(2)), routed.group(3)
                if " DO " in rest:
                    fail(f"{path}: via arrays (DO) in {net} are not read", 2)
                points = []
                for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)", rest):
                    previous = points[-1] if points else (0, 0)
                    points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
                tail = rest.rstrip(" ;\n").split()
                if tail and (tail[-1] in vias or tail[-1] in tech_vias):
                    placed_vias[net][(layer, points[0][0], points[0][1])] = tail[-1]
                elif len(points) == 2 and width > 0:
                    (x0, y0), (x1, y1) = points
                    half = width // 2
                    if x0 == x1:
                        stripes[net].append((layer, width, x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
                    else:
                        stripes[net].append((layer, width, min(x0, x1), y0 - half, max(x0, x1), y0 + half))
    if units is None or die is None or not macros or not all(stripes.values()):
        fail(f"{path}: no UNITS, DIEAREA, block macros or supply stripes", 2)
    for instance in macros.values():
        width, height = lefs[instance["master"]]["size"]
        if instance["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = instance["at"]
        instance["box"] = (x / units, y / units, x / units + width, y / units + height)
    return {"units": units, "die": [value / units for value in die], "macros": macros, "lefs": lefs,
            "vias": vias, "stripes": stripes, "placed_vias": placed_vias}


def via_resistance(layout, kit, name):
    """Bottom metal, top metal and resistance of a via definition."""
    units = layout["units"]
    if name in layout["vias"]:
        text = layout["vias"][name]
    else:
        text = " ".join(f"+ RECT {layer} ( {round(x0 * units)} {round(y0 * units)} ) ( {round(x1 * units)} {round(y1 * units)} )"
                        for layer, x0, y0, x1, y1 in kit["vias"][name])
    if match := re.search(r"LAYERS (\S+) (\S+) (\S+)", text):
        bottom, cut_layer, top = match.groups()
        size = re.search(r"CUTSIZE (\d+) (\d+)", text)
        rows = re.search(r"ROWCOL (\d+) (\d+)", text)
        count = int(rows.group(1)) * int(rows.group(2)) if rows else 1
        cuts = count * effective_cuts(kit, cut_layer, int(size.group(1)) * 1000 // units,
                                      int(size.group(2)) * 1000 // units)
    else:
        rects = re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        cut_rects = [rect for rect in rects if rect[0] in kit["cut"]]
        metals = sorted({rect[0] for rect in rects if rect[0] not in kit["cut"]},
                        key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
        if not cut_rects or len(metals) != 2:
            fail(f"via {name}: cannot tell its layers", 2)
        bottom, top = metals
        cut_layer = cut_rects[0][0]
        cuts = sum(effective_cuts(kit, cut_layer, (int(x1) - int(x0)) * 1000 // units,
                                  (int(y1) - int(y0)) * 1000 // units) for _, x0, y0, x1, y1 in cut_rects)
    if cut_layer not in kit["cut"]:
        fail(f"no resistance for {cut_layer} (via {name})", 2)
    return bottom, top, kit["cut"][cut_layer] / cuts


# The solver merges nodes that lie close together, so a via's node may stand
# a little off the via's own point
VIA_REACH_UM = 0.3


def find_via(placed, layer, points, units):
    for x, y in points:
        exact = placed.get((layer, round(x * units), round(y * units)))
        if exact:
            return exact
    best = None
    for (via_layer, via_x, via_y), name in placed.items():
        if via_layer != layer:
            continue
        for x, y in points:
            distance = abs(via_x / units - x) + abs(via_y / units - y)
            if distance <= VIA_REACH_UM and (best is None or distance < best[0]):
                best = (distance, name)
    return best[1] if best else None


# A macro's own grid: what its pins reach without passing through the top
# supply layer, which the sign-off holds at the supply. Its straps may run
# into the halo, so edges are gathered this far around the macro.
GRID_REACH_UM = 5.0


def own_grid(edges, box, pins, top_layer):
    neighbours = collections.defaultdict(list)
    for edge in edges:
        first, second = (edge[0], edge[1], edge[2]), (edge[3], edge[4], edge[5])
        neighbours[first].append((second, edge))
        neighbours[second].append((first, edge))
    pending = [node for node in neighbours if node[0] in pins and inside(box, node[1], node[2])]
    reached = set(pending)
    found = {}
    while pending:
        node = pending.pop()
        for other, edge in neighbours[node]:
            found[id(edge)] = edge
            if other not in reached and other[0] != top_layer:
                reached.add(other)
                pending.append(other)
    return list(found.values())


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def analyse(run_dir, def_path, lef_dir, kit, top_layer):
    run = Path(run_dir)
    report = json.loads(read_text(run / "report.json"))
    try:
        items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
        notes = report["checks"]["ir"].get("notes", [])
        total_mw = report["figures"]["power_mw"]
    except (KeyError, TypeError):
        fail(f"{run}/report.json has no ir check or power figure", 2)
    layout = read_def(def_path, lef_dir, kit["vias"])
    liberty_mw = {}
    with open(run / "power" / "instances.tsv") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if not rows.fieldnames or "instance" not in rows.fieldnames or "total_w" not in rows.fieldnames:
            fail(f"{run}/power/instances.tsv has no instance and total_w columns", 2)
        for row in rows:
            name = row["instance"].replace("\\", "")
            if name in layout["macros"]:
                liberty_mw[name] = float(row["total_w"]) * 1e3
    missing = [name for name in layout["macros"] if name not in liberty_mw]
    if missing:
        fail(f"{run}/power/instances.tsv has no power for {', '.join(missing)}", 2)
    units = layout["units"]
    result = {"name": report.get("name", run.name), "power_mw": total_mw, "die": layout["die"], "nets": {},
              "notes": notes}

    for net in NETS:
        log = read_text(run / "ir" / f"{net}.log")
        supply = number(log, r"Supply voltage\s*:\s*(\S+) V", f"{net}.log")
        watts = number(log, r"Total power\s*:\s*(\S+) W", f"{net}.log")
        worst_log = number(log, r"Worstcase IR drop\s*:\s*(\S+) V", f"{net}.log") * 1e3
        reported = re.match(r"([0-9.]+) % .*?, ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)",
                            items.get(f"drop/{net}", ""))
        if not reported:
            fail(f"{run}/report.json: no drop/{net} item in the form the trace reads", 2)
        rail_volts = max(supply, number(read_text(run / "ir" / "VDD.log"), r"Supply voltage\s*:\s*(\S+) V", "VDD.log"))

        # Sources: the net's stripes on the top supply layer
        straps = sorted((x0 / units, x1 / units, y0 / units, y1 / units)
                        for layer, width, x0, y0, x1, y1 in layout["stripes"][net] if layer == top_layer)
        if not straps:
            fail(f"{def_path}: {net} has no {top_layer} stripe", 2)
        centres = sorted({(x0 + x1) / 2 for x0, x1, _, _ in straps})
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})

        # Node voltages: the worst, the worst standard cell, and each macro's own node
        worst = None
        worst_cell = None
        macro_drop = {}
        with open(run / "ir" / f"{net}.voltage.csv") as handle:
            rows = csv.reader(handle)
            if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                fail(f"{net}.voltage.csv has another header", 2)
            for row in rows:
                instance, x, y, drop = row[0].replace("\\", ""), float(row[3]), float(row[4]), abs(float(row[5]) - supply) * 1e3
                if worst is None or drop > worst[0]:
                    worst = (drop, instance, x, y)
                if instance in layout["macros"]:
                    macro_drop[instance] = max(drop, macro_drop.get(instance, 0.0))
                elif worst_cell is None or drop > worst_cell[0]:
                    worst_cell = (drop, instance, x, y)
        if worst is None or abs(worst[0] - float(reported.group(2))) > 0.01 + 0.005 * worst[0]:
            fail(f"{net}.voltage.csv's worst node does not give the reported {reported.group(2)} mV", 2)
        nearest = min(max(x0 - worst[2], worst[2] - x1, 0.0) + max(y0 - worst[3], worst[3] - y1, 0.0)
                      for x0, x1, y0, y1 in straps)

        # Currents: each macro's edges, and what enters the top layer on each strap
        boxes = {name: (box[0] - GRID_REACH_UM, box[1] - GRID_REACH_UM, box[2] + GRID_REACH_UM, box[3] + GRID_REACH_UM)
                 for name, box in ((name, macro["box"]) for name, macro in layout["macros"].items())}
        edges = collections.defaultdict(list)
        per_strap = collections.Counter()
        with open(run / "ir" / f"{net}.current.csv") as handle:
            rows = csv.reader(handle)
            if next(rows, None) != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                                    "Node1 X location", "Node1 Y location", "Current"]:
                fail(f"{net}.current.csv has another header", 2)
            for row in rows:
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1, amps = float(row[1]), float(row[2]), float(row[4]), float(row[5]), abs(float(row[6]))
                if layer1 == top_layer and layer0 != top_layer:
                    for index, (left, right, bottom, top) in enumerate(straps):
                        if left <= x1 <= right and bottom <= y1 <= top:
                            per_strap[index] += amps
                            break
                for name, box in boxes.items():
                    if inside(box, x0, y0) and inside(box, x1, y1):
                        edges[name].append((layer0, x0, y0, layer1, x1, y1, amps))

        # Resistances: pins from the macro's LEF, stripes and vias from the DEF
        macros = {}
        for name, macro in layout["macros"].items():
            box = macro["box"]
            lef = layout["lefs"][macro["master"]]
            widths = collections.defaultdict(set)
            for layer, pin_widths in lef["pins"][net].items():
                widths[layer].update(round(value, 4) for value in pin_widths)
            for layer, width, x0, y0, x1, y1 in layout["stripes"][net]:
                if x0 / units < box[2] and box[0] < x1 / units and y0 / units < box[3] and box[1] < y1 / units:
                    widths[layer].add(round(width / units, 4))
            levels = collections.Counter()
            current = 0.0
            stacks = 0
            pin_current = 0.0
            for layer0, x0, y0, layer1, x1, y1, amps in own_grid(edges[name], box, lef["pins"][net], top_layer):
                if layer0 in lef["pins"][net] and layer1 != layer0:
                    pin_current += amps
                if layer0 == layer1:
                    if layer0 == top_layer:
                        continue
                    if len(widths[layer0]) != 1 or layer0 not in kit["sheet"]:
                        fail(f"{name}: no single width and resistance for {layer0} "
                             f"(widths {sorted(widths[layer0])})", 2)
                    ohms = kit["sheet"][layer0] * (abs(x1 - x0) + abs(y1 - y0)) / next(iter(widths[layer0]))
                    level = layer0
                else:
                    via = find_via(layout["placed_vias"][net], layer0, [(x0, y0), (x1, y1)], units)
                    if via is None:
                        fail(f"{name}: no {net} via on {layer0} at ({x0}, {y0}) in {def_path}", 2)
                    bottom, top, ohms = via_resistance(layout, kit, via)
                    if (bottom, top) != (layer0, layer1):
                        fail(f"{name}: the via at ({x0}, {y0}) joins {bottom} and {top}, not {layer0} and {layer1}", 2)
                    level = f"{layer0}-{layer1}"
                    if layer1 == top_layer:
                        current += amps
                        stacks += 1
                levels[level] += amps * amps * ohms
            if current <= 0:
                continue
            if abs(current - pin_current) > AGREEMENT * current:
                fail(f"{name} {net}: {1e3 * pin_current:.2f} mA leave its pins, {1e3 * current:.2f} mA reach "
                     f"{top_layer} from its grid", 2)
            pin_layers = sorted(lef["pins"][net])
            pin_count = sum(len(lef["pins"][net][layer]) for layer in pin_layers)
            crossing = sum(1 for x0, x1, _, _ in straps if x0 < box[2] and box[0] < x1)
            by_level = {level: power / current * 1e3 for level, power in levels.items()}
            pin_part = sum(value for level, value in by_level.items()
                           if level in pin_layers or level.split("-")[0] in pin_layers)
            macros[name] = {"master": macro["master"], "amps": current, "drop": macro_drop.get(name),
                            "liberty_mw": liberty_mw[name],
                            "levels": by_level, "sum": sum(by_level.values()), "pins": pin_count,
                            "stacks": stacks, "straps": crossing, "pin_part": pin_part,
                            "grid_part": sum(by_level.values()) - pin_part}
        if not macros:
            fail(f"{net}: no macro current found in {net}.current.csv", 2)

        result["nets"][net] = {
            "percent": float(reported.group(1)), "mv": float(reported.group(2)), "at": reported.group(3),
            "where": (float(reported.group(4)), float(reported.group(5))), "log_mv": worst_log,
            "supply": rail_volts, "watts": watts, "straps": len(straps), "centres": centres, "pitches": pitches,
            "strap_width": straps[0][1] - straps[0][0], "nearest": nearest, "worst": worst,
            "worst_cell": worst_cell, "per_strap": per_strap, "macros": macros}
    return result


def show_run(result):
    die_width = result["die"][2] - result["die"][0]
    die_height = result["die"][3] - result["die"][1]
    print(f"{result['name']}: {result['power_mw']:.1f} mW, die {die_width:.2f} x {die_height:.2f} um")
    for net, figures in result["nets"].items():
        amps = figures["watts"] / figures["supply"]
        strap_currents = [figures["per_strap"][index] for index in range(figures["straps"])]
        print(f"  {net}: {figures['percent']:.2f}% ({figures['mv']:.2f} mV) at {figures['at']} "
              f"({figures['where'][0]:.2f}, {figures['where'][1]:.2f}), {figures['nearest']:.2f} um from the "
              f"nearest of {figures['straps']} straps ({figures['strap_width']:.2f} um at "
              f"{'/'.join(f'{value:.2f}' for value in figures['pitches'])} um)")
        print(f"       {1e3 * amps:.1f} mA in all, {1e3 * amps / figures['straps']:.2f} mA a strap on average, "
              f"{1e3 * max(strap_currents):.2f} mA at most; worst standard cell {figures['worst_cell'][0]:.2f} mV "
              f"at {figures['worst_cell'][1]} ({figures['worst_cell'][2]:.1f}, {figures['worst_cell'][3]:.1f})")


def show_macros(result):
    print(f"{result['name']}: each macro's current through its own grid, its node's drop and the power it "
          "stands for (the Liberty model's and the rest, which the limits assume)")
    print(f"{'macro':34} {'master':20} {'net':4} {'mA':>6} {'mW':>6} {'Lib mW':>6} {'mV':>6} {'ohm':>6} "
          f"{'pins':>5} {'straps':>6} {'stacks':>6}")
    for net, figures in result["nets"].items():
        for name, macro in sorted(figures["macros"].items()):
            drop = macro["drop"] if macro["drop"] is not None else float("nan")
            print(f"{name:34} {macro['master']:20} {net:4} {1e3 * macro['amps']:6.2f} "
                  f"{1e3 * macro['amps'] * figures['supply']:6.2f} {macro['liberty_mw']:6.2f} {drop:6.2f} "
                  f"{drop / (1e3 * macro['amps']):6.3f} {macro['pins']:5} {macro['straps']:6} {macro['stacks']:6}")


def worst_macro(figures):
    name = max(figures["macros"], key=lambda key: figures["macros"][key]["drop"] or 0.0)
    return name, figures["macros"][name]


def main():
    platform = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", default="build/signoff/lampasas_vcc_1k", help="sign-off output folder")
    parser.add_argument("--def", dest="def_path", help="its layout (default: RUN/layout/final.def)")
    parser.add_argument("--reference", help="an earlier release's sign-off folder, side by side")
    parser.add_argument("--reference-def", help="its layout (default: REFERENCE/layout/final.def)")
    parser.add_argument("--limits", default="signoff/lampasas_vcc_1k.limits.toml")
    parser.add_argument("--rc", default=str(platform / "setRC.tcl"))
    parser.add_argument("--tech-lef", default=str(platform / "lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--lef-dir", default=str(platform / "lef"))
    args = parser.parse_args()

    try:
        limits = tomllib.loads(read_text(args.limits))
    except tomllib.TOMLDecodeError as error:
        fail(f"{args.limits}: {error}", 2)
    top_layer = limits.get("routing", {}).get("top_supply_layer")
    if not top_layer:
        fail(f"{args.limits} names no [routing] top_supply_layer", 2)
    kit = kit_values(args.rc, args.tech_lef)

    runs = [analyse(args.run, args.def_path or Path(args.run) / "layout/final.def", args.lef_dir, kit, top_layer)]
    if args.reference:
        runs.append(analyse(args.reference, args.reference_def or Path(args.reference) / "layout/final.def",
                            args.lef_dir, kit, top_layer))

    print("Static drop at each net's worst node, fed at every strap of the top supply layer")
    for result in runs:
        show_run(result)
    for result in runs:
        print()
        show_macros(result)

    # Worst macro of each net, by level
    print()
    print("Drop at each net's worst macro node by level (mV): each level's I^2 R over the macro's current")
    columns = [(result, net) for result in runs for net in NETS]
    levels = sorted({level for result, net in columns for level in worst_macro(result["nets"][net])[1]["levels"]},
                    key=lambda level: [int(re.sub(r"\D", "", part) or 0) for part in level.split("-")])
    width = max(len(f"{result['name']} {net}") for result, net in columns) + 1
    print(f"{'':12}" + "".join(f" {result['name'] + ' ' + net:>{width}}" for result, net in columns))
    print(f"{'macro':12}" + "".join(f" {worst_macro(result['nets'][net])[0].split('.')[-2]:>{width}}"
                                     for result, net in columns))
    print(f"{'current mA':12}" + "".join(f" {1e3 * worst_macro(result['nets'][net])[1]['amps']:{width}.2f}"
                                          for result, net in columns))
    for level in levels:
        print(f"{level:12}" + "".join(f" {worst_macro(result['nets'][net])[1]['levels'].get(level, 0.0):{width}.2f}"
                                       for result, net in columns))
    print(f"{'sum':12}" + "".join(f" {worst_macro(result['nets'][net])[1]['sum']:{width}.2f}" for result, net in columns))
    print(f"{'sign-off':12}" + "".join(f" {worst_macro(result['nets'][net])[1]['drop']:{width}.2f}"
                                        for result, net in columns))

    # Estimate: a pin path of b ohm from each pin, a grid path of a ohm
    # from each stack, both taken from the run's own worst macro
    print()
    for result, net in columns:
        name, macro = worst_macro(result["nets"][net])
        per_stack = macro["grid_part"] * macro["stacks"] / (1e3 * macro["amps"])
        per_pin = macro["pin_part"] * macro["pins"] / (1e3 * macro["amps"])
        print(f"{result['name']} {net}: drop = I x ({per_stack:.2f} ohm / stacks + {per_pin:.2f} ohm / pins) "
              f"at {name}")
        for other in runs:
            other_name, target = worst_macro(other["nets"][net])
            estimate = 1e3 * target["amps"] * (per_stack / target["stacks"] + per_pin / target["pins"])
            print(f"    {other['name']}: {1e3 * target['amps']:.2f} mA, {target['stacks']} stacks, "
                  f"{target['pins']} pins gives {estimate:.2f} mV, sign-off {target['drop']:.2f} mV")

    # Bump pitch
    print()
    bumps = {key: value for key, value in limits.get("power", {}).items() if "bump" in key or key == "sources"}
    if bumps:
        print(f"{args.limits} gives {bumps}; the block's straps stand {runs[0]['nets']['VDD']['pitches']} um apart")
    else:
        print(f"{args.limits} gives no bump pitch and no power sources ([power] holds "
              f"{', '.join(sorted(limits.get('power', {})))}), so the share of the chip's bump pitch is not computed.")

    # Verdict: the trace must give back the sign-off's own macro node voltages
    failures = []
    checked = 0
    for result, net in columns:
        figures = result["nets"][net]
        for name, macro in figures["macros"].items():
            checked += 1
            if macro["drop"] is None or abs(macro["sum"] - macro["drop"]) > AGREEMENT * macro["drop"]:
                failures.append(f"{result['name']} {net}: the levels give {macro['sum']:.2f} mV at {name}, "
                                f"the sign-off {macro['drop'] or 0.0:.2f} mV")
        if worst_macro(figures)[0] != figures["at"]:
            print(f"note: {result['name']} {net}'s worst node ({figures['at']}) is no macro's own node")
    for message in failures:
        print(f"FAIL {NAME}: {message}")
    if failures:
        sys.exit(1)
    print(f"PASS {NAME}: the drop by level at each of {checked} macro nodes is within {100 * AGREEMENT:.0f}% "
          "of the sign-off's")


if __name__ == "__main__":
    main()
