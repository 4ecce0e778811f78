#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import bound_table

MODES = bound_table.MODES
# core periods of each speed grade in ps, as its constraints set them
CORE_PERIODS = {"1.125 GHz": {"clk_a": 888.9, "clk_b": 1777.8}, "1.35 GHz": {"clk_a": 740.7, "clk_b": 1481.5}}
PERIOD_TOLERANCE = 0.05
CLOCK_PERIOD = re.compile(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)")
CORNERS = ["slow", "typical", "fast"]
PHYSICAL_CELLS = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s", re.M)
INNER_OBJECTS = re.compile(r"\bget_(cells|pins|nets|lib_cells)\b")
INNER_OBJECT = re.compile(r"\s*\[get_(cells|pins|nets) (\{[^}]*\}|[^\]\s]+)\]")
EMPTY_ARGUMENT = re.compile(r"\[list\s*\]|-(from|to|through)\s+(-|\d|$)")
REFERENCE_PIN = re.compile(r"\s*-reference_pin\s+\[get_pins\s+(\{[^}]*\}|\S+)\]")
IGNORE_LATENCY = re.compile(r"\s+-ignore_clock_latency\b\s*")
PORT_NAME = re.compile(r"\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\]")
BOUND_VALUE = re.compile(r"\s(-?\d+(?:\.\d+)?)\s*$")
# the integration notes give the bounds' figures to 0.1 ps
BOUND_TOLERANCE = 0.1


def parse_arguments():
    parser = argparse.ArgumentParser(description="Read each hand-off view back in the integration tools.")
    parser.add_argument("handoff", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--design", default="sapele_esm")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer-properties", required=True)
    parser.add_argument("--libs-slow", required=True)
    parser.add_argument("--libs-typical", required=True)
    parser.add_argument("--libs-fast", required=True)
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--klayout", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--tolerance", type=float, default=5.0, help="largest port slack difference, ps")
    parser.add_argument("--bounds", type=Path, required=True,
                        help="the integration notes, whose table of the bounds without clock latency is checked")
    return parser.parse_args()


class Check:
    def __init__(self):
        self.failures = []
        self.lines = []

    def fail(self, message):
        self.failures.append(message)
        self.say(f"FAIL  {message}")

    def say(self, message):
        self.lines.append(message)
        print(message, flush=True)


def netlist_ports(netlist):
    text = netlist.read_text()
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not header:
        raise ValueError(f"{netlist} has no module")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", header.group(3), re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
                ports.setdefault(("bus", name), (int(msb), int(lsb), direction))
            else:
                ports[name] = direction
    return header.group(1), ports, len(PHYSICAL_CELLS.findall(text))


def write_wrapper(design, ports, path):
    buses = {key[1]: value for key, value in ports.items() if isinstance(key, tuple)}
    bits = {name for name in ports if isinstance(name, str) and "[" in name and name.split("[")[0] in buses}
    singles = [name for name in ports if isinstance(name, str) and name not in bits]
    declarations = [f"    {direction} [{msb}:{lsb}] {name};" for name, (msb, lsb, direction) in sorted(buses.items())]
    declarations += [f"    {ports[name]} {name};" for name in sorted(singles)]
    names = sorted(buses) + sorted(singles)
    connections = ",\n".join(f"        .{name}({name})" for name in names)
    path.write_text(f"module {design}_wrapper ({', '.join(names)});\n" + "\n".join(declarations) +
                    f"\n\n    {design} u_block (\n{connections}\n    );\nendmodule\n")


