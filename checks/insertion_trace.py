#!/usr/bin/env python3
"""clk's insertion after the tree on placement estimates against the routed, extracted wires (sessions in checks/insertion_trace.tcl)."""

import argparse
import collections
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

NAME = "insertion_trace"
SESSION = "checks/insertion_trace.tcl"
COLUMNS = ["net", "driver", "cell", "fanout", "input_arrival", "input_slew", "output_arrival", "load",
           "load_arrival", "load_slew"]

# Stage delays are differences of arrivals printed to 1 fs, so their sum
# must give the path's own difference to within rounding.
SUM_TOLERANCE_PS = 0.05


def fail(message, status=1):
    print(f"FAIL {NAME}: {message}")
    sys.exit(status)


def session(args, side, extra):
    tool = shlex.split(args.tool or "")
    if not tool:
        fail("no tool command given (--tool or TRACE_TOOL)", 2)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    log = out / f"{side}.log"
    environment = dict(os.environ, TRACE_SIDE=side.split("_")[0], TRACE_DIR=str(out / side), **extra)
    try:
        done = subprocess.run([*tool, SESSION], env=environment, stdout=open(log, "w"),
                              stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the {side} session timed out after {args.timeout} s, see {log}", 2)
    text = log.read_text(errors="replace")
    if done.returncode != 0 or re.search(r"^Error", text, re.MULTILINE):
        last = [line for line in text.splitlines() if line.strip()][-1:] or ["no output"]
        fail(f"the {side} session failed: {last[0]} (see {log})", 2)
    latest = re.search(r"^clk sinks at SS: (\d+), latest ([-0-9.]+) ps at (\S+)$", text, re.MULTILINE)
    traced = re.search(r"^clk path at SS to (\S+): \d+ nets, ([-0-9.]+) ps", text, re.MULTILINE)
    if not latest or not traced:
        fail(f"the {side} session left no insertion lines in {log}", 2)
    rows = read_table(out / side / f"{side.split('_')[0]}.tsv")
    return {"sinks": int(latest.group(1)), "latest": float(latest.group(2)), "latest_pin": latest.group(3),
            "sink": traced.group(1), "insertion": float(traced.group(2)), "rows": rows, "dir": out / side}


def read_table(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}", 2)
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path} does not begin with the columns {', '.join(COLUMNS)}", 2)
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number}: cannot parse '{line}'", 2)
        row = dict(zip(COLUMNS, fields))
        try:
            for key in ("output_arrival", "load_arrival", "load_slew"):
                row[key] = float(row[key])
            for key in ("input_arrival", "input_slew"):
                row[key] = float(row[key]) if row[key] else None
        except ValueError:
            fail(f"{path}:{number}: a time that is no number in '{line}'", 2)
        rows.append(row)
    if not rows:
        fail(f"{path} holds no stage", 2)
    return rows


def stage_delays(rows):
    """Per net: the driving cell's delay (the port's driving cell is counted into its wire), the wire and slews."""
    stages = []
    for row in rows:
        cell = None if row["input_arrival"] is None else row["output_arrival"] - row["input_arrival"]
        stages.append({"net": row["net"], "cell_name": row["cell"], "fanout": row["fanout"], "cell": cell,
                       "input_slew": row["input_slew"], "wire": row["load_arrival"] - row["output_arrival"],
                       "load_slew": row["load_slew"], "load": row["load"]})
    return stages


# Routed clock nets from the DEF: length by layer, and whether a register or
# macro hangs on the net (a sink net) or only buffers and clock gates (a trunk)
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|(\S+)")
TREE_CELLS = re.compile(r"(BUF|INV|ICG)")


def clock_nets(path):
    lengths = {}
    loads = {}
    masters = {}
    units = None
    statement = []
    section = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}", 2)
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif section == "components" and (match := re.match(r"\s*-\s+(\S+)\s+(\S+)", line)):
                masters[match.group(1).replace("\\", "")] = match.group(2)
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END NETS"):
                break
            elif section == "nets":
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text = "".join(statement)
                statement = []
                head = re.match(r"\s*-\s+(\S+)", text)
                if not head or "+ USE CLOCK" not in text:
                    continue
                name = head.group(1).replace("\\", "")
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0])
                loads[name] = [instance.replace("\\", "") for instance, pin in connections if instance != "PIN"]
                by_layer = collections.Counter()
                for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
                    tokens = POINT.findall(part)
                    if not tokens:
                        continue
                    layer = tokens[0][2]
                    points = []
                    x = y = None
                    for token_x, token_y, word in tokens[1:]:
                        if word:
                            if word in ("RECT", "+"):
                                break
                            continue
                        x = x if token_x == "*" else int(token_x)
                        y = y if token_y == "*" else int(token_y)
                        points.append((x, y))
                    for (x0, y0), (x1, y1) in zip(points, points[1:]):
                        by_layer[layer] += abs(x1 - x0) + abs(y1 - y0)
                lengths[name] = by_layer
    if units is None or not masters or not lengths:
        fail(f"{path} has no UNITS, COMPONENTS or USE CLOCK nets", 2)
    nets = {}
    for name, by_layer in lengths.items():
        unknown = [instance for instance in loads[name] if instance not in masters]
        if unknown:
            fail(f"{path}: {name} connects {unknown[0]}, which COMPONENTS does not list", 2)
        sink = any(not TREE_CELLS.match(masters[instance]) for instance in loads[name])
        nets[name] = {"sink": sink,
                      "layers": collections.Counter({layer: dbu / units for layer, dbu in by_layer.items()})}
    return nets


