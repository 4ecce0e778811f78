#!/usr/bin/env python3
"""Group the setup endpoints of a path report by unit, path kind and logic depth."""
import argparse
import re
import sys
from collections import defaultdict

CELL_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)$")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$")


def register_name(instance):
    """Register name without lane, stream index, bit and synthesis suffix."""
    name = re.sub(r"\$.*$", "", instance)
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"u_lane\d", "u_lane*", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def point_name(text):
    """Register, port or macro that a start or end line names."""
    text = text.strip()
    if "/" in text:
        return register_name(text.rsplit("/", 1)[0])
    return register_name(text)


def unit_of(name):
    parts = [part for part in name.split(".") if part.startswith("u_")]
    if not parts:
        return "top"
    if parts[0] == "u_lane*" and len(parts) > 1:
        return "u_lane*." + parts[1]
    return parts[0]


def parse(report):
    paths = []
    blocks = report.split("Startpoint: ")[1:]
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end_line = next((line for line in lines if line.startswith("Endpoint: ")), None)
        group_line = next((line for line in lines if line.startswith("Path Group: ")), None)
        slack = next((SLACK_LINE.match(line) for line in lines if SLACK_LINE.match(line)), None)
        if end_line is None or group_line is None or slack is None:
            raise ValueError("unparsed path from %s" % start)
        end = end_line.split()[1]
        cells = [CELL_LINE.match(line) for line in lines]
        cells = [match for match in cells if match]
        data = []
        seen_start = False
        for match in cells:
            pin = match.group(3)
            if not seen_start:
                seen_start = pin.rsplit("/", 1)[0] == start or pin == start
                continue
            data.append(match)
        if not seen_start:
            raise ValueError("no launch pin on the path from %s" % start)
        # cells between the launch point and the endpoint
        end_instance = end.rsplit("/", 1)[0] if "/" in end else end
        instances = {match.group(3).rsplit("/", 1)[0] for match in data}
        instances.discard(start)
        instances.discard(end_instance)
        depth = len(instances)
        paths.append({
            "start": start, "end": end, "group": group_line.split(": ", 1)[1],
            "slack": float(slack.group(1)), "depth": depth,
        })
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--top", type=int, default=40, help="classes to print")
    parser.add_argument("--rst", help="write the table as reStructuredText")
    parser.add_argument("--title", default="Setup endpoints by class")
    args = parser.parse_args()

    try:
        text = open(args.report).read()
    except OSError as error:
        print("FAIL endpoint classes: %s" % error)
        return 1
    if "Startpoint: " not in text:
        print("FAIL endpoint classes: no path in %s" % args.report)
        return 1
    try:
        paths = parse(text)
    except ValueError as error:
        print("FAIL endpoint classes: %s" % error)
        return 1

    classes = defaultdict(list)
    for path in paths:
        start = point_name(path["start"])
        end = point_name(path["end"])
        unit = unit_of(end)
        short = [name[len(unit) + 1:] if name.startswith(unit + ".") else name for name in (start, end)]
        kind = "%s -> %s" % tuple(short)
        classes[(unit, kind)].append(path)

    rows = []
    for (unit, kind), members in classes.items():
        depths = [path["depth"] for path in members]
        rows.append((min(path["slack"] for path in members), unit, kind, min(depths), max(depths), len(members)))
    rows.sort()

    print("endpoints %d, classes %d, worst %.1f ps" % (len(paths), len(rows), rows[0][0]))
    for slack, unit, kind, low, high, count in rows[:args.top]:
        print("%8.1f  %-26s %4d  depth %2d-%-2d  %s" % (slack, unit, count, low, high, kind))

    if args.rst:
        with open(args.rst, "w") as out:
            out.write(".. list-table:: %s\n   :header-rows: 1\n\n" % args.title)
            out.write("   * - Unit\n     - Path kind\n     - Logic depth\n     - Worst slack (ps)\n     - Endpoints\n")
            for slack, unit, kind, low, high, count in rows[:args.top]:
                depth = "%d" % low if low == high else "%d to %d" % (low, high)
                out.write("   * - ``%s``\n     - ``%s``\n     - %s\n     - %.1f\n     - %d\n"
                          % (unit, kind, depth, slack, count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
