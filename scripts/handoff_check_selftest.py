#!/usr/bin/env python3
import re
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 4 or "--" not in sys.argv:
        sys.exit("usage: handoff_check_selftest.py HANDOFF_DIR WORK_DIR -- CHECK_OPTIONS")
    split = sys.argv.index("--")
    handoff, work = Path(sys.argv[1]), Path(sys.argv[2])
    check_options = sys.argv[split + 1:]

    # a copy of the views, with one pin taken out of one timing view
    views = work / "views"
    shutil.rmtree(work, ignore_errors=True)
    views.mkdir(parents=True)
    for path in handoff.iterdir():
        if re.search(r"\.(gds|lef|v|spef|lib|sdc)$", path.name):
            (views / path.name).symlink_to(path.resolve())
    broken = views / "sapele_esm_high_typical.lib"
    broken.unlink()
    text = (handoff / broken.name).read_text()
    start = re.search(r"\n(\s*)pin\s*\(\s*\"?dsi1_last\"?\s*\)\s*\{", text)
    if not start:
        sys.exit(f"selftest: {broken.name} has no pin dsi1_last to take out")
    depth, end = 0, start.end() - 1
    for end in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    broken.write_text(text[:start.start()] + text[end + 1:])

    log = work / "check.log"
    with open(log, "w") as stream:
        result = subprocess.run([sys.executable, "scripts/handoff_check.py", str(views), "--out", str(work / "check"),
                                 *check_options], stdout=stream, stderr=subprocess.STDOUT)
    found = [line for line in log.read_text().splitlines() if "liberty high typical" in line and "dsi1_last" in line]
    if result.returncode == 0:
        print(f"selftest: the check passed a timing view without dsi1_last, log {log}")
        return 1
    if not found:
        print(f"selftest: the check failed, but not on the missing pin, log {log}")
        return 1
    print(f"selftest: the check fails a timing view without dsi1_last: {found[0].strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
