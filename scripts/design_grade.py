#!/usr/bin/env python3
"""Write the design description of a speed grade from design.json: the given
clocks take new periods and targets, the flow takes its own constraints, and
every other key is copied as it stands."""

import argparse
import json
import sys

WIDTH = 100


def layout(value, indent, key_text):
    # a value stays on one line when it fits, otherwise each member gets a line of its own
    flat = json.dumps(value)
    if not isinstance(value, (dict, list)) or not value or len(" " * indent + key_text + flat) + 1 <= WIDTH:
        return key_text + flat
    inner = " " * (indent + 2)
    if isinstance(value, dict):
        members = [inner + layout(item, indent + 2, json.dumps(name) + ": ") for name, item in value.items()]
        brackets = "{}"
    else:
        members = [inner + layout(item, indent + 2, "") for item in value]
        brackets = "[]"
    return key_text + brackets[0] + "\n" + ",\n".join(members) + "\n" + " " * indent + brackets[1]


def parse_clock(text):
    port, _, period = text.partition("=")
    try:
        return port, float(period)
    except ValueError:
        raise argparse.ArgumentTypeError("expected PORT=PERIOD_NS, got %r" % text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="design description of the base grade")
    parser.add_argument("--clock", type=parse_clock, action="append", default=[], metavar="PORT=NS")
    parser.add_argument("--sdc", action="append", required=True, help="constraints of the flow at this grade")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)

    clocks = {clock["port"]: clock for clock in design["clocks"]}
    for port, period in args.clock:
        if port not in clocks:
            print("design_grade: no clock %s in %s" % (port, args.source), file=sys.stderr)
            return 1
        clocks[port]["period_ns"] = period
        clocks[port]["target_ns"] = period
    design["flow"]["sdc"] = args.sdc

    with open(args.out, "w") as handle:
        handle.write(layout(design, 0, "") + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
