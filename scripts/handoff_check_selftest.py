#!/usr/bin/env python3
import re
import shutil
import subprocess
import sys
from pathlib import Path

SHIFT_PS = 50.0
BOUND_OFF_PS = 10.0


def pin_group(text, pin):
    start = re.search(r"\n(\s*)pin\s*\(\s*\"?" + re.escape(pin) + r"\"?\s*\)\s*\{", text)
    if not start:
        return None
    depth, end = 0, start.end() - 1
    for end in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    return start.start(), end + 1


def shifted_delays(group):
    # every number of the delay tables, not of the transition tables
    def shift(table):
        return re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group()) + SHIFT_PS:g}", table.group())
    shifted, count = re.subn(r"cell_(rise|fall)\s*\(\w*\)\s*\{[^}]*\}",
                             lambda table: re.sub(r"values\s*\((.*?)\)", shift, table.group(), flags=re.S), group)
    return shifted, count


def late_view(handoff, views, name, pin):
    late = views / name
    late.unlink()
    text = (handoff / name).read_text()
    found = pin_group(text, pin)
    if not found:
        sys.exit(f"selftest: {name} has no pin {pin}")
    group, tables = shifted_delays(text[found[0]:found[1]])
    if tables == 0:
        sys.exit(f"selftest: {pin} in {name} has no delay tables")
    late.write_text(text[:found[0]] + group + text[found[1]:])
    return tables


def wrong_share(text, port, start=0):
    row = re.compile(r"(   \* - ``" + re.escape(port) + r"``\n(?:     - .*\n){3}     - )(-?\d+\.\d)\n").search(text, start)
    if not row:
        return None
    return text[:row.start(2)] + f"{float(row.group(2)) + BOUND_OFF_PS:.1f}" + text[row.end(2):]


def main():
    if len(sys.argv) < 4 or "--" not in sys.argv:
        sys.exit("usage: handoff_check_selftest.py HANDOFF_DIR WORK_DIR -- CHECK_OPTIONS")
    split = sys.argv.index("--")
    handoff, work = Path(sys.argv[1]), Path(sys.argv[2])
    check_options = sys.argv[split + 1:]

    views = work / "views"
    shutil.rmtree(work, ignore_errors=True)
    views.mkdir(parents=True)
    for path in handoff.iterdir():
        if re.search(r"\.(gds|lef|v|spef|lib|sdc)$", path.name):
            (views / path.name).symlink_to(path.resolve())

    # one timing view without a pin
    broken = views / "sapele_esm_high_typical.lib"
    broken.unlink()
    text = (handoff / broken.name).read_text()
    found = pin_group(text, "dsi1_last")
    if not found:
        sys.exit(f"selftest: {broken.name} has no pin dsi1_last to take out")
    broken.write_text(text[:found[0]] + text[found[1]:])

    # another with the clock-to-output arcs of one port 50 ps late, and one
    # of the 1.35 GHz grade likewise
    tables = late_view(handoff, views, "sapele_esm_high_slow.lib", "res0_ready")
    grade_tables = late_view(handoff, views, "sapele_esm_1350_low_slow.lib", "res1_ready")

    # the 1.35 GHz grade's shift constraints replaced by those of 1.125 GHz
    swapped = views / "sapele_esm_1350_shift.sdc"
    swapped.unlink()
    swapped.symlink_to((handoff / "sapele_esm_shift.sdc").resolve())

    # the integration notes with the slow share of core_rst_n 10 ps off in
    # the table of 1.125 GHz, and that of link_rst_n in the table of 1.35 GHz
    notes = Path(check_options[check_options.index("--bounds") + 1])
    text = wrong_share(notes.read_text(), "core_rst_n")
    if text is None:
        sys.exit(f"selftest: {notes} has no row of core_rst_n in its bound table")
    grade_table = text.find("without clock latency at 1.35 GHz")
    if grade_table < 0:
        sys.exit(f"selftest: {notes} has no bound table at 1.35 GHz")
    text = wrong_share(text, "link_rst_n", grade_table)
    if text is None:
        sys.exit(f"selftest: {notes} has no row of link_rst_n in its bound table at 1.35 GHz")
    wrong_notes = work / notes.name
    wrong_notes.write_text(text)

    log = work / "check.log"
    with open(log, "w") as stream:
        result = subprocess.run([sys.executable, "scripts/handoff_check.py", str(views), "--out", str(work / "check"),
                                 *check_options, "--bounds", str(wrong_notes)], stdout=stream, stderr=subprocess.STDOUT)
    lines = log.read_text().splitlines()
    missing_pin = [line for line in lines if "liberty high typical" in line and "dsi1_last" in line]
    late_arc = [line for line in lines if line.startswith("FAIL") and "compare high slow" in line
                and re.search(r"res0_ready setup -\d", line)]
    wrong_bound = [line for line in lines if line.startswith("FAIL") and "bounds  high slow" in line
                   and "core_rst_n share" in line]
    grade_late_arc = [line for line in lines if line.startswith("FAIL") and "compare 1350_low slow" in line
                      and re.search(r"res1_ready setup -\d", line)]
    grade_constraints = [line for line in lines if line.startswith("FAIL") and "sdc 1350_shift: periods" in line]
    grade_bound = [line for line in lines if line.startswith("FAIL") and "bounds  1350_high slow" in line
                   and "link_rst_n share" in line]
    if result.returncode == 0:
        print(f"selftest: the check passed all six faults, log {log}")
        return 1
    misses = 0
    for found, fault in ((missing_pin, "a timing view without dsi1_last"),
                         (late_arc, f"res0_ready arcs {SHIFT_PS:.0f} ps late in the high slow view ({tables} tables)"),
                         (wrong_bound, f"the share of core_rst_n {BOUND_OFF_PS:.0f} ps off in the bound table"),
                         (grade_late_arc, f"res1_ready arcs {SHIFT_PS:.0f} ps late in the 1350_low slow view "
                                          f"({grade_tables} tables)"),
                         (grade_constraints, "the 1350_shift constraints of the 1.125 GHz grade"),
                         (grade_bound, f"the share of link_rst_n {BOUND_OFF_PS:.0f} ps off in the bound table "
                                       "at 1.35 GHz")):
        if found:
            print(f"selftest: the check fails {fault}: {found[0].strip()[:300]}")
        else:
            print(f"selftest: the check missed {fault}, log {log}")
            misses += 1
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
