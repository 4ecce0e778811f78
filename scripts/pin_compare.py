#!/usr/bin/env python3
"""Outline and pins of a layout against a table written by pin_table.py, in
database units and without tolerance. Every pin of the table must be in the
DEF with the same direction, layers, shapes and placement, and the DEF may
hold no other pin.

    pin_compare.py TABLE DEF
"""
import argparse
import sys
from collections import Counter
from pathlib import Path

import pin_table


def placements(shapes):
    return sorted({(port, x, y, orientation) for port, _, _, _, _, _, x, y, orientation in shapes})


def layers(shapes):
    return sorted({layer for _, layer, *_ in shapes})


def outline(points):
    return " ".join(f"({x} {y})" for x, y in points)


def rectangles(shapes):
    text = "; ".join("%s (%d %d) (%d %d)" % row[1:6] for row in shapes[:3])
    return text + (f" and {len(shapes) - 3} more" if len(shapes) > 3 else "")


def differences(name, expected, actual):
    found = []
    if expected["direction"] != actual["direction"]:
        found.append(f"{name} is {actual['direction']}, the table has {expected['direction']}")
    same_layers = layers(expected["shapes"]) == layers(actual["shapes"])
    same_place = placements(expected["shapes"]) == placements(actual["shapes"])
    if not same_layers:
        found.append(f"{name} on layer {' '.join(layers(actual['shapes']))}, "
                     f"the table has {' '.join(layers(expected['shapes']))}")
    if not same_place:
        where = ", ".join("port %d at (%d %d) %s" % place for place in placements(actual["shapes"]))
        table = ", ".join("port %d at (%d %d) %s" % place for place in placements(expected["shapes"]))
        found.append(f"{name} moved to {where}, the table has {table}")
    if same_layers and same_place and Counter(expected["shapes"]) != Counter(actual["shapes"]):
        new = list((Counter(actual["shapes"]) - Counter(expected["shapes"])).elements())
        old = list((Counter(expected["shapes"]) - Counter(actual["shapes"])).elements())
        found.append(f"{name} reshaped, {rectangles(new) or 'no shape'} "
                     f"in place of the table's {rectangles(old) or 'none'}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("table", type=Path)
    parser.add_argument("def_file", type=Path)
    args = parser.parse_args()

    try:
        table = pin_table.read_table(args.table)
        layout = pin_table.read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL pin compare could not run: {error}")
        return 1

    problems = []
    if layout.units != table.units:
        problems.append(f"database units {layout.units} per micron, the table has {table.units}")
    if layout.die != table.die:
        problems.append(f"outline {outline(layout.die)}, the table has {outline(table.die)}")
    for name in sorted(table.pins, key=pin_table.natural_order):
        if name not in layout.pins:
            problems.append(f"{name} missing")
        else:
            problems += differences(name, table.pins[name], layout.pins[name])
    for name in sorted(set(layout.pins) - set(table.pins), key=pin_table.natural_order):
        problems.append(f"{name} is not in the table")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"FAIL pin compare: {len(problems)} {'difference' if len(problems) == 1 else 'differences'} "
              f"from {args.table}")
        return 1
    directions = Counter(pin["direction"] for pin in table.pins.values())
    shapes = sum(len(pin["shapes"]) for pin in table.pins.values())
    print(f"PASS pin compare: outline {outline(table.die)} and {len(table.pins)} pins "
          f"({', '.join(f'{count} {direction.lower()}' for direction, count in sorted(directions.items()))}) "
          f"with {shapes} shapes as in {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
