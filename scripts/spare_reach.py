#!/usr/bin/env python3
"""Spare groups of a layout: count, area, the cells still free by kind and
region, and the reach from each register to the nearest group and the
nearest free spare flop.

A spare is free while every pin that it has connected is on its group's tie
nets. Registers are the scan and plain flops that are not spares.

    spare_reach.py FINAL_DEF --platform DIR [--group-reach UM] [--csv FILE]
"""
import argparse
import math
import re
import sys

import check_floorplan

REGION_NAMES = [["south-west", "south", "south-east"],
                ["west", "centre", "east"],
                ["north-west", "north", "north-east"]]


def spare_kind(name):
    match = re.match(r"spare_g\d+_([a-z]+)\d*$", name)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("final_def")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--group-reach", type=float, default=15.0,
                        help="largest distance in um from a register to the nearest group")
    parser.add_argument("--csv", help="every free spare with its place")
    args = parser.parse_args()

    try:
        design = check_floorplan.read_def(args.final_def)
        sizes = check_floorplan.read_sizes(args.platform)
        components = design["components"]
        spares = {name: component for name, component in components.items() if name.startswith("spare_")}
        if not spares:
            raise check_floorplan.DefError("no spare cells in %s" % args.final_def)
        tie_nets = {net for net in design["nets"] if re.match(r"spare_g\d+_(low|high)$", net)}
        connected = {}
        for net, pins in design["nets"].items():
            for inst, pin in pins:
                if inst in spares:
                    connected.setdefault(inst, []).append(net)

        def centre(name):
            component = components[name]
            width, height = sizes[component["master"]]
            x, y = component["location"]
            return x + width / 2, y + height / 2

        groups = {}
        area = 0.0
        free = []
        for name, component in spares.items():
            group = name.split("_")[1]
            groups.setdefault(group, []).append(centre(name))
            width, height = sizes[component["master"]]
            area += width * height
            if all(net in tie_nets for net in connected.get(name, [])):
                free.append(name)
        group_centres = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                         for points in groups.values()]
        free_flops = [centre(name) for name in free if spare_kind(name) == "flop"]
        registers = [(name, centre(name)) for name, component in components.items()
                     if re.match(r"(SDF|DFF)", component["master"]) and not name.startswith("spare_")]
        if not registers:
            raise check_floorplan.DefError("no registers in %s" % args.final_def)
        if not free_flops:
            raise check_floorplan.DefError("no free spare flop in %s" % args.final_def)
    except (check_floorplan.DefError, OSError, KeyError, ValueError) as error:
        print("FAIL spare reach could not run: %s" % error)
        return 1

    def nearest(point, targets):
        return min(math.hypot(point[0] - x, point[1] - y) for x, y in targets)

    group_reach = max((nearest(point, group_centres), name) for name, point in registers)
    flop_reach = max((nearest(point, free_flops), name) for name, point in registers)

    # free cells by kind and by a three-by-three split of the die
    left, bottom, right, top = design["die"]
    table = {}
    for name in free:
        x, y = centre(name)
        column = min(2, int(3 * (x - left) / (right - left)))
        row = min(2, int(3 * (y - bottom) / (top - bottom)))
        region = REGION_NAMES[row][column]
        table.setdefault(region, {}).setdefault(spare_kind(name), 0)
        table[region][spare_kind(name)] += 1
    kinds = sorted({spare_kind(name) for name in spares})
    print("%-11s %s" % ("region", " ".join("%5s" % kind for kind in kinds)))
    for row in REGION_NAMES:
        for region in row:
            counts = table.get(region, {})
            print("%-11s %s" % (region, " ".join("%5d" % counts.get(kind, 0) for kind in kinds)))
    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("instance,master,x_um,y_um\n")
            for name in sorted(free):
                x, y = centre(name)
                handle.write("%s,%s,%.3f,%.3f\n" % (name, components[name]["master"], x, y))

    print("spare cells: %d in %d groups, %.1f um2, %d in use, %d free"
          % (len(spares), len(groups), area, len(spares) - len(free), len(free)))
    print("reach to the nearest group: %.1f um (%s)" % group_reach)
    print("reach to the nearest free spare flop: %.1f um (%s)" % flop_reach)
    if group_reach[0] > args.group_reach:
        print("FAIL spare reach: a register lies %.1f um from the nearest group, above %.1f um"
              % (group_reach[0], args.group_reach))
        return 1
    print("PASS spare reach: every register within %.1f um of a group" % args.group_reach)
    return 0


if __name__ == "__main__":
    sys.exit(main())