# Total resistance (ohm) and capacitance (fF) of the wanted nets in a SPEF
SCALE = {"OHM": 1.0, "KOHM": 1e3, "FF": 1e-3, "PF": 1.0, "NF": 1e3}


def spef_totals(path, wanted):
    c_unit = r_unit = None
    names = {}
    totals = {}
    current = None
    section = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}", 2)
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                _, value, unit = line.split()[:3]
                if unit.upper() not in SCALE:
                    fail(f"{path}: unit {unit} is not known", 2)
                if line.startswith("*C_UNIT"):
                    c_unit = float(value) * SCALE[unit.upper()] * 1e3
                else:
                    r_unit = float(value) * SCALE[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and re.match(r"\*\d+\s+\S+\s*$", line):
                index, name = line.split()
                names[index] = name.replace("\\", "")
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1].replace("\\", ""))
                current = None
                if name in wanted:
                    current = totals[name] = {"c": float(fields[2]) * c_unit, "r": 0.0}
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
            elif line.startswith("*END"):
                current = None
            elif current is not None and section == "res":
                fields = line.split()
                if len(fields) == 4:
                    current["r"] += float(fields[3]) * r_unit
    if c_unit is None or r_unit is None:
        fail(f"{path} has no C_UNIT or R_UNIT", 2)
    return totals


