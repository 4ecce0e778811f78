#!/usr/bin/env python3
"""Threshold share, outline, starting utilization and scan chain lengths of the
routed design, each held to its target."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_floorplan  # noqa: E402

PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL", "ENDCAP")


class Table(check_floorplan.Report):
    def __init__(self):
        super().__init__()
        self.rows = []

    def result(self, check, passed, detail):
        super().result(check, passed, detail)
        self.rows.append((check, passed, detail.split(" (")[0]))


class Note(check_floorplan.Report):
    def result(self, check, passed, detail):
        print("info placed_%s, not judged: %s" % (check, detail.split(" (")[0]))


def standard_cells(design):
    cells = []
    for component in design["components"].values():
        master = component["master"]
        if check_floorplan.is_macro(component) or master.startswith(PHYSICAL_ONLY):
            continue
        if "_ASAP7_75t_" not in master:
            raise check_floorplan.DefError("unknown master %s" % master)
        cells.append(master)
    return cells


def check_slvt(report, design, limit):
    cells = standard_cells(design)
    if not cells:
        raise check_floorplan.DefError("no standard cells")
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    report.result("slvt_share", share <= limit,
                  "%.2f %% (%d of %d standard cells, at most %.0f %%)" % (share, slvt, len(cells), limit))
    return share


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("final_def")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--slvt-limit", type=float, default=28.0)
    parser.add_argument("--die-aspect", type=float, default=1.5)
    parser.add_argument("--aspect-tolerance", type=float, default=0.02)
    parser.add_argument("--utilization", type=float, default=48.0)
    parser.add_argument("--utilization-tolerance", type=float, default=1.0)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--chain-spread", type=float, default=0.10)
    args = parser.parse_args()

    report = Table()
    try:
        final = check_floorplan.read_def(args.final_def)
        sizes = check_floorplan.read_sizes(args.platform)
        check_slvt(report, final, args.slvt_limit)
        check_floorplan.check_aspect(report, final, args.die_aspect, args.aspect_tolerance)

        # starting utilization as the floorplan computes it with the spare groups, the placed design's for comparison
        check_floorplan.check_utilization(report, check_floorplan.read_def(args.floorplan_def), final, sizes,
                                          args.utilization, args.utilization_tolerance)
        placed = Note()
        check_floorplan.check_utilization(placed, check_floorplan.read_def(args.placed_def), {"components": {}},
                                          sizes, args.utilization, args.utilization_tolerance)

        check_floorplan.check_chains(report, final, args.chains, args.chain_spread)
        lengths = [len(chain) for chain in check_floorplan.trace_chains(final, args.chains)]
    except (check_floorplan.DefError, OSError, KeyError, ValueError) as error:
        print("FAIL design figures could not run: %s" % error)
        return 1

    print()
    print("%-14s %-8s %s" % ("figure", "verdict", "value"))
    for check, passed, value in report.rows:
        print("%-14s %-8s %s" % (check, "pass" if passed else "FAIL", value))
    print("chain lengths: %s" % " ".join(str(length) for length in lengths))
    print("%d passed, %d failed" % (report.passes, report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
