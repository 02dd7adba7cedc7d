#!/usr/bin/env python3
"""Outline and pins of a LEF abstract against a reference LEF."""

import argparse
import re
import sys
from decimal import Decimal
from itertools import zip_longest
from pathlib import Path

NAME = "lef_pins"
SHOWN = 20
MACRO_FIELDS = ("CLASS", "ORIGIN", "SIZE", "FOREIGN", "SYMMETRY")
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")

# Section openers carry no semicolon. LAYER and VIA open sections only in a
# technology LEF, where they are skipped, and inside a PORT they end with one.
OPENERS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "SITE", "LAYER", "VIA", "VIARULE",
           "PROPERTYDEFINITIONS", "NONDEFAULTRULE"}


class Unreadable(Exception):
    pass


def statements(path):
    """Yields the first line and the tokens of each statement, with its ';'."""
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}") from None
    pending, start = [], 0
    for number, line in enumerate(lines, 1):
        tokens = line.split("#", 1)[0].split()
        if not pending and tokens and tokens[0] in OPENERS and ";" not in tokens:
            yield number, tokens
            continue
        for token in tokens:
            if not pending:
                start = number
            pending.append(token)
            if token == ";":
                yield start, pending
                pending = []
    if pending:
        raise Unreadable(f"{path}:{start}: no ';' before the end of the file")


def decimal(token):
    # Adding zero turns -0 into 0, and normalize() drops trailing zeros.
    return format((Decimal(token) + 0).normalize(), "f")


def cannot_parse(path, line, tokens, section):
    return Unreadable(f"{path}:{line}: cannot parse '{' '.join(tokens)}' in {section}")


def read_lef(path):
    items = statements(path)
    macro = None
    for line, tokens in items:
        if tokens[0] == "MACRO" and len(tokens) == 2:
            if macro:
                raise Unreadable(f"{path}:{line}: a second MACRO {tokens[1]}")
            macro = read_macro(path, items, tokens[1])
    if macro is None or not macro["pins"]:
        raise Unreadable(f"{path} holds no {'MACRO' if macro is None else 'pin'}")
    if not re.fullmatch(r"[\d.]+ BY [\d.]+", macro["fields"].get("SIZE", "")):
        raise Unreadable(f"{path}: MACRO {macro['fields']['MACRO']} has no SIZE of the form <w> BY <h>")
    return macro


def read_macro(path, items, name):
    macro = {"fields": {"MACRO": name}, "pins": {}}
    for line, tokens in items:
        keyword, values = tokens[0], tokens[1:-1]
        if tokens == ["END", name]:
            return macro
        elif tokens == ["OBS"]:
            # Skip the obstructions, which change with every layout
            for line, tokens in items:
                if tokens == ["END"]:
                    break
        elif keyword == "PIN" and len(tokens) == 2 and tokens[1] not in macro["pins"]:
            macro["pins"][tokens[1]] = read_pin(path, items, tokens[1])
        elif keyword in MACRO_FIELDS and tokens[-1] == ";" and values and keyword not in macro["fields"]:
            values = sorted(values) if keyword == "SYMMETRY" else values
            macro["fields"][keyword] = " ".join(decimal(value) if NUMBER.fullmatch(value) else value
                                                for value in values)
        else:
            raise cannot_parse(path, line, tokens, f"MACRO {name}")
    raise Unreadable(f"{path}: the file ends inside MACRO {name}")


def read_pin(path, items, name):
    pin = {"DIRECTION": None, "USE": None, "ports": []}
    for line, tokens in items:
        if tokens == ["END", name]:
            return pin
        elif tokens == ["PORT"]:
            pin["ports"].append(read_port(path, items, name))
        elif tokens[0] in ("DIRECTION", "USE") and len(tokens) > 2 and tokens[-1] == ";" and not pin[tokens[0]]:
            pin[tokens[0]] = " ".join(tokens[1:-1])
        else:
            raise cannot_parse(path, line, tokens, f"PIN {name}")
    raise Unreadable(f"{path}: the file ends inside PIN {name}")


def read_port(path, items, name):
    port, layer = {}, None
    for line, tokens in items:
        keyword, values = tokens[0], tokens[1:-1]
        numeric = tokens[-1] == ";" and all(NUMBER.fullmatch(value) for value in values)
        if tokens == ["END"]:
            return port
        elif keyword == "LAYER" and len(tokens) == 3 and tokens[2] == ";":
            layer = port.setdefault(tokens[1], [])
        elif layer is not None and numeric and (keyword == "RECT" and len(values) == 4 or
                                                keyword == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0):
            layer.append(" ".join([keyword, *map(decimal, values)]))
        else:
            raise cannot_parse(path, line, tokens, f"a PORT of PIN {name}")
    raise Unreadable(f"{path}: the file ends inside a PORT of PIN {name}")


def differ(subject, old, new):
    return f"{subject}: {old or 'none'} in the reference, {new or 'none'} in the built LEF"


def compare(reference, built):
    differences = [differ(field, reference["fields"].get(field), built["fields"].get(field))
                   for field in ("MACRO", *MACRO_FIELDS) if reference["fields"].get(field) != built["fields"].get(field)]
    for name in sorted(reference["pins"].keys() ^ built["pins"].keys()):
        differences.append(f"pin {name} is only in the {'reference' if name in reference['pins'] else 'built LEF'}")

    for name in sorted(reference["pins"].keys() & built["pins"].keys()):
        old, new = reference["pins"][name], built["pins"][name]
        differences += [differ(f"pin {name} {key}", old[key], new[key]) for key in ("DIRECTION", "USE") if old[key] != new[key]]
        if len(old["ports"]) != len(new["ports"]):
            differences.append(differ(f"pin {name} ports", len(old["ports"]), len(new["ports"])))
        for index, (old_port, new_port) in enumerate(zip(old["ports"], new["ports"]), 1):
            label = f"pin {name} port {index}" if len(old["ports"]) > 1 else f"pin {name}"
            for layer in sorted(old_port.keys() | new_port.keys()):
                pairs = zip_longest(old_port.get(layer, []), new_port.get(layer, []))
                differences += [differ(f"{label} {layer} shape {number}", old_shape, new_shape)
                                for number, (old_shape, new_shape) in enumerate(pairs, 1) if old_shape != new_shape]
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="LEF abstract of the released block")
    parser.add_argument("--built", required=True, help="LEF abstract of the new layout")
    args = parser.parse_args()
    try:
        reference, built = read_lef(args.reference), read_lef(args.built)
    except Unreadable as error:
        print(f"FAIL {NAME}: cannot run: {error}")
        return 2

    differences = compare(reference, built)
    for difference in differences[:SHOWN]:
        print(f"  {difference}")
    if len(differences) > SHOWN:
        print(f"  ... {len(differences) - SHOWN} more, {len(differences)} in all")
    if differences:
        print(f"FAIL {NAME}: {len(differences)} differences against {args.reference}")
        return 1
    width, _, height = reference["fields"]["SIZE"].split()
    print(f"PASS {NAME}: {len(reference['pins'])} pins, outline {width} x {height} um equal to {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
