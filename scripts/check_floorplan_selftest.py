#!/usr/bin/env python3
"""Run the floorplan check on copies of a good layout, each broken in one way."""

import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")


def move_pins(text):
    # lane 0's residual pins into the south half of the west edge
    def lower(match):
        return "%s( %s %d )" % (match.group(1), match.group(2), int(match.group(3)) // 4)
    return re.sub(r"(- res0_\S+ \+ NET .*?\+ PLACED )\( (-?\d+) (-?\d+) \)", lower, text, flags=re.S)


def turn_macro(text):
    return re.sub(r"(- u_lane0\S*bfifo\S*1\S* fakeregfile_128x64 \+ \w+ \( -?\d+ -?\d+ \) )FN", r"\1N", text, count=1)


def square_die(text):
    return re.sub(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                  lambda m: "DIEAREA ( %s %s ) ( %s %s )" % (m.group(1), m.group(2), m.group(4), m.group(4)),
                  text, count=1, flags=re.M)


def drop_halo(text):
    return re.sub(r"( fakeregfile_128x64 \+ \w+ \( -?\d+ -?\d+ \) \S+) \+ HALO [-\d ]+", r"\1", text, count=1)


def break_chain(text):
    return re.sub(r" \( \S+ SI \)", "", text, count=1)


def crowd_core(text):
    # forty more register files in the floorplan
    match = re.search(r"^    - \S+ fakeregfile_128x64 .*?;\n", text, re.M)
    extra = "".join(match.group(0).replace(" fakeregfile_128x64", "_copy%d fakeregfile_128x64" % index, 1)
                    .replace("    - ", "    - extra%d_" % index, 1) for index in range(40))
    return text[:match.end()] + extra + text[match.end():]


def raise_layers(text):
    return re.sub(r"^set signal_layers \S+", "set signal_layers M2-M8", text, count=1, flags=re.M)


CASES = [
    ("pin_sides", "placed", move_pins),
    ("macro_orientation", "placed", turn_macro),
    ("die_aspect", "placed", square_die),
    ("keepouts", "placed", drop_halo),
    ("scan_chains", "placed", break_chain),
    ("utilization", "floorplan", crowd_core),
    ("routing_layers", "settings", raise_layers),
]


def run_check(files, options):
    command = [sys.executable, CHECK, files["placed"], "--floorplan-def", files["floorplan"],
               "--settings", files["settings"]] + options
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    if len(sys.argv) < 6 or sys.argv[5] != "--":
        print("usage: check_floorplan_selftest.py WORK PLACED_DEF FLOORPLAN_DEF SETTINGS -- CHECK_OPTIONS")
        return 2
    work, placed, floorplan, settings = sys.argv[1:5]
    options = sys.argv[6:]
    os.makedirs(work, exist_ok=True)
    good = {"placed": placed, "floorplan": floorplan, "settings": settings}

    status, output = run_check(good, options)
    passes = 0
    failures = 0
    for check, kind, mutate in CASES:
        if not re.search(r"^PASS %s:" % check, output, re.M):
            print("FAIL %s: the unchanged layout does not pass it, so a broken copy proves nothing" % check)
            failures += 1
            continue
        with open(good[kind]) as handle:
            original = handle.read()
        broken = mutate(original)
        if broken == original:
            print("FAIL %s: the mutation changed nothing" % check)
            failures += 1
            continue
        files = dict(good)
        files[kind] = os.path.join(work, "%s_%s%s" % (check, kind, os.path.splitext(good[kind])[1]))
        with open(files[kind], "w") as handle:
            handle.write(broken)
        status, broken_output = run_check(files, options)
        if status != 0 and re.search(r"^FAIL %s:" % check, broken_output, re.M):
            print("PASS %s: a broken copy fails" % check)
            passes += 1
        else:
            print("FAIL %s: a broken copy was not caught (exit %d)" % (check, status))
            print(broken_output)
            failures += 1
    print("%d passed, %d failed" % (passes, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
