#!/usr/bin/env python3
"""Outline and pins of a layout from its DEF, as a plain table that a later
layout can be held to (pin_compare.py).

    pin_table.py DEF --layout TEXT --out TABLE [--sha256 EXPECTED]
"""
import argparse
import csv
import hashlib
import re
import sys
from pathlib import Path

PIN_COLUMNS = ["pin", "name", "direction", "port", "layer", "left", "bottom", "right", "top", "x", "y", "orientation"]
DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
# pin properties that hold no geometry
SKIPPED = {"SPECIAL": 0, "USE": 1, "NET": 1}


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.pins = {}

    def shapes(self):
        for name in sorted(self.pins, key=natural_order):
            for row in self.pins[name]["shapes"]:
                yield (name, self.pins[name]["direction"]) + row


def natural_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def number(token, where):
    try:
        return int(token)
    except ValueError:
        raise ValueError(f"{where}: {token!r} is not a whole number of database units") from None


def points(tokens, where):
    values = []
    for index in range(0, len(tokens), 4):
        point = tokens[index:index + 4]
        if len(point) != 4 or point[0] != "(" or point[3] != ")":
            raise ValueError(f"{where}: cannot read a point at {' '.join(point)!r}")
        values.append((number(point[1], where), number(point[2], where)))
    return values


def statements(handle):
    """DEF statements as token lists, with the number of the line each begins on."""
    tokens = []
    start = 0
    for line_number, line in enumerate(handle, 1):
        words = line.split()
        # END lines carry no semicolon
        if not tokens and words[:1] == ["END"]:
            yield line_number, words
            continue
        for word in words:
            if not tokens:
                start = line_number
            if word == ";":
                yield start, tokens
                tokens = []
            else:
                tokens.append(word)
    if tokens:
        raise ValueError(f"line {start}: statement without its closing ';'")


