#!/usr/bin/env python3

import argparse
import csv
import statistics
import sys
from pathlib import Path

# stage databases in flow order, with the constraints and margin of the
# session that repaired hold in each
STAGES = [
    ("cts", "flow", "hold_margin"),
    ("shift_hold", "shift", "shift_hold_margin"),
    ("route", "flow", "hold_margin"),
    ("eco_functional", "flow", "eco_hold_margin"),
    ("eco", "shift", "eco_hold_margin"),
    ("final", "flow", None),
]
STAGE_NAMES = [stage for stage, _, _ in STAGES]
MODES = ("flow", "shift")
CORNERS = ("slow", "fast")

CLASSES = [
    "scan input, same leaf",
    "scan input, other leaf",
    "scan input, other tree or lockup",
    "register file input",
    "register to register",
    "input port",
    "other",
]
SCAN_CLASSES = CLASSES[:3]

MARGIN_LABELS = {
    "signoff": "sign-off uncertainty",
    "memory": "register file uncertainty",
    "hold_margin": "flow hold margin",
    "shift_hold_margin": "shift hold margin",
    "eco_hold_margin": "ECO hold margin",
    "none": "none on final wires",
}
MARGIN_ORDER = ["signoff", "memory", "hold_margin", "shift_hold_margin", "eco_hold_margin", "none"]


class AccountError(Exception):
    pass


def read_rows(path, widths):
    if not path.is_file():
        raise AccountError(f"missing table {path}")
    rows = []
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) not in widths:
                raise AccountError(f"{path}:{number}: {len(fields)} fields, expected {sorted(widths)}")
            rows.append(fields)
    if not rows:
        raise AccountError(f"empty table {path}")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise AccountError(f"{where}: '{text}' is not a number") from None


def parse_holds(text, where):
    holds = []
    if not text:
        return holds
    for item in text.split(";"):
        name, _, delay = item.partition("=")
        if not name.startswith("hold") or not delay:
            raise AccountError(f"{where}: cannot read hold buffer '{item}'")
        holds.append((name, number(delay, where)))
    return holds


def read_paths(path, extra):
    paths = {}
    for fields in read_rows(path, {3, 8 + extra}):
        name, corner, kind = fields[:3]
        where = f"{path.name}: {name} {corner}"
        if corner not in CORNERS or kind not in ("path", "none"):
            raise AccountError(f"{where}: unknown corner or kind")
        if kind == "none":
            if len(fields) != 3:
                raise AccountError(f"{where}: a row without a path has fields")
            paths[name, corner] = None
            continue
        if len(fields) != 8 + extra:
            raise AccountError(f"{where}: a path row has {len(fields)} fields")
        row = {
            "endpoint": fields[3],
            "slack": number(fields[4], where),
            "startpoint": fields[5],
            "start_arrival": number(fields[6], where),
            "holds": parse_holds(fields[7], where),
        }
        if extra:
            row["launch"] = number(fields[8], where) if fields[8] else None
            row["capture"] = number(fields[9], where) if fields[9] else None
            row["check"] = number(fields[10], where)
            row["crpr"] = number(fields[11], where)
            row["uncertainty"] = number(fields[12], where) if fields[12] else None
        paths[name, corner] = row
    return paths


def read_pins(path):
    pins = {}
    for fields in read_rows(path, {7}):
        name, inst, pin, master, block, clock_net, root = fields
        pins[name] = {"inst": inst, "pin": pin, "master": master, "block": block == "1",
                      "clock_net": clock_net, "root": root}
    return pins


def endpoint_class(end, start):
    if end["master"] == "port":
        return "other"
    if end["block"]:
        return "register file input"
    start_is_port = start["master"] == "port"
    if end["pin"] == "SI" and end["master"].startswith("SDF"):
        if start_is_port:
            return "input port"
        if start["master"].startswith("DLL") or start["inst"].startswith("scan_lockup_"):
            return "scan input, other tree or lockup"
        if start["root"] != end["root"]:
            return "scan input, other tree or lockup"
        if start["clock_net"] and start["clock_net"] == end["clock_net"]:
            return "scan input, same leaf"
        return "scan input, other leaf"
    if start_is_port:
        return "input port"
    start_is_register = start["block"] or start["master"].startswith(("DFF", "SDF", "DLL", "DHL"))
    if start_is_register and end["pin"] == "D" and end["master"].startswith(("DFF", "SDF")):
        return "register to register"
    return "other"