def derive_constraints(sdc, out, mode):
    commands = []
    for line in sdc.read_text().splitlines():
        if commands and commands[-1].endswith("\\"):
            commands[-1] = commands[-1][:-1] + " " + line.strip()
        else:
            commands.append(line)

    references = set()
    flat, wrapper = [], []
    latency = ["set_clock_uncertainty -setup 0 [all_clocks]"]
    latency_ports = {}
    dropped = {}
    for command in commands:
        for match in REFERENCE_PIN.finditer(command):
            references.add(match.group(1).strip("{}"))
        bare = REFERENCE_PIN.sub("", command)
        flat.append(bare)
        word = bare.split()[0] if bare.split() else ""
        if word == "current_design":
            continue
        # The view's delay arcs leave the derates to the instance, as the SoC
        # sets them, so the design-wide derates stay. Its checks carry them
        # already, and a derate without -cell_check leaves checks alone.
        if INNER_OBJECTS.search(bare):
            outer = INNER_OBJECT.sub("", bare)
            if INNER_OBJECTS.search(outer) or EMPTY_ARGUMENT.search(outer) \
                    or not re.search(r"\bget_(ports|clocks)\b", outer):
                dropped[word] = dropped.get(word, 0) + 1
                continue
        else:
            outer = bare
        # bounds on ports without clock latency, which a view counts in
        if word == "set_max_delay" and IGNORE_LATENCY.search(bare):
            latency.append(IGNORE_LATENCY.sub(" ", bare))
            value = BOUND_VALUE.search(bare)
            for name in PORT_NAME.findall(outer):
                latency_ports[name.strip("{}")] = float(value.group(1)) if value else None
        wrapper.append(outer)

    (out / f"netlist_{mode}.sdc").write_text("\n".join(flat) + "\n")
    (out / f"view_{mode}.sdc").write_text("\n".join(wrapper) + "\n")
    (out / f"latency_{mode}.sdc").write_text("\n".join(latency) + "\n")
    (out / f"reference_pins_{mode}.txt").write_text("\n".join(sorted(references)) + "\n")
    (out / f"bound_ports_{mode}.txt").write_text("".join(f"{port}\t{bound}\n" for port, bound in sorted(latency_ports.items())))
    return references, dropped, latency_ports


def run(command, log, environment):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env={**os.environ, **environment})
    return result.returncode


def read_table(path, columns):
    rows = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != columns:
            raise ValueError(f"{path}: unparsed line {line!r}")
        rows.setdefault(fields[0], []).append(fields[1:])
    return rows


def slack_value(text):
    text = text.strip()
    if text in ("", "INF", "-INF", "inf", "-inf") or abs(float(text)) > 1e20:
        return None
    return float(text)


def log_problems(log):
    text = log.read_text(errors="replace")
    return [line for line in text.splitlines()
            if re.search(r"^(Error|\[ERROR)|not found|unknown|cannot|can't|No such", line, re.I)]


