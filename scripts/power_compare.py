#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

GROUPS = [
    ("tree", "Clock tree buffers and inverters, other than register-file clock drivers"),
    ("regfile drivers", "Register-file clock drivers, buffers and inverters"),
    ("merge", "Clock mux merge cells"),
    ("gates", "Clock gates, other than register-file clock gates"),
    ("regfile gates", "Register-file clock gates"),
    ("clock pins", "Register clock pins"),
    ("registers", "Registers, other than the clock pin"),
    ("hold", "Hold cells"),
    ("other", "Other logic"),
    ("spare", "Spare cells"),
]
CLOCK_NETWORK = ("tree", "regfile drivers", "merge", "gates", "regfile gates", "clock pins")
TOTALS = ("macro", "stated", "layout total", "signoff total")
THRESHOLDS = ("LVT", "RVT", "SLVT", "physical")
# the layout tool and the sign-off time the same database, parasitics and activity
SIGNOFF_TOLERANCE = 0.005


def read_table(path, columns, keys):
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    with path.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise ValueError(f"{path} has the header {header}, expected {columns}")
        table = {}
        for number, row in enumerate(reader, start=2):
            if len(row) != len(columns) or row[0] in table:
                raise ValueError(f"{path} line {number} is not parsed: {row}")
            try:
                table[row[0]] = [float(value) if value else 0.0 for value in row[1:]]
            except ValueError:
                raise ValueError(f"{path} line {number} is not parsed: {row}") from None
    missing = [key for key in keys if key not in table]
    extra = [key for key in table if key not in keys]
    if missing or extra:
        raise ValueError(f"{path} lacks {missing} or holds unknown rows {extra}")
    return table