def worst_corner(paths, name):
    found = [(paths[name, corner]["slack"], 0 if corner == "fast" else 1, corner)
             for corner in CORNERS if paths.get((name, corner))]
    if not found:
        return None
    return min(found)[2]


def chains(cells):
    # a buffer that drives only the next one links to it
    drivers = {name: driver for name, _, driver, _, _ in cells}
    sinks = {name: int(count) for name, _, _, count, _ in cells}
    following = {}
    for name, driver in drivers.items():
        if driver in sinks and sinks[driver] == 1:
            following[driver] = name
    linked = set(following.values())
    placed = {}
    for head in drivers:
        if head in linked:
            continue
        run = [head]
        while run[-1] in following:
            run.append(following[run[-1]])
        for position, name in enumerate(run, 1):
            placed[name] = (head, position, len(run))
    if len(placed) != len(drivers):
        raise AccountError(f"{len(drivers) - len(placed)} hold buffers lie on no chain")
    return placed


def median(values):
    return statistics.median(values) if values else None


def show(value, digits=1):
    if value is None:
        return "-"
    if isinstance(value, int):
        return f"{value:,}"
    return f"{value:+.{digits}f}"


def list_table(title, header, rows):
    lines = [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    lines.append("")
    return "\n".join(lines)


def account(table_dir):
    margins = {name: number(value, "margins.tsv") for name, value in read_rows(table_dir / "margins.tsv", {2})}
    for name in ("hold_margin", "shift_hold_margin", "eco_hold_margin"):
        if name not in margins:
            raise AccountError(f"margins.tsv has no {name}")

    # stage of each buffer: the first stage database that holds its name
    holders = {stage: {fields[0] for fields in read_rows(table_dir / f"names_{stage}.tsv", {2})}
               for stage in STAGE_NAMES}
    final_names = holders["final"]
    stage_of = {}
    reused = []
    for name in final_names:
        present = [name in holders[stage] for stage in STAGE_NAMES]
        first = present.index(True)
        stage_of[name] = STAGE_NAMES[first]
        if not all(present[first:]):
            reused.append(name)

    cells = read_rows(table_dir / "cells.tsv", {5})
    master_of = {name: master for name, master, _, _, _ in cells}
    area_of = {name: number(area, "cells.tsv") for name, _, _, _, area in cells}
    setup_of = {}
    for name, slack in read_rows(table_dir / "setup.tsv", {2}):
        setup_of[name] = None if slack == "none" else number(slack, "setup.tsv")
    if set(setup_of) != final_names:
        raise AccountError("setup.tsv and names_final.tsv list different hold buffers")
    if set(master_of) != final_names:
        raise AccountError("cells.tsv and names_final.tsv list different hold buffers")
    chain_of = chains(cells)

    buffer_paths = {mode: read_paths(table_dir / f"buffers_{mode}.tsv", 0) for mode in MODES}
    endpoint_paths = {mode: read_paths(table_dir / f"endpoints_{mode}.tsv", 5) for mode in MODES}
    pins = {}
    for mode in MODES:
        pins.update(read_pins(table_dir / f"pins_{mode}.tsv"))
    for mode in MODES:
        for name in final_names:
            for corner in CORNERS:
                if (name, corner) not in buffer_paths[mode]:
                    raise AccountError(f"buffers_{mode}.tsv has no row for {name} at the {corner} corner")

    # class of each endpoint in each mode, from its worst path at the fast corner
    def classify(mode, endpoint):
        row = endpoint_paths[mode].get((endpoint, "fast")) or endpoint_paths[mode].get((endpoint, "slow"))
        if row is None:
            return None
        for pin in (endpoint, row["startpoint"]):
            if pin not in pins:
                raise AccountError(f"pins_{mode}.tsv has no facts for {pin}")
        return endpoint_class(pins[endpoint], pins[row["startpoint"]])

    stage_mode = {stage: mode for stage, mode, _ in STAGES}
    stage_margin = {stage: margin for stage, _, margin in STAGES}
    stage_index = {stage: index for index, stage in enumerate(STAGE_NAMES)}

    records = []
    for name in sorted(final_names, key=lambda text: int(text[4:])):
        stage = stage_of[name]
        mode = stage_mode[stage]
        corner = worst_corner(buffer_paths[mode], name)
        if corner is None:
            # no path under the stage's constraints: the other mode's is taken
            mode = "shift" if mode == "flow" else "flow"
            corner = worst_corner(buffer_paths[mode], name)
        record = {"buffer": name, "cell": master_of[name], "stage": stage, "mode": mode, "corner": corner,
                  "chain": chain_of[name], "area": area_of[name], "setup": setup_of[name]}
        if corner is None:
            record.update(endpoint="", cls="other", margin="none")
            records.append(record)
            continue
        path = buffer_paths[mode][name, corner]
        other = "slow" if corner == "fast" else "fast"
        other_path = buffer_paths[mode][name, other]
        other_mode = "shift" if mode == "flow" else "flow"
        other_mode_corner = worst_corner(buffer_paths[other_mode], name)
        holds = path["holds"]
        delays = dict(holds)
        if name not in delays:
            raise AccountError(f"the worst path through {name} does not list it")
        total = sum(delays.values())
        bare = path["slack"] - total
        order = sorted(range(len(holds)), key=lambda index: (stage_index[stage_of[holds[index][0]]], index))
        before = bare
        for index in order:
            if holds[index][0] == name:
                break
            before += holds[index][1]
        cls = classify(mode, path["endpoint"]) or "other"
        extra = 0.0
        if cls == "register file input":
            end_row = endpoint_paths[mode].get((path["endpoint"], corner))
            if end_row is None or end_row["uncertainty"] is None:
                raise AccountError(f"no {corner}-corner check with a capture clock at {path['endpoint']}")
            if "memory_hold_uncertainty" in margins:
                extra = round(margins["memory_hold_uncertainty"] - end_row["uncertainty"], 1)
        if before < 0:
            margin = "signoff"
        elif before < extra:
            margin = "memory"
        elif stage_margin[stage] and before < extra + margins[stage_margin[stage]]:
            margin = stage_margin[stage]
        else:
            margin = "none"
        record.update(
            endpoint=path["endpoint"], cls=cls, startpoint=path["startpoint"], slack=path["slack"],
            other_slack=other_path["slack"] if other_path else None,
            other_mode_slack=(buffer_paths[other_mode][name, other_mode_corner]["slack"]
                              if other_mode_corner else None),
            path_buffers=len(holds), delay=delays[name], path_delay=total, bare=bare, before=before,
            margin=margin)
        records.append(record)

    # endpoints: worst path at the fast corner in each mode that one of their
    # buffers was repaired under; the mode with the lower slack without buffers counts
    served = {}
    for record in records:
        if record["endpoint"]:
            served.setdefault(record["endpoint"], set()).add(record["mode"])
    endpoints = {}
    for endpoint, modes in served.items():
        best = None
        for mode in sorted(modes):
            row = endpoint_paths[mode].get((endpoint, "fast"))
            if row is None:
                continue
            delay = sum(value for _, value in row["holds"])
            bare = row["slack"] - delay
            if best is None or bare < best["bare"]:
                start = pins.get(row["startpoint"])
                skew = clock_to_output = None
                if None not in (row["launch"], row["capture"]) and start and start["master"] != "port":
                    skew = row["capture"] + row["crpr"] - row["launch"]
                    clock_to_output = row["start_arrival"] - row["launch"]
                best = {"mode": mode, "cls": classify(mode, endpoint), "slack": row["slack"], "delay": delay,
                        "bare": bare, "skew": skew, "clock_to_output": clock_to_output, "check": row["check"],
                        "buffers": len(row["holds"])}
        if best is None:
            raise AccountError(f"no fast-corner path into {endpoint}")
        endpoints[endpoint] = best
    for record in records:
        if record["endpoint"]:
            record["cls"] = endpoints[record["endpoint"]]["cls"]

    return {"records": records, "endpoints": endpoints, "reused": reused, "margins": margins}


def write_csv(result, path):
    columns = ["buffer", "cell", "stage", "chain", "chain_position", "chain_length", "mode", "corner",
               "endpoint", "class", "startpoint", "slack_ps", "slack_other_corner_ps", "slack_other_mode_ps",
               "path_buffers", "delay_ps", "path_buffer_delay_ps", "slack_without_buffers_ps",
               "slack_before_ps", "margin", "area_um2", "setup_slack_slow_ps"]

    def cell(value):
        return "" if value is None else (f"{value:.2f}" if isinstance(value, float) else value)

    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(columns)
        for record in result["records"]:
            head, position, length = record["chain"]
            writer.writerow([cell(value) for value in [
                record["buffer"], record["cell"], record["stage"], head, position, length, record["mode"],
                record["corner"], record["endpoint"], record["cls"], record.get("startpoint"),
                record.get("slack"), record.get("other_slack"), record.get("other_mode_slack"),
                record.get("path_buffers"), record.get("delay"), record.get("path_delay"), record.get("bare"),
                record.get("before"), MARGIN_LABELS[record["margin"]], record["area"], record["setup"]]])


def tables(result, run):
    records = result["records"]
    endpoints = result["endpoints"]
    sections = []

    rows = []
    totals = {"endpoints": 0, "buffers": 0, "delays": [], "bares": []}
    for cls in CLASSES:
        members = [value for value in endpoints.values() if value["cls"] == cls]
        buffers = sum(1 for record in records if record["cls"] == cls)
        delays = [value["delay"] for value in members]
        bares = [value["bare"] for value in members]
        totals["endpoints"] += len(members)
        totals["buffers"] += buffers
        totals["delays"] += delays
        totals["bares"] += bares
        rows.append([cls, show(len(members)), show(buffers), show(median(delays)),
                     show(max(delays) if delays else None), show(min(bares) if bares else None),
                     show(median(bares)), show(sum(1 for value in bares if value < 0))])
    rows.append(["all", show(totals["endpoints"]), show(totals["buffers"]), show(median(totals["delays"])),
                 show(max(totals["delays"])), show(min(totals["bares"])), show(median(totals["bares"])),
                 show(sum(1 for value in totals["bares"] if value < 0))])
    sections.append(list_table(
        "Hold buffers by endpoint class",
        ["Class", "Endpoints", "Buffers", "Buffer delay, median (ps)", "Buffer delay, largest (ps)",
         "Slack without buffers, worst (ps)", "Slack without buffers, median (ps)", "Endpoints below 0"],
        rows))

    rows = []
    for cls in CLASSES + ["all"]:
        members = [record for record in records if cls == "all" or record["cls"] == cls]
        rows.append([cls] + [show(sum(1 for record in members if record["stage"] == stage))
                             for stage in STAGE_NAMES] + [show(len(members))])
    sections.append(list_table("Hold buffers by class and stage",
                               ["Class"] + [f"``{stage}``" for stage in STAGE_NAMES] + ["All"], rows))

    rows = []
    for margin in MARGIN_ORDER:
        members = [record for record in records if record["margin"] == margin]
        rows.append([MARGIN_LABELS[margin]] + [show(sum(1 for record in members if record["stage"] == stage))
                                               for stage in STAGE_NAMES] + [show(len(members))])
    sections.append(list_table("Hold buffers by margin and stage",
                               ["Margin"] + [f"``{stage}``" for stage in STAGE_NAMES] + ["All"], rows))

    rows = []
    for cls in CLASSES:
        members = [record for record in records if record["cls"] == cls]
        rows.append([cls] + [show(sum(1 for record in members if record["margin"] == margin))
                             for margin in MARGIN_ORDER])
    sections.append(list_table("Hold buffers by class and margin",
                               ["Class"] + [MARGIN_LABELS[margin] for margin in MARGIN_ORDER], rows))

    rows = []
    for cls in SCAN_CLASSES:
        members = [value for value in endpoints.values() if value["cls"] == cls and value["skew"] is not None]
        skews = [value["skew"] for value in members]
        outputs = [value["clock_to_output"] for value in members]
        checks = [value["check"] for value in members]
        rows.append([cls, show(len(members)), show(median(skews)), show(max(skews) if skews else None),
                     show(median(outputs)), show(min(outputs) if outputs else None), show(median(checks)),
                     show(median([value["bare"] for value in members]))])
    sections.append(list_table(
        "Scan inputs at the fast corner",
        ["Class", "Endpoints", "Skew, median (ps)", "Skew, largest (ps)", "Clock to output, median (ps)",
         "Clock to output, least (ps)", "Hold check, median (ps)", "Slack without buffers, median (ps)"],
        rows))

    rows = []
    for cls in CLASSES:
        members = [record for record in records
                   if record["stage"] in ("eco_functional", "eco") and record["cls"] == cls]
        if not members:
            continue
        befores = [record["before"] for record in members]
        rows.append([cls, show(len({record["endpoint"] for record in members})), show(len(members)),
                     show(min(befores)), show(max(befores)),
                     show(sum(1 for record in members if record["margin"] == "eco_hold_margin")),
                     show(sum(1 for record in members if record["margin"] == "none"))])
    if rows:
        sections.append(list_table(
            "ECO hold buffers by class",
            ["Class", "Endpoints", "Buffers", "Slack before them, least (ps)", "Slack before them, largest (ps)",
             "Needed by the ECO margin", "Needed by no margin"],
            rows))

    rows = []
    for master in sorted({record["cell"] for record in records}):
        members = [record for record in records if record["cell"] == master]
        delays = [record["delay"] for record in members if record.get("delay") is not None]
        setups = [record["setup"] for record in members if record["setup"] is not None]
        area = sum(record["area"] for record in members)
        rows.append([f"``{master}``", show(len(members)), f"{members[0]['area']:.4f}", show(median(delays)),
                     f"{area / sum(delays) * 1000:.2f}" if delays and sum(delays) > 0 else "-",
                     show(min(setups) if setups else None), show(median(setups))])
    sections.append(list_table(
        "Hold cells by library cell",
        ["Cell", "Cells", "Area each (um2)", "Delay at FF, median (ps)", "Area per ps (um2 x 1000)",
         "Setup slack through them at SS, worst (ps)", "Setup slack through them at SS, median (ps)"],
        rows))

    notes = [f"Figures of {run}: hold slack of the worst path under the constraints as they are, without "
             "the extra register-file uncertainty of release 1.0.1 and without a repair margin, on the flow's extraction at the fast corner. "
             "Slack without buffers is that slack less the delay of the hold buffers on the same path."]
    if result["reused"]:
        notes.append(f"{len(result['reused'])} buffer names leave a stage database and come back in a later one; "
                     "their stage is that of the first database.")
    return "\n".join(notes) + "\n\n" + "\n".join(sections)


def main():
    parser = argparse.ArgumentParser(description="hold buffers of a final database by stage, endpoint class and margin")
    parser.add_argument("tables", type=Path, help="folder of the tables of scripts/hold_account.tcl")
    parser.add_argument("--csv", type=Path, required=True, help="one row per hold buffer")
    parser.add_argument("--table", type=Path, required=True, help="reStructuredText summary")
    parser.add_argument("--run", default="the final database", help="name of the run in the summary")
    options = parser.parse_args()
    try:
        result = account(options.tables)
    except AccountError as error:
        print(f"hold account: {error}", file=sys.stderr)
        return 1
    write_csv(result, options.csv)
    text = tables(result, options.run)
    options.table.write_text(text)
    print(text)
    records = result["records"]
    print(f"hold account: {len(records)} hold buffers, {len(result['endpoints'])} endpoints, "
          f"{sum(1 for record in records if record['margin'] == 'none')} needed by no margin on final wires, "
          f"{len(result['reused'])} names used again after a stage dropped them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