def main():
    options = parse_arguments()
    check = Check()
    out = options.out
    out.mkdir(parents=True, exist_ok=True)
    design = options.design
    handoff = options.handoff

    # every view present and not empty
    views = {"gds": handoff / f"{design}.gds", "lef": handoff / f"{design}.lef", "netlist": handoff / f"{design}.v"}
    views.update({f"spef {corner}": handoff / f"{design}_{corner}.spef" for corner in CORNERS})
    views.update({f"sdc {mode}": handoff / f"{design}_{mode}.sdc" for mode in MODES})
    views.update({f"liberty {mode} {corner}": handoff / f"{design}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS})
    for name, path in views.items():
        if not path.is_file() or path.stat().st_size == 0:
            check.fail(f"{name}: {path} is missing or empty")
    if check.failures:
        return finish(check, out)

    # netlist ports, wrapper and constraints
    try:
        top, ports, physical = netlist_ports(views["netlist"])
    except (ValueError, UnicodeDecodeError) as error:
        check.fail(f"netlist: {error}")
        return finish(check, out)
    bit_ports = {name: direction for name, direction in ports.items() if isinstance(name, str)}
    if top != design:
        check.fail(f"netlist: module {top}, not {design}")
    if physical:
        check.fail(f"netlist: {physical} tap, fill or decap instances")
    check.say(f"netlist: module {top}, {len(bit_ports)} port bits, no tap, fill or decap instances"
              if not physical else f"netlist: module {top}, {len(bit_ports)} port bits")
    wrapper = out / "wrapper.v"
    write_wrapper(design, ports, wrapper)
    latency_ports = {}
    for mode in MODES:
        references, dropped, latency_ports[mode] = derive_constraints(views[f"sdc {mode}"], out, mode)
        left_out = ", ".join(f"{count} {word}" for word, count in sorted(dropped.items()))
        check.say(f"sdc {mode}: {len(references)} reference pins; the view's copy leaves out {left_out}; "
                  f"{len(latency_ports[mode])} ports bounded without clock latency")
        check_periods(check, mode, views[f"sdc {mode}"])

    # sessions
    libraries = {"slow": options.libs_slow, "typical": options.libs_typical, "fast": options.libs_fast}
    sessions = {
        "lef": (shlex.split(options.openroad) + ["scripts/handoff_lef.tcl"],
                {"DESIGN": design, "CHECK_TECH_LEF": options.tech_lef, "CHECK_LEF": str(views["lef"]),
                 "CHECK_PINS": str(out / "lef_pins.tsv")}),
        "gds": (shlex.split(options.klayout) + ["-r", "scripts/handoff_gds.py", "-rd", f"gds={views['gds']}",
                                                "-rd", f"layers={options.layer_properties}",
                                                "-rd", f"out={out / 'gds.tsv'}"], {}),
    }
    for mode in MODES:
        for corner in CORNERS:
            sessions[f"view {mode} {corner}"] = (
                shlex.split(options.sta) + ["scripts/handoff_view.tcl"],
                {"DESIGN": design, "CHECK_VIEW": str(views[f"liberty {mode} {corner}"]), "CHECK_WRAPPER": str(wrapper),
                 "CHECK_VIEW_PINS": str(out / f"view_pins_{mode}_{corner}.tsv"),
                 "CHECK_SDC": str(out / f"view_{mode}.sdc"), "CHECK_SLACK": str(out / f"view_slack_{mode}_{corner}.tsv")})
            sessions[f"netlist {mode} {corner}"] = (
                shlex.split(options.sta) + ["scripts/handoff_netlist.tcl"],
                {"DESIGN": design, "CHECK_LIBS": libraries[corner], "CHECK_NETLIST": str(views["netlist"]),
                 "CHECK_SPEF": str(views[f"spef {corner}"]), "CHECK_SDC": str(out / f"netlist_{mode}.sdc"),
                 "CHECK_REFERENCE_PINS": str(out / f"reference_pins_{mode}.txt"),
                 "CHECK_SLACK": str(out / f"netlist_slack_{mode}_{corner}.tsv"),
                 "CHECK_BOUND_PORTS": str(out / f"bound_ports_{mode}.txt"),
                 "CHECK_BOUNDS": str(out / f"bounds_{mode}_{corner}.tsv"),
                 "CHECK_LATENCY_SDC": str(out / f"latency_{mode}.sdc"),
                 "CHECK_LATENCY_SLACK": str(out / f"netlist_latency_slack_{mode}_{corner}.tsv")})
    logs = {name: out / (name.replace(" ", "_") + ".log") for name in sessions}
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        codes = dict(zip(sessions, pool.map(lambda name: run(*sessions[name][:1], logs[name], sessions[name][1]), sessions)))
    for name, code in codes.items():
        problems = log_problems(logs[name])
        if code != 0:
            check.fail(f"{name}: exit {code}, log {logs[name]}")
        for line in problems[:5]:
            check.fail(f"{name}: {line.strip()}")

    # abstract
    signal_pins = {}
    try:
        for name, shapes in read_table(out / "lef_pins.tsv", 9).items():
            kinds = {shape[1] for shape in shapes}
            if kinds & {"POWER", "GROUND"}:
                continue
            edges = {(shape[2], shape[3]) for shape in shapes}
            signal_pins[name] = (shapes[0][0], edges)
            if any(edge in ("inside", "none") for edge, layer in edges):
                check.fail(f"lef: pin {name} has a shape off the outline")
        summary = {}
        for name, (direction, edges) in signal_pins.items():
            for edge in edges:
                summary[edge] = summary.get(edge, 0) + 1
        check.say("lef: " + (Path(logs["lef"]).read_text().split("abstract: ", 1)[1].splitlines()[0]
                             if "abstract: " in logs["lef"].read_text() else "no macro line"))
        for (edge, layer), count in sorted(summary.items()):
            check.say(f"lef: {edge:5s} {layer:3s} {count:4d} pins")
    except (OSError, ValueError) as error:
        check.fail(f"lef: {error}")
    compare_ports(check, "lef", bit_ports, {name: value[0] for name, value in signal_pins.items()})

    # layout
    try:
        rows = [line.split("\t") for line in (out / "gds.tsv").read_text().splitlines()]
        tops = [row[1] for row in rows if row[0] == "top"]
        if tops != [design]:
            check.fail(f"gds: top cells {tops}, not {design}")
        for row in rows:
            if row[0] == "top":
                check.say(f"gds: top cell {row[1]}, {row[2]} x {row[3]} um")
        layers = [f"{row[1]} {row[2]} ({row[3]})" for row in rows if row[0] == "layer"]
        check.say(f"gds: {len(layers)} layers with shapes in the top cell: " + ", ".join(layers))
        labels = {row[1] for row in rows if row[0] == "label"}
        compare_ports(check, "gds labels", bit_ports, {name: None for name in labels - {"VDD", "VSS"}})
    except (OSError, IndexError) as error:
        check.fail(f"gds: {error}")

    # parasitics: the ports of each file
    for corner in CORNERS:
        spef_ports = {}
        names = {}
        with open(views[f"spef {corner}"], errors="replace") as stream:
            section = None
            for line in stream:
                if line.startswith("*D_NET"):
                    break
                if line.startswith("*NAME_MAP"):
                    section = "map"
                elif line.startswith("*PORTS"):
                    section = "ports"
                elif line.startswith("*") and not line[1:2].isdigit():
                    section = None
                elif section == "map" and line.startswith("*"):
                    index, name = line.split(None, 1)
                    names[index] = name.strip().replace("\\", "")
                elif section == "ports" and line.strip() and not line.startswith("*D_NET"):
                    fields = line.split()
                    if len(fields) < 2:
                        continue
                    spef_ports[names.get(fields[0], fields[0])] = {"I": "input", "O": "output", "B": "inout"}.get(fields[1])
        compare_ports(check, f"spef {corner}", bit_ports, spef_ports)

    # the integration notes' table of the bounds without clock latency
    try:
        table = bound_table.read_table(options.bounds)
    except (OSError, ValueError) as error:
        check.fail(f"bounds: {error}")
        table = None

    # views against the netlist
    tolerance = options.tolerance
    grade_worst = {}
    for mode in MODES:
        for corner in CORNERS:
            try:
                view_pins = {name: rows[0][0] for name, rows in read_table(out / f"view_pins_{mode}_{corner}.tsv", 2).items()}
                compare_ports(check, f"liberty {mode} {corner}", bit_ports, view_pins)
                view = read_table(out / f"view_slack_{mode}_{corner}.tsv", 4)
                flat = read_table(out / f"netlist_slack_{mode}_{corner}.tsv", 4)
                with_latency = read_table(out / f"netlist_latency_slack_{mode}_{corner}.tsv", 4)
                bounds = read_table(out / f"bounds_{mode}_{corner}.tsv", 4)
            except (OSError, ValueError) as error:
                check.fail(f"liberty {mode} {corner}: {error}")
                continue
            compare_ports(check, f"netlist {mode} {corner} as read", bit_ports, {name: rows[0][0] for name, rows in flat.items()})
            clocks = set(re.findall(r"create_clock .*\[get_ports \{?([^}\]]+)\}?\]", views[f"sdc {mode}"].read_text()))
            worst = compare_slacks(check, mode, corner, view, flat, with_latency, latency_ports[mode], tolerance, out, clocks)
            grade = grade_of(mode)
            grade_worst.setdefault(grade, {"views": 0, "setup": (0.0, ""), "hold": (0.0, "")})
            grade_worst[grade]["views"] += 1
            for kind, (difference, port) in worst.items():
                if port and abs(difference) >= abs(grade_worst[grade][kind][0]):
                    grade_worst[grade][kind] = (difference, f"{port}, {mode} {corner}")
            if table is not None:
                compare_bounds(check, mode, corner, table, bounds, latency_ports[mode])

    # largest difference of each grade's views from the netlist
    for grade in bound_table.GRADES:
        found = grade_worst.get(grade)
        expected = len(bound_table.MODE_NAMES) * len(CORNERS)
        if not found or found["views"] != expected:
            check.fail(f"grade {grade}: {found['views'] if found else 0} of {expected} views compared with the netlist")
            continue
        check.say(f"grade {grade}: {found['views']} views, largest difference from the netlist setup "
                  f"{found['setup'][0]:+.1f} ps ({found['setup'][1] or 'none'}), "
                  f"hold {found['hold'][0]:+.1f} ps ({found['hold'][1] or 'none'})")

    return finish(check, out)


def grade_of(mode):
    return next(grade for grade, prefix in sorted(bound_table.GRADES.items(), key=lambda item: -len(item[1]))
                if mode.startswith(prefix))


def check_periods(check, mode, sdc):
    # constraints written under the other grade's clocks must not pass
    grade = grade_of(mode)
    periods = {name: float(period) for name, period in CLOCK_PERIOD.findall(sdc.read_text())}
    wrong = [f"{clock} " + (f"{periods[clock]:g} ps" if clock in periods else "missing") + f", not {period} ps"
             for clock, period in CORE_PERIODS[grade].items()
             if clock not in periods or abs(periods[clock] - period) > PERIOD_TOLERANCE]
    if wrong:
        check.fail(f"sdc {mode}: periods of the {grade} grade: " + ", ".join(wrong))
    else:
        check.say(f"sdc {mode}: " + ", ".join(f"{clock} {period:g} ps" for clock, period in CORE_PERIODS[grade].items())
                  + f", as at {grade}")


def compare_ports(check, view, reference, found):
    missing = sorted(set(reference) - set(found))
    extra = sorted(set(found) - set(reference))
    turned = sorted(name for name in set(reference) & set(found)
                    if found[name] and found[name].lower() != reference[name].lower())
    for label, names in (("missing", missing), ("not in the netlist", extra), ("of another direction", turned)):
        if names:
            check.fail(f"{view}: {len(names)} ports {label}: {', '.join(names[:6])}")
    if not (missing or extra or turned):
        check.say(f"{view}: all {len(reference)} ports")


def compare_slacks(check, mode, corner, view, flat, with_latency, latency_ports, tolerance, out, clocks):
    worst = {"setup": (0.0, ""), "hold": (0.0, "")}
    over = []
    one_sided = []
    lines = []
    latency_worst = {}
    unloaded = sorted(port for port in flat if flat[port][0][1] == "unloaded")
    missing = sorted(set(latency_ports) - set(with_latency))
    if missing:
        check.fail(f"compare {mode} {corner}: {len(missing)} ports bounded without clock latency not in the netlist: "
                   f"{', '.join(missing[:6])}")
    for port in sorted(set(view) & set(flat) - clocks - set(unloaded)):
        # A view counts the block's clock latency into every arc, so a bound
        # without latency is compared with the netlist timed with it. What
        # the bound itself reads is kept as a known difference of the view.
        reference = with_latency if port in latency_ports else flat
        for column, kind in ((1, "setup"), (2, "hold")):
            ours = slack_value(view[port][0][column])
            theirs = slack_value(reference[port][0][column])
            if (ours is None) != (theirs is None):
                one_sided.append(f"{port} {kind}")
                continue
            if ours is None:
                continue
            difference = ours - theirs
            signoff = slack_value(flat[port][0][column])
            lines.append(f"{port}\t{kind}\t{ours:.1f}\t{theirs:.1f}\t{difference:+.1f}\t"
                         + (f"{ours - signoff:+.1f}" if port in latency_ports and signoff is not None else ""))
            if abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, port)
            if abs(difference) > tolerance:
                over.append((abs(difference), f"{port} {kind} {difference:+.1f}"))
            if port in latency_ports and signoff is not None:
                group = re.sub(r"\[\d+\]$", "", port)
                known = ours - signoff
                if group not in latency_worst or abs(known) > abs(latency_worst[group][0]):
                    latency_worst[group] = (known, port)
    (out / f"compare_{mode}_{corner}.tsv").write_text(
        "port\tcheck\tview_ps\tnetlist_ps\tdifference_ps\tview_minus_bound_without_latency_ps\n" + "\n".join(lines) + "\n")
    compared = len(lines)
    text = f"compare {mode} {corner}: {compared} port slacks ({len(clocks)} clock ports and {len(unloaded)} unloaded inputs left out), largest difference setup {worst['setup'][0]:+.1f} ps " \
           f"({worst['setup'][1]}), hold {worst['hold'][0]:+.1f} ps ({worst['hold'][1]})"
    if compared == 0:
        check.fail(f"compare {mode} {corner}: no port timed in both")
    elif over:
        check.fail(text + f", {len(over)} over {tolerance:.1f} ps: " + ", ".join(item for size, item in sorted(over, reverse=True)[:8]))
    else:
        check.say(text)
    if one_sided:
        check.fail(f"compare {mode} {corner}: {len(one_sided)} port checks timed in one only: {', '.join(one_sided[:6])}")
    if latency_worst:
        check.say(f"known   {mode} {corner}: a view reads beyond the bounds without clock latency, by the block's own latency: "
                  + ", ".join(f"{group} {value:+.1f} ps" for group, (value, port) in sorted(latency_worst.items())))
    return worst


def compare_bounds(check, mode, corner, table, found, bounds):
    # The SoC takes these bounds from the integration notes, since a view
    # can't carry them, so the table must hold what the netlist reads: the
    # bound, the register at its inner end and the share that the block
    # leaves of it.
    wrong = []
    worst = (0.0, "")
    for port, bound in sorted(bounds.items()):
        row = table.get((port, mode, corner))
        if port not in found or found[port][0][1] == "none":
            wrong.append(f"{port} has no path in the netlist")
            continue
        if row is None:
            wrong.append(f"{port} is not in the table")
            continue
        share, register = found[port][0][1:]
        if bound is None or abs(row["bound"] - bound) > BOUND_TOLERANCE:
            wrong.append(f"{port} bound {row['bound']:g} ps in the table, {bound} ps in the constraints")
        if row["register"] != register:
            wrong.append(f"{port} register {row['register']} in the table, {register} in the netlist")
        measured = slack_value(share)
        if measured is None:
            wrong.append(f"{port} share not timed")
            continue
        difference = row["share"] - measured
        if abs(difference) > abs(worst[0]):
            worst = (difference, port)
        if abs(difference) > BOUND_TOLERANCE:
            wrong.append(f"{port} share {row['share']:.1f} ps in the table, {measured:.1f} ps in the netlist")
    extra = sorted(port for port, row_mode, row_corner in table
                   if row_mode == mode and row_corner == corner and port not in bounds)
    if extra:
        wrong.append(f"{len(extra)} ports in the table without such a bound: {', '.join(extra[:6])}")
    text = (f"bounds  {mode} {corner}: {len(bounds)} ports against the integration notes' table, "
            f"largest difference {worst[0]:+.2f} ps ({worst[1] or 'none'})")
    if wrong:
        check.fail(text + f", {len(wrong)} wrong: " + ", ".join(wrong[:6]))
    else:
        check.say(text)


def finish(check, out):
    verdict = "FAIL" if check.failures else "PASS"
    check.say(f"{verdict} handoff check, {len(check.failures)} failures")
    (out / "summary.txt").write_text("\n".join(check.lines) + "\n")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