def read_drivers(path):
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    columns = ["instance", "master", "group", "pins", "power_w"]
    drivers = {}
    with path.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise ValueError(f"{path} has the header {header}, expected {columns}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(columns) or row[0] in drivers or row[2] not in ("regfile drivers", "regfile gates"):
                raise ValueError(f"{path} line {number} is not parsed: {row}")
            try:
                drivers[row[0]] = (row[1], row[3], float(row[4]))
            except ValueError:
                raise ValueError(f"{path} line {number} is not parsed: {row}") from None
    if not drivers:
        raise ValueError(f"{path} lists no register-file clock driver")
    return drivers


class Result:
    def __init__(self, folder):
        table = read_table(folder / "groups.tsv", ["group", "cells", "power_w"],
                           [key for key, _ in GROUPS] + list(TOTALS))
        self.cells = {key: int(row[0]) for key, row in table.items()}
        self.power = {key: row[1] for key, row in table.items()}
        self.thresholds = read_table(folder / "thresholds.tsv",
                                     ["threshold", "cells", "area_um2", "leakage_w", "power_w", "rvt_leakage_w"],
                                     THRESHOLDS)
        self.standard = sum(self.power[key] for key, _ in GROUPS)
        self.clock = sum(self.power[key] for key in CLOCK_NETWORK)
        layout = self.standard + self.power["macro"] + self.power["stated"]
        if abs(layout - self.power["layout total"]) > 1e-4 * self.power["layout total"]:
            raise ValueError(f"{folder}: the groups add up to {layout * 1e3:.3f} mW, "
                             f"the table's total is {self.power['layout total'] * 1e3:.3f} mW")
        by_threshold = sum(row[3] for row in self.thresholds.values())
        if abs(by_threshold - self.standard) > 1e-4 * self.standard:
            raise ValueError(f"{folder}: the thresholds add up to {by_threshold * 1e3:.3f} mW, "
                             f"the standard-cell groups to {self.standard * 1e3:.3f} mW")
        signoff = self.power["signoff total"]
        if abs(self.power["layout total"] - signoff) > SIGNOFF_TOLERANCE * signoff:
            raise ValueError(f"{folder}: layout tool {self.power['layout total'] * 1e3:.2f} mW against the sign-off's "
                             f"{signoff * 1e3:.2f} mW, more than {100 * SIGNOFF_TOLERANCE:.1f}% apart")
        self.drivers = read_drivers(folder / "regfile_drivers.tsv")
        driven = sum(self.power[key] for key in ("regfile drivers", "regfile gates"))
        listed = sum(power for _, _, power in self.drivers.values())
        if listed > driven * (1 + 1e-6) + 1e-12:
            raise ValueError(f"{folder}: the register-file clock drivers draw {listed * 1e3:.3f} mW, more than their "
                             f"groups' {driven * 1e3:.3f} mW")
        self.logic_cells = int(sum(self.thresholds[name][0] for name in THRESHOLDS[:3]))
        self.logic_area = sum(self.thresholds[name][1] for name in THRESHOLDS[:3])
        self.leakage = sum(self.thresholds[name][2] for name in THRESHOLDS[:3])
        self.as_rvt = sum(self.thresholds[name][4] for name in THRESHOLDS[:3])


def percent(part, whole, digits=1):
    return f"{100.0 * part / whole:.{digits}f}" if whole else "-"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def compare(before, after, names):
    increase = after.standard - before.standard
    out = []

    def row(label, old, new, shared=True, bold=False):
        cells = [label, f"{old * 1e3:.2f}", f"{new * 1e3:.2f}", f"{(new - old) * 1e3:+.2f}",
                 percent(new - old, old), f"{100.0 * (new - old) / before.standard:+.1f}" if shared else "",
                 percent(new - old, increase) if shared and increase > 0 else ""]
        if bold:
            cells = [f"**{cell}**" if cell else cell for cell in cells]
        return cells

    rows = []
    for key, label in GROUPS:
        rows.append(row(label, before.power[key], after.power[key]))
        if key == CLOCK_NETWORK[-1]:
            rows.append(row("Clock network", before.clock, after.clock, bold=True))
    rows.append(row("Standard cells", before.standard, after.standard, bold=True))
    rows.append(row("Register files, Liberty", before.power["macro"], after.power["macro"], shared=False))
    rows.append(row("Register files, stated power of the sign-off", before.power["stated"], after.power["stated"],
                    shared=False))
    rows.append(row("Total, sign-off", before.power["signoff total"], after.power["signoff total"], shared=False))
    out.append(list_table("Standard-cell power by group",
                          ["Group", f"{names[0]}, mW", f"{names[1]}, mW", "Increase, mW", "Increase, %",
                           f"Points of {names[0]}'s standard cells", "Share of the increase, %"], rows))

    rows = []
    for name in THRESHOLDS[:3]:
        old, new = before.thresholds[name], after.thresholds[name]
        rows.append([name, percent(old[0], before.logic_cells), percent(new[0], after.logic_cells),
                     f"{old[2] * 1e6:.1f}", f"{new[2] * 1e6:.1f}", f"{old[3] * 1e3:.2f}", f"{new[3] * 1e3:.2f}",
                     f"{(new[3] - old[3]) * 1e3:+.2f}", percent(new[3] - old[3], increase) if increase > 0 else ""])
    rows.append(["**Standard cells**", "**100.0**", "**100.0**", f"**{before.leakage * 1e6:.1f}**",
                 f"**{after.leakage * 1e6:.1f}**", f"**{before.standard * 1e3:.2f}**", f"**{after.standard * 1e3:.2f}**",
                 f"**{increase * 1e3:+.2f}**", "**100.0**" if increase > 0 else ""])
    rows.append(["The same cells as RVT", "", "", f"{before.as_rvt * 1e6:.1f}", f"{after.as_rvt * 1e6:.1f}",
                 "", "", "", ""])
    out.append(list_table("Standard-cell power by threshold",
                          ["Threshold", f"Cells, % {names[0]}", f"Cells, % {names[1]}", f"Leakage, uW {names[0]}",
                           f"Leakage, uW {names[1]}", f"{names[0]}, mW", f"{names[1]}, mW", "Increase, mW",
                           "Share of the increase, %"], rows))
    rows = []
    for name in sorted(set(before.drivers) | set(after.drivers)):
        old, new = before.drivers.get(name), after.drivers.get(name)
        master = old[0] if old and (not new or new[0] == old[0]) else new[0] if not old else f"{old[0]}, {new[0]}"
        pins = (old or new)[1]
        rows.append([f"``{name}``", master, ", ".join(f"``{pin}``" for pin in pins.split()),
                     f"{old[2] * 1e3:.3f}" if old else "", f"{new[2] * 1e3:.3f}" if new else ""])
    rows.append(["**Total**", "", "", f"**{sum(power for _, _, power in before.drivers.values()) * 1e3:.3f}**",
                 f"**{sum(power for _, _, power in after.drivers.values()) * 1e3:.3f}**"])
    out.append(list_table("Register-file clock drivers, left out of the clock-tree target",
                          ["Cell", "Master", "Drives", f"{names[0]}, mW", f"{names[1]}, mW"], rows))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Compare the standard-cell power of two power-groups results.")
    parser.add_argument("before", type=Path, help="power-groups folder of the reference layout")
    parser.add_argument("after", type=Path, help="power-groups folder of the layout under review")
    parser.add_argument("--names", nargs=2, default=["before", "after"], help="column names of the two layouts")
    parser.add_argument("--limit-percent", type=float, default=30.0,
                        help="largest standard-cell increase over the reference, in percent")
    parser.add_argument("--tree-limit-percent", type=float, default=90.0,
                        help="largest clock-tree power other than the register-file clock drivers, in percent of the reference")
    parser.add_argument("--total-limit-percent", type=float,
                        help="largest sign-off total, in percent of the reference; not judged when left out")
    parser.add_argument("--slvt-limit", type=float, default=28.0, help="largest SLVT share of the standard cells, in percent")
    parser.add_argument("--out", type=Path, help="file for the tables")
    options = parser.parse_args()

    try:
        before = Result(options.before)
        after = Result(options.after)
    except (OSError, ValueError) as error:
        print(f"FAIL power compare: {error}")
        return 1
    text = compare(before, after, options.names)
    if options.out:
        options.out.write_text(text)
    print(text)

    failed = False
    increase = 100.0 * (after.standard - before.standard) / before.standard
    verdict = "PASS" if increase <= options.limit_percent else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} standard cells: {before.standard * 1e3:.2f} to {after.standard * 1e3:.2f} mW, "
          f"{increase:+.1f}% (at most {options.limit_percent:g}%)")
    slvt = 100.0 * after.thresholds["SLVT"][0] / after.logic_cells
    verdict = "PASS" if slvt <= options.slvt_limit else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} SLVT share: {slvt:.2f}% of {after.logic_cells:,} standard cells, "
          f"{percent(after.thresholds['SLVT'][1], after.logic_area, 2)}% of their area (at most {options.slvt_limit:g}%)")
    tree = 100.0 * after.power["tree"] / before.power["tree"]
    # a relative tolerance lets equal layouts pass a limit of 100%
    verdict = "PASS" if after.power["tree"] <= before.power["tree"] * options.tree_limit_percent / 100 * (1 + 1e-9) else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} clock tree without register-file clock drivers: {before.power['tree'] * 1e3:.2f} to "
          f"{after.power['tree'] * 1e3:.2f} mW, {tree:.1f}% of {options.names[0]} (at most {options.tree_limit_percent:g}%); "
          f"drivers left out {sum(power for _, _, power in before.drivers.values()) * 1e3:.2f} and "
          f"{sum(power for _, _, power in after.drivers.values()) * 1e3:.2f} mW")
    old_total, new_total = before.power["signoff total"], after.power["signoff total"]
    total = 100.0 * new_total / old_total
    if options.total_limit_percent is None:
        print(f"info workload total: {old_total * 1e3:.2f} to {new_total * 1e3:.2f} mW, {total:.1f}% of "
              f"{options.names[0]}, not judged")
    else:
        verdict = "PASS" if new_total <= old_total * options.total_limit_percent / 100 * (1 + 1e-9) else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} workload total: {old_total * 1e3:.2f} to {new_total * 1e3:.2f} mW, {total:.1f}% of "
              f"{options.names[0]} (at most {options.total_limit_percent:g}%)")
    growth = after.standard - before.standard
    share = f"{100.0 * (after.clock - before.clock) / growth:.1f}% of the increase" if growth > 0 else "no increase"
    print(f"info clock network: {before.clock * 1e3:.2f} to {after.clock * 1e3:.2f} mW, {share}, not judged")
    print(f"info leakage: {after.leakage * 1e6:.1f} uW, {(after.leakage - after.as_rvt) * 1e6:.1f} uW above the same "
          f"cells as RVT, {percent(after.leakage, after.standard, 2)}% of the standard cells' power, not judged")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
