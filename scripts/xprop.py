#!/usr/bin/env python3
"""Four-state simulation of the RTL through each reset sequence: no control
output of the top may be unknown once its reset has acted."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

from scan_shift import CheckError, write_cells

PHASES = ("power-on", "core_rst_n", "link_rst_n", "presetn")


def rtl_cells(files):
    masters = set()
    for path in files:
        with open(path) as handle:
            masters.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", handle.read(), re.M))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a bench")
    parser.add_argument("--bench", default="tb/xprop/xprop_tb.sv")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    try:
        os.makedirs(args.out, exist_ok=True)
        kit_dir = os.path.join(args.platform, "verilog", "stdcell")
        kit_files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_*.v")))
        if len(kit_files) != 5:
            raise CheckError("expected five RVT model files in %s, found %d" % (kit_dir, len(kit_files)))
        masters = rtl_cells(args.rtl)
        if not masters:
            raise CheckError("the RTL instantiates no kit cell")
        cells = os.path.join(args.out, "cells.v")
        write_cells(cells, kit_files, masters)
        command = shlex.split(args.simulator) + ["-nospecify", "--top", "xprop_tb", args.bench, cells] \
            + kit_files + args.rtl
        log = os.path.join(args.out, "xprop.log")
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        with open(log) as handle:
            text = handle.read()
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print("FAIL xprop could not run: %s" % error)
        return 1

    problems = []
    print("%-11s %8s  %s" % ("reset", "samples", "unknown outputs"))
    for phase in PHASES:
        samples = re.search(r"^phase %s samples (\d+)$" % phase, text, re.M)
        unknown = re.findall(r"^phase %s output (\w+) unknown in (\d+) of \d+ samples, first at ([\d.]+) ns$"
                             % phase, text, re.M)
        shown = ", ".join("%s (%s, first at %s ns)" % item for item in unknown) or "none"
        print("%-11s %8s  %s" % (phase, samples.group(1) if samples else "-", shown))
        if not samples or int(samples.group(1)) < 100:
            problems.append("%s phase has too few samples" % phase)
        problems.extend("%s unknown after %s" % (name, phase) for name, _, _ in unknown)
    summary = re.search(r"^xprop: (\d+) phases, (\d+) outputs, (\d+) unknown$", text, re.M)
    if status != 0 or not summary:
        problems.append("the simulation did not run through (exit %d, log %s)" % (status, log))
    if problems:
        print("FAIL xprop: %s" % "; ".join(problems[:10]))
        return 1
    print("PASS xprop: %s outputs known through %d reset sequences, log %s" % (summary.group(2), len(PHASES), log))
    return 0


if __name__ == "__main__":
    sys.exit(main())
