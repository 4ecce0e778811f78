#!/usr/bin/env python3
"""Worst paths of a sign-off run, as excerpts for the run records."""
import argparse
import re
import sys
from pathlib import Path

MODES = ["high", "low", "shift"]
CELL = re.compile(r"^\s*(?:\d+\s+)?[\d.]+\s+[\d.]+\s+[\d.]+\s+([\d.]+)\s+[v^]\s+(\S+)/(\w+)\s+\((\w+)\)")
PIN = re.compile(r"^\s*[\d.]+\s+[\d.]+\s+([\d.]+)\s+[v^]\s+(\S+)/(\w+)\s+\((\w+)\)")


def launch_points(lines):
    return {match.group(1) for line in lines for match in [re.search(r"[v^] (\S+)/QN?\s", line)] if match}


def parse_paths(report):
    text = report.read_text()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (.+)", block).group(1).strip()
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M)
        if not slack:
            raise ValueError(f"{report}: path {start} to {end} has no slack")
        lines = block.splitlines()
        arrival_at = next(i for i, line in enumerate(lines) if "data arrival time" in line)
        launch = [line for line in lines[:arrival_at]]
        if "/" in start or start in launch_points(lines[:arrival_at]):
            first = next((i for i, line in enumerate(lines[:arrival_at])
                          if re.search(rf"[v^] {re.escape(start)}/QN?\s", line)), None)
        else:
            first = None
        if first is None:
            first = next(i for i, line in enumerate(lines[:arrival_at])
                         if "input external delay" in line or re.search(rf"[v^] {re.escape(start)}/", line))
        data_cells = []
        for line in lines[first + 1:arrival_at]:
            match = re.search(r"[v^]\s+(\S+)/(\w+)\s+\((\w+)\)", line)
            if match and match.group(2) in ("Y", "Q", "QN", "CON", "SN"):
                data_cells.append((match.group(1), match.group(3)))
        pin = re.search(r"[v^] \S+/(\w+) \(", lines[arrival_at - 1])
        if pin:
            end = f"{end}/{pin.group(1)}"
        paths.append({"start": start, "end": end, "group": group, "slack": float(slack.group(1)),
                      "depth": len(data_cells), "cells": data_cells})
    if not paths:
        raise ValueError(f"{report} holds no path")
    return paths


def read_sinks(table):
    sinks = {}
    rows = []
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sink":
            sinks[fields[2].rsplit("/", 1)[0]] = (fields[1], float(fields[3]))
        elif fields[0] == "slack":
            rows.append(fields)
    if not sinks or not rows:
        raise ValueError(f"{table} has no sink or slack rows")
    return sinks, rows


def read_places(def_file):
    places = {}
    text = def_file.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for name, x, y in re.findall(r"^\s*- (\S+) \w+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    for name, x, y in re.findall(r"- (\S+) \+ NET .*?\+ PLACED \( (-?\d+) (-?\d+) \)", pins, re.S):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return places


def instance(point):
    return point.rsplit("/", 1)[0] if "/" in point else point


def unit(point):
    name = instance(point)
    parts = name.split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def describe(path, sinks, places):
    lines = []
    for role in ("start", "end"):
        point = path[role]
        name = instance(point)
        clock = sinks.get(name)
        arrival = f"{clock[0]} at {clock[1] * 1000:.1f} ps" if clock else "port"
        where = places.get(name) or places.get(name.split("[")[0])
        place = f"({where[0]:.1f}, {where[1]:.1f}) um" if where else "(place not found)"
        lines.append(f"   {role:5s} {point}  {arrival}  {place}")
    lines.append(f"   slack {path['slack'] * 1000:+.1f} ps, {path['depth']} cells in the data path, group {path['group']}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=Path, help="the sign-off's timing folder")
    parser.add_argument("def_file", type=Path, help="the final DEF")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()
    places = read_places(args.def_file)
    for mode in MODES:
        for corner, report, kind in (("SS", "setup.rpt", "setup"), ("FF", "hold.rpt", "hold")):
            paths = parse_paths(args.timing / mode / corner / report)
            sinks, _ = read_sinks(args.timing / mode / corner / "sta.tsv")
            worst = min(paths, key=lambda path: path["slack"])
            print(f"{mode}, {corner}, worst {kind}")
            print("\n".join(describe(worst, sinks, places)))
            if worst["cells"]:
                cells = ", ".join(f"{name} ({cell.split('_ASAP7')[0]})" for name, cell in worst["cells"])
                print(f"   cells: {cells}")
            print()
    sinks, rows = read_sinks(args.timing / "high" / "SS" / "sta.tsv")
    endpoints = {}
    for fields in rows:
        if fields[1] != "max":
            continue
        slack = float(fields[4])
        if fields[5] not in endpoints or slack < endpoints[fields[5]][0]:
            endpoints[fields[5]] = (slack, fields[6])
    print(f"high, SS, the {args.top} worst setup endpoints")
    for end, (slack, start) in sorted(endpoints.items(), key=lambda item: item[1][0])[:args.top]:
        print(f"   {slack * 1000:+7.1f} ps  {unit(end):24s} {end}  from {start}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
