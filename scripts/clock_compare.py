#!/usr/bin/env python3
"""Clock insertion and skew of a changed layout against its base, from two
clock reports of the flow (make clock-report). Every row of the base must
have its match, and each figure may move by at most the limit.

    clock_compare.py BASE_REPORT CHANGED_REPORT [--limit PS]
"""
import argparse
import sys
from pathlib import Path

import clock_table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--limit", type=float, default=2.0, help="largest change in ps")
    args = parser.parse_args()

    try:
        base = clock_table.parse_report(Path(args.base))
        changed = clock_table.parse_report(Path(args.changed))
        if not base:
            raise ValueError(f"{args.base} has no rows")
    except (OSError, ValueError) as error:
        print(f"FAIL clock compare could not run: {error}")
        return 1

    def key(row):
        return row["mode"], row["corner"], row["group"], row["clock"]

    rows = {key(row): row for row in changed}
    problems = []
    largest = 0.0
    print("%-5s %-7s %-9s %-8s %8s %8s %8s %8s" % ("mode", "corner", "group", "clock", "d_min", "d_mean", "d_max",
                                                 "d_skew"))
    for row in base:
        other = rows.get(key(row))
        if other is None:
            problems.append("no row for %s %s %s %s" % key(row))
            continue
        deltas = [other[name] - row[name] for name in ("min", "mean", "max", "skew")]
        largest = max(largest, max(abs(delta) for delta in deltas))
        print("%-5s %-7s %-9s %-8s %8.1f %8.1f %8.1f %8.1f" % (key(row) + tuple(deltas)))
        if any(abs(delta) > args.limit for delta in deltas):
            problems.append("%s %s %s %s moves by more than %.1f ps" % (key(row) + (args.limit,)))
        if other["pins"] < row["pins"]:
            problems.append("%s %s %s %s reaches %d pins, fewer than the base's %d"
                            % (key(row) + (other["pins"], row["pins"])))
    for problem in problems[:20]:
        print("  " + problem)
    if problems:
        print("FAIL clock compare: %d problems" % len(problems))
        return 1
    print("PASS clock compare: %d rows, insertion and skew within %.1f ps of the base (largest change %.1f ps)"
          % (len(base), args.limit, largest))
    return 0


if __name__ == "__main__":
    sys.exit(main())
