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

    # another with the clock-to-output arcs of one port 50 ps late
    late = views / "sapele_esm_high_slow.lib"
    late.unlink()
    text = (handoff / late.name).read_text()
    found = pin_group(text, "res0_ready")
    if not found:
        sys.exit(f"selftest: {late.name} has no pin res0_ready")
    group, tables = shifted_delays(text[found[0]:found[1]])
    if tables == 0:
        sys.exit(f"selftest: res0_ready in {late.name} has no delay tables")
    late.write_text(text[:found[0]] + group + text[found[1]:])

    # the integration notes with the slow share of core_rst_n 10 ps off
    notes = Path(check_options[check_options.index("--bounds") + 1])
    text = notes.read_text()
    row = re.search(r"(   \* - ``core_rst_n``\n(?:     - .*\n){3}     - )(-?\d+\.\d)\n", text)
    if not row:
        sys.exit(f"selftest: {notes} has no row of core_rst_n in its bound table")
    wrong_notes = work / notes.name
    wrong_notes.write_text(text[:row.start(2)] + f"{float(row.group(2)) + BOUND_OFF_PS:.1f}" + text[row.end(2):])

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
    if result.returncode == 0:
        print(f"selftest: the check passed all three faults, log {log}")
        return 1
    misses = 0
    for found, fault in ((missing_pin, "a timing view without dsi1_last"),
                         (late_arc, f"res0_ready arcs {SHIFT_PS:.0f} ps late in the high slow view ({tables} tables)"),
                         (wrong_bound, f"the share of core_rst_n {BOUND_OFF_PS:.0f} ps off in the bound table")):
        if found:
            print(f"selftest: the check fails {fault}: {found[0].strip()[:300]}")
        else:
            print(f"selftest: the check missed {fault}, log {log}")
            misses += 1
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