def parse_pin(tokens, where):
    if len(tokens) < 2 or tokens[0] != "-":
        raise ValueError(f"{where}: not a pin: {' '.join(tokens[:6])!r}")
    name = tokens[1]
    pin = {"direction": None, "shapes": []}
    port = 0
    shapes = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise ValueError(f"{where}: pin {name}: unparsed {' '.join(tokens[index:index + 4])!r}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in SKIPPED:
            index += SKIPPED[keyword]
        elif keyword == "DIRECTION":
            if tokens[index] not in DIRECTIONS:
                raise ValueError(f"{where}: pin {name}: unknown direction {tokens[index]!r}")
            pin["direction"] = tokens[index]
            index += 1
        elif keyword == "PORT":
            if shapes:
                raise ValueError(f"{where}: pin {name}: port {port} has shapes but no placement")
            port += 1
        elif keyword == "LAYER":
            if port == 0:
                port = 1
            layer = tokens[index]
            rectangle = points(tokens[index + 1:index + 9], where)
            if len(rectangle) != 2:
                raise ValueError(f"{where}: pin {name}: layer {layer} without a rectangle")
            (left, bottom), (right, top) = rectangle
            shapes.append((port, layer, left, bottom, right, top))
            index += 9
        elif keyword in ("PLACED", "FIXED", "COVER"):
            (x, y), = points(tokens[index:index + 4], where)
            orientation = tokens[index + 4] if index + 4 < len(tokens) else None
            if orientation not in ORIENTATIONS:
                raise ValueError(f"{where}: pin {name}: unknown orientation {orientation!r}")
            if not shapes:
                raise ValueError(f"{where}: pin {name}: placement without shapes")
            pin["shapes"] += [shape + (x, y, orientation) for shape in shapes]
            shapes = []
            index += 5
        else:
            raise ValueError(f"{where}: pin {name}: unparsed + {keyword}")
    if shapes or not pin["shapes"]:
        raise ValueError(f"{where}: pin {name} is not placed")
    if pin["direction"] is None:
        raise ValueError(f"{where}: pin {name} has no direction")
    return name, pin


def read_def(path):
    layout = Layout()
    declared = None
    in_pins = False
    with open(path) as handle:
        for line_number, tokens in statements(handle):
            where = f"{path}:{line_number}"
            if in_pins:
                if tokens == ["END", "PINS"]:
                    in_pins = False
                    break
                try:
                    name, pin = parse_pin(tokens, where)
                except IndexError:
                    raise ValueError(f"{where}: pin statement ends early: {' '.join(tokens[:8])!r}") from None
                if name in layout.pins:
                    raise ValueError(f"{where}: pin {name} is given twice")
                layout.pins[name] = pin
            elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(tokens) == 4:
                layout.units = number(tokens[3], where)
            elif tokens[:1] == ["DIEAREA"]:
                layout.die = points(tokens[1:], where)
                if len(layout.die) < 2:
                    raise ValueError(f"{where}: outline with fewer than two points")
            elif tokens[:1] == ["PINS"] and len(tokens) == 2:
                declared = number(tokens[1], where)
                in_pins = True
    if in_pins:
        raise ValueError(f"{path}: PINS section without its END")
    missing = [what for what, value in (("UNITS", layout.units), ("DIEAREA", layout.die), ("PINS", declared))
               if value is None]
    if missing:
        raise ValueError(f"{path}: no {' or '.join(missing)}")
    if declared != len(layout.pins):
        raise ValueError(f"{path}: PINS declares {declared} pins but holds {len(layout.pins)}")
    return layout


def read_table(path):
    layout = Layout()
    with open(path, newline="") as handle:
        for line_number, row in enumerate(csv.reader(handle), 1):
            where = f"{path}:{line_number}"
            if not row or row[0].startswith("#"):
                continue
            if row[0] == "units" and len(row) == 2:
                layout.units = number(row[1], where)
            elif row[0] == "die" and len(row) >= 5 and len(row) % 2 == 1:
                layout.die = [(number(row[i], where), number(row[i + 1], where)) for i in range(1, len(row), 2)]
            elif row[0] == "pin" and len(row) == len(PIN_COLUMNS):
                _, name, direction, port, layer, left, bottom, right, top, x, y, orientation = row
                if direction not in DIRECTIONS or orientation not in ORIENTATIONS:
                    raise ValueError(f"{where}: unparsed row {','.join(row)!r}")
                pin = layout.pins.setdefault(name, {"direction": direction, "shapes": []})
                if pin["direction"] != direction:
                    raise ValueError(f"{where}: pin {name} with two directions")
                pin["shapes"].append((number(port, where), layer) + tuple(
                    number(value, where) for value in (left, bottom, right, top, x, y)) + (orientation,))
            else:
                raise ValueError(f"{where}: unparsed row {','.join(row)!r}")
    if layout.units is None or layout.die is None or not layout.pins:
        raise ValueError(f"{path}: needs its units, die and pin rows")
    return layout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--layout", required=True, help="the layout the DEF belongs to, for the header")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--sha256", help="the DEF's expected SHA-256")
    args = parser.parse_args()

    try:
        digest = sha256(args.def_file)
        if args.sha256 is not None and digest != args.sha256:
            raise ValueError(f"{args.def_file} has SHA-256 {digest}, not {args.sha256}")
        layout = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL pin table: {error}")
        return 1

    with open(args.out, "w", newline="") as handle:
        handle.write(f"# generated by scripts/pin_table.py from the final DEF of {args.layout} "
                     f"(SHA-256 {digest}); edit the script, not the table\n")
        handle.write("# shapes relative to the placement of their port, in database units; "
                     "pin rows: " + ",".join(PIN_COLUMNS) + "\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["units", layout.units])
        writer.writerow(["die"] + [value for point in layout.die for value in point])
        for row in layout.shapes():
            writer.writerow(("pin",) + row)
    shapes = sum(len(pin["shapes"]) for pin in layout.pins.values())
    print(f"pin table: {len(layout.pins)} pins, {shapes} shapes, outline "
          + " ".join(f"({x} {y})" for x, y in layout.die) + f", written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