# The kit's wire values (ohm/um, fF/um) by layer, as the flow sources them
def layer_rc(path):
    values = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}", 2)
    for match in re.finditer(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", text):
        values[match.group(1)] = (float(match.group(2)) * 1e3, float(match.group(3)))
    if not values:
        fail(f"{path} sets no layer's resistance and capacitance", 2)
    return values


def flow_setting(name):
    match = re.search(rf"^set {name} (\S+)", Path("flow/settings.tcl").read_text(), re.MULTILINE)
    if not match:
        fail(f"flow/settings.tcl sets no {name}", 2)
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", default=os.environ.get("TRACE_TOOL"),
                        help="command that runs an OpenROAD script, with its thread count and -exit")
    parser.add_argument("--estimate", default="build/cts/lampasas_vcc.odb", help="database or DEF after the tree")
    parser.add_argument("--routed", default="build/final/lampasas_vcc.def", help="routed DEF")
    parser.add_argument("--spef", default="build/final/lampasas_vcc.final.spef", help="its extracted parasitics")
    parser.add_argument("--rc", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/setRC.tcl"))
    parser.add_argument("--out", default="build/checks/insertion_trace")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    if Path(args.routed).suffix != ".def":
        fail(f"{args.routed} is no DEF; the routed lengths are read from a DEF", 2)
    estimate = session(args, "estimate", {"TRACE_LAYOUT": args.estimate})
    routed = session(args, "routed", {"TRACE_LAYOUT": args.routed, "TRACE_SPEF": args.spef,
                                      "TRACE_SINK": estimate["sink"]})

    estimated_stages = stage_delays(estimate["rows"])
    routed_stages = stage_delays(routed["rows"])
    if [stage["net"] for stage in estimated_stages] != [stage["net"] for stage in routed_stages]:
        fail("the routed path to " + estimate["sink"] + " runs through other nets: "
             + " ".join(stage["net"] for stage in routed_stages))

    nets = clock_nets(args.routed)
    path_nets = [stage["net"] for stage in estimated_stages]
    missing = [net for net in path_nets if net not in nets]
    if missing:
        fail(f"{args.routed} has no routed clock net {', '.join(missing)}", 2)
    estimated_rc = spef_totals(estimate["dir"] / "estimate.spef", set(nets))
    routed_rc = spef_totals(args.spef, set(nets))
    for name, found in (("estimate", estimated_rc), ("extraction", routed_rc)):
        missing = [net for net in path_nets if net not in found]
        if missing:
            fail(f"the {name} has no parasitics for {', '.join(missing)}")
    kit = layer_rc(args.rc)
    clock_wire_layer = flow_setting("clock_wire_layer")
    clock_layers = flow_setting("clock_layers")
    if clock_wire_layer not in kit:
        fail(f"{args.rc} gives no values for {clock_wire_layer}", 2)

    # Path, stage by stage
    print(f"clk insertion at SS after the tree and on the routed wires, {estimate['sink']}")
    print(f"Estimate ({args.estimate}, placement estimates): {estimate['insertion']:.1f} ps, "
          f"the latest of {estimate['sinks']} sinks")
    print(f"Routed ({args.routed}, {args.spef}): {routed['insertion']:.1f} ps; "
          f"the latest sink there reads {routed['latest']:.1f} ps ({routed['latest_pin']})")
    print()
    print(f"{'net':34} {'fanout':>6} {'routed':>7}  {'input slew':>13}  {'cell delay':>13}  "
          f"{'wire delay':>13}  {'difference':>10}")
    print(f"{'':34} {'':>6} {'um':>7}  {'est':>6} {'rtd':>6}  {'est':>6} {'rtd':>6}  {'est':>6} {'rtd':>6}  {'ps':>10}")
    cell_difference = wire_difference = port_difference = 0.0
    for ours, theirs in zip(estimated_stages, routed_stages):
        routed_length = sum(nets[ours["net"]]["layers"].values())
        if ours["cell"] is None:
            slews = f"{'port':>13}"
            cells = f"{'':>13}"
            port_difference += ours["wire"] - theirs["wire"]
            difference = ours["wire"] - theirs["wire"]
        else:
            slews = f"{ours['input_slew']:6.1f} {theirs['input_slew']:6.1f}"
            cells = f"{ours['cell']:6.1f} {theirs['cell']:6.1f}"
            cell_difference += ours["cell"] - theirs["cell"]
            wire_difference += ours["wire"] - theirs["wire"]
            difference = ours["cell"] - theirs["cell"] + ours["wire"] - theirs["wire"]
        print(f"{ours['net']:34} {ours['fanout']:>6} {routed_length:7.1f}  {slews}  {cells}  "
              f"{ours['wire']:6.1f} {theirs['wire']:6.1f}  {difference:+10.1f}")
    total = estimate["insertion"] - routed["insertion"]
    print(f"{'sink slew':34} {'':>6} {'':>7}  {estimated_stages[-1]['load_slew']:6.1f} "
          f"{routed_stages[-1]['load_slew']:6.1f}")
    print(f"Estimate less routed: {total:+.1f} ps, of which {port_difference:+.1f} ps on the clock port's net "
          f"(driving cell and wire), {cell_difference:+.1f} ps in the tree's cells and "
          f"{wire_difference:+.1f} ps in their wires")
    stage_sum = port_difference + cell_difference + wire_difference
    arrival_difference = estimate["rows"][-1]["load_arrival"] - routed["rows"][-1]["load_arrival"]
    if abs(stage_sum - arrival_difference) > SUM_TOLERANCE_PS:
        fail(f"the stages add up to {stage_sum:+.2f} ps, the arrivals differ by {arrival_difference:+.2f} ps")

    # Parasitics of the path's nets
    print()
    print(f"{'net':34} {'layers, routed um':30} {'R ohm':>13}  {'C fF':>11}  {'ohm/um':>11}  {'fF/um':>11}")
    print(f"{'':34} {'':30} {'est':>6} {'ext':>6}  {'est':>5} {'ext':>5}  {'est':>5} {'ext':>5}  {'est':>5} {'ext':>5}")
    for net in path_nets:
        by_layer = nets[net]["layers"]
        length = sum(by_layer.values())
        if length <= 0:
            fail(f"{net} has no routed length in {args.routed}")
        mix = " ".join(f"{layer} {value:.0f}" for layer, value in sorted(by_layer.items()) if value >= 0.5)
        ours = estimated_rc[net]
        theirs = routed_rc[net]
        print(f"{net:34} {mix:30} {ours['r']:6.0f} {theirs['r']:6.0f}  {ours['c']:5.1f} {theirs['c']:5.1f}  "
              f"{ours['r'] / length:5.1f} {theirs['r'] / length:5.1f}  {ours['c'] / length:5.3f} {theirs['c'] / length:5.3f}")

    # Every clock net, per micron of routed wire, by class
    both = [net for net in nets if net in estimated_rc and net in routed_rc and sum(nets[net]["layers"].values()) > 0]
    if len(both) < len(nets) * 0.95:
        fail(f"only {len(both)} of {len(nets)} clock nets have parasitics in both the estimate and the extraction")
    classes = {"path": [net for net in path_nets],
               "trunk nets": [net for net in both if not nets[net]["sink"]],
               "sink nets": [net for net in both if nets[net]["sink"]],
               "every clock net": both}
    print()
    print(f"{'per routed um':16} {'nets':>5} {'routed um':>9}  {'estimate':>13}  {'extraction':>13}  "
          f"{'kit, same mix':>13}  layers")
    print(f"{'':16} {'':>5} {'':>9}  {'ohm':>6} {'fF':>6}  {'ohm':>6} {'fF':>6}  {'ohm':>6} {'fF':>6}")
    figures = {}
    trunk_layers = collections.Counter()
    for label, members in classes.items():
        by_layer = collections.Counter()
        for net in members:
            by_layer.update(nets[net]["layers"])
        length = sum(by_layer.values())
        unknown = [layer for layer in by_layer if layer not in kit]
        if unknown:
            fail(f"{args.rc} gives no values for {', '.join(unknown)}", 2)
        ours = {key: sum(estimated_rc[net][key] for net in members) / length for key in ("r", "c")}
        theirs = {key: sum(routed_rc[net][key] for net in members) / length for key in ("r", "c")}
        mix = {key: sum(kit[layer][index] * value for layer, value in by_layer.items()) / length
               for index, key in enumerate(("r", "c"))}
        figures[label] = (ours, theirs)
        if label == "trunk nets":
            trunk_layers = by_layer
        layers = " ".join(f"{layer} {100 * value / length:.0f}%" for layer, value in sorted(by_layer.items())
                          if value >= 0.005 * length)
        print(f"{label:16} {len(members):5} {length:9.0f}  {ours['r']:6.1f} {ours['c']:6.3f}  "
              f"{theirs['r']:6.1f} {theirs['c']:6.3f}  {mix['r']:6.1f} {mix['c']:6.3f}  {layers}")
    wire_r, wire_c = kit[clock_wire_layer]
    print(f"set_wire_rc -clock -layer {clock_wire_layer}: {wire_r:.1f} ohm/um, {wire_c:.3f} fF/um; "
          f"clock routing layers {clock_layers}")
    ours, theirs = figures["trunk nets"]
    print(f"On the trunk nets the estimate holds {100 * (ours['c'] / theirs['c'] - 1):+.0f}% of capacitance and "
          f"{100 * (ours['r'] / theirs['r'] - 1):+.0f}% of resistance against the extraction; "
          f"{clock_wire_layer} would hold {100 * (wire_c / theirs['c'] - 1):+.0f}% and "
          f"{100 * (wire_r / theirs['r'] - 1):+.0f}% per micron.")
    extracted_r, extracted_c = theirs["r"], theirs["c"]
    print(f"The trunks' extraction per micron is set_wire_rc -clock -resistance {extracted_r / 1e3:.4g} "
          f"-capacitance {extracted_c:.4g}.")

    # The estimate again with those values, to see whether the tool's estimate follows set_wire_rc -clock
    matched = session(args, "estimate_matched", {
        "TRACE_LAYOUT": args.estimate, "TRACE_SINK": estimate["sink"],
        "TRACE_CLOCK_WIRE_RC": f"-resistance {extracted_r / 1e3:.6g} -capacitance {extracted_c:.6g}"})
    moved = matched["insertion"] - estimate["insertion"]
    print(f"Estimate with those values: {matched['insertion']:.1f} ps ({moved:+.1f} ps)"
          + ("; this tool's clock estimate does not follow set_wire_rc -clock" if abs(moved) < 0.05 else ""))

    # And with the clock routing layers narrowed to those that hold three
    # quarters of the trunks, for an estimate that goes by the clock layers
    held = []
    for layer, value in trunk_layers.most_common():
        held.append(layer)
        if sum(trunk_layers[name] for name in held) >= 0.75 * sum(trunk_layers.values()):
            break
    order = sorted(held, key=lambda name: int(re.sub(r"\D", "", name) or 0))
    narrowed = f"{order[0]}-{order[-1]}" if len(order) > 1 else order[0]
    layered = session(args, "estimate_layers", {
        "TRACE_LAYOUT": args.estimate, "TRACE_SINK": estimate["sink"], "TRACE_CLOCK_LAYERS": narrowed})
    print(f"Estimate with clock routing layers {narrowed}: {layered['insertion']:.1f} ps "
          f"({layered['insertion'] - estimate['insertion']:+.1f} ps)")

    print(f"PASS {NAME}: {total:+.1f} ps from estimate to routed wires at {estimate['sink']}, "
          f"{port_difference:+.1f} on the port net, {cell_difference:+.1f} in cells, {wire_difference:+.1f} in wires")


if __name__ == "__main__":
    main()
