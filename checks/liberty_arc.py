#!/usr/bin/env python3
"""Delay and output transition of one cell arc, read from its NLDM tables by bilinear interpolation."""

import argparse
import gzip
import re
import sys
from pathlib import Path

NAME = "liberty_arc"

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!*&|~\[\]\']+|[(){}:;,]')
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
LOAD_UNITS = {"ff": 1.0, "pf": 1000.0}


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(2)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def attribute(self, name, default=None):
        return self.attributes.get(name, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


# Parser

def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ").replace("\\\r\n", " ")
    return TOKEN.findall(text)


def parse_statements(tokens, start, group):
    position = start
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return position + 1
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            position += 2
            value = []
            while position < len(tokens) and tokens[position] not in (";", "}"):
                value.append(unquote(tokens[position]))
                position += 1
            group.attributes[name] = " ".join(value)
        elif following == "(":
            position += 2
            args = []
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(unquote(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                child = Group(name, args)
                position = parse_statements(tokens, position + 1, child)
                group.groups.append(child)
            else:
                group.attributes[name] = args
        else:
            raise ValueError(f"unexpected '{token}' before '{following}'")
    return position


def parse_block(text, kind):
    tokens = tokens_of(text)
    if len(tokens) < 4 or tokens[0] != kind or tokens[1] != "(":
        raise ValueError(f"text does not begin a {kind} group")
    closing = tokens.index(")")
    group = Group(kind, [unquote(token) for token in tokens[2:closing] if token != ","])
    if tokens[closing + 1] != "{":
        raise ValueError(f"{kind} group without a body")
    parse_statements(tokens, closing + 2, group)
    return group


def matching_brace(text, opening):
    depth = 0
    for match in re.finditer(r"[{}]", text[opening:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return opening + match.end()
    raise ValueError("unbalanced braces")


def read_library(path, cell_name):
    try:
        raw = Path(path).read_bytes()
        text = (gzip.decompress(raw) if raw[:2] == b"\x1f\x8b" else raw).decode("utf-8", errors="replace")
    except (OSError, EOFError, gzip.BadGzipFile) as error:
        fail(f"cannot read {path}: {error}")

    first_cell = re.search(r"\n\s*cell\s*\(", text)
    if not re.search(r"^\s*library\s*\(", re.sub(r"/\*.*?\*/", "", text[:first_cell.start() if first_cell else 20000],
                                                 flags=re.S), re.M):
        fail(f"{path} is not a Liberty library")
    header_text = text[:first_cell.start()] if first_cell else text
    header_text = header_text[header_text.index("library"):] + "\n}"
    header = parse_block(header_text, "library")

    found = re.search(r'\n\s*cell\s*\(\s*"?' + re.escape(cell_name) + r'"?\s*\)\s*\{', text)
    if not found:
        fail(f"no cell {cell_name} in {path}")
    start = found.start() + text[found.start():].index("cell")
    end = matching_brace(text, text.index("{", start))
    return header, parse_block(text[start:end], "cell")


# Tables

def number_list(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(item) for item in re.split(r"[,\s]+", value.strip()) if item]


def table_of(group, templates):
    template = templates.get(group.args[0] if group.args else "")
    variables = []
    if template is not None:
        variables = [template.attribute(f"variable_{axis}") for axis in (1, 2) if template.attribute(f"variable_{axis}")]
    indices = []
    for axis in (1, 2):
        value = group.attribute(f"index_{axis}")
        if value is None and template is not None:
            value = template.attribute(f"index_{axis}")
        if value is not None:
            indices.append(number_list(value))
    rows = [number_list(row) for row in group.attribute("values", [])]
    if not rows:
        raise ValueError(f"{group.kind} holds no values")
    if len(indices) != len(variables):
        raise ValueError(f"{group.kind}: {len(indices)} index lists for the variables {variables}")
    if len(indices) == 2 and (len(rows) != len(indices[0]) or any(len(row) != len(indices[1]) for row in rows)):
        raise ValueError(f"{group.kind}: {len(rows)} rows against {len(indices[0])} x {len(indices[1])} points")
    return variables, indices, rows


def bracket(points, value, label, extrapolate):
    if len(points) < 2:
        raise ValueError(f"{label} has {len(points)} index point")
    outside = value < points[0] or value > points[-1]
    if outside and not extrapolate:
        raise ValueError(f"{label} {value:g} lies outside the table ({points[0]:g} to {points[-1]:g})")
    lower = 0
    while lower < len(points) - 2 and value > points[lower + 1]:
        lower += 1
    return lower, outside


def lookup(table, slew, load, extrapolate):
    variables, indices, rows = table
    at = {"input_net_transition": slew, "total_output_net_capacitance": load}
    for variable in variables:
        if variable not in at:
            raise ValueError(f"table variable {variable} is not the input transition or the output load")
    if len(variables) == 1:
        indices = [indices[0], [0.0, 1.0]]
        rows = [[value, value] for value in rows[0]]
        variables = variables + ["none"]
        at["none"] = 0.0
    first, second = (at[variable] for variable in variables)
    row, first_out = bracket(indices[0], first, variables[0], extrapolate)
    column, second_out = bracket(indices[1], second, variables[1], extrapolate)
    x0, x1 = indices[0][row:row + 2]
    y0, y1 = indices[1][column:column + 2]
    corners = [[rows[row][column], rows[row][column + 1]], [rows[row + 1][column], rows[row + 1][column + 1]]]
    dx = (first - x0) / (x1 - x0)
    dy = (second - y0) / (y1 - y0)
    value = ((1 - dx) * (1 - dy) * corners[0][0] + (1 - dx) * dy * corners[0][1]
             + dx * (1 - dy) * corners[1][0] + dx * dy * corners[1][1])
    return {"variables": variables, "first": (x0, x1), "second": (y0, y1), "corners": corners,
            "value": value, "outside": first_out or second_out}


def show_lookup(label, result, unit):
    first_name, second_name = result["variables"]
    (x0, x1), (y0, y1) = result["first"], result["second"]
    corners = result["corners"]
    print(f"    {label}: {first_name} {x0:g} .. {x1:g}, {second_name} {y0:g} .. {y1:g}")
    print(f"      {'':>10} {y0:>10g} {y1:>10g}")
    print(f"      {x0:>10g} {corners[0][0]:>10.4f} {corners[0][1]:>10.4f}")
    print(f"      {x1:>10g} {corners[1][0]:>10.4f} {corners[1][1]:>10.4f}")
    note = "  (extrapolated beyond the table)" if result["outside"] else ""
    print(f"      = {result['value']:.3f} {unit}{note}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", help="Liberty file, .lib or .lib.gz")
    parser.add_argument("cell")
    parser.add_argument("related_pin", help="input pin of the arc")
    parser.add_argument("output_pin")
    parser.add_argument("edge", choices=["rise", "fall"], help="output edge: cell_rise or cell_fall")
    parser.add_argument("slew", type=float, help="input transition in ps")
    parser.add_argument("load", type=float, help="total output capacitance in fF")
    parser.add_argument("--extrapolate", action="store_true",
                        help="extend the edge cells linearly where the point lies outside the table")
    args = parser.parse_args()

    header, cell = read_library(args.liberty, args.cell)
    time_unit = header.attribute("time_unit", "1ns").replace(" ", "").lower()
    load_unit = header.attribute("capacitive_load_unit", ["1", "pf"])
    if time_unit not in TIME_UNITS or len(load_unit) != 2 or load_unit[1].lower() not in LOAD_UNITS:
        fail(f"units time {time_unit} and load {load_unit} are not handled")
    ps_per_unit = TIME_UNITS[time_unit]
    ff_per_unit = float(load_unit[0]) * LOAD_UNITS[load_unit[1].lower()]
    slew = args.slew / ps_per_unit
    load = args.load / ff_per_unit
    templates = {group.args[0]: group for group in header.children("lu_table_template") if group.args}

    outputs = [pin for pin in cell.children("pin") if args.output_pin in pin.args]
    if not outputs:
        fail(f"cell {args.cell} has no pin {args.output_pin}")
    arcs = [timing for timing in outputs[0].children("timing")
            if args.related_pin in timing.attribute("related_pin", "").split()]
    if not arcs:
        fail(f"no timing arc from {args.related_pin} to {args.output_pin} in {args.cell}")

    delay_name = f"cell_{args.edge}"
    transition_name = f"{args.edge}_transition"
    print(f"{args.cell} {args.related_pin} -> {args.output_pin} {args.edge}, slew {args.slew:g} ps, load {args.load:g} fF")
    print(f"  {Path(args.liberty).name}: time unit {time_unit}, load unit {load_unit[0]}{load_unit[1]}")
    delays = []
    for number, arc in enumerate(arcs, 1):
        when = arc.attribute("when", "(no condition)")
        sense = arc.attribute("timing_sense", "?")
        kind = arc.attribute("timing_type", "combinational")
        tables = {table.kind: table for table in arc.groups}
        if delay_name not in tables or transition_name not in tables:
            fail(f"arc {number} ({when}) has no {delay_name} or {transition_name} table")
        try:
            delay = lookup(table_of(tables[delay_name], templates), slew, load, args.extrapolate)
            transition = lookup(table_of(tables[transition_name], templates), slew, load, args.extrapolate)
        except ValueError as error:
            fail(f"arc {number} ({when}): {error}")
        delay["value"] *= ps_per_unit
        transition["value"] *= ps_per_unit
        print(f"  arc {number}: when {when}, {sense}, {kind}")
        show_lookup(delay_name, delay, "ps")
        show_lookup(transition_name, transition, "ps")
        delays.append((delay["value"], transition["value"], number, when))

    shortest = min(delays)
    longest = max(delays)
    print(f"Arcs: {len(delays)}; {delay_name} {shortest[0]:.3f} to {longest[0]:.3f} ps")
    print(f"  shortest {shortest[0]:.3f} ps, transition {shortest[1]:.3f} ps, arc {shortest[2]}, when {shortest[3]}")
    print(f"  longest  {longest[0]:.3f} ps, transition {longest[1]:.3f} ps, arc {longest[2]}, when {longest[3]}")


if __name__ == "__main__":
    main()
