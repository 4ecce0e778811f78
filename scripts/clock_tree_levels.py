#!/usr/bin/env python3
import argparse
import csv
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

MUX_CELL = re.compile(r"^u_(core|link|pclk)_mux\.u_(gate_\w+|or)$")
MERGE = re.compile(r"^u_(core|link|pclk)_mux\.u_or$")
DOMAINS = {"core": "core", "link": "link", "pclk": "APB"}
TRUNK = re.compile(r"^clock_trunk_(\d+)_\d+$")
GATE = re.compile(r"^ICG")
CLOCK_GROUPS = ("tree", "regfile drivers", "merge", "gates", "regfile gates")
COLUMNS = ["instance", "master", "input_net", "output_net", "fanout", "pin_cap_ff", "wire_cap_ff", "slew_ps",
           "load_slew_ps", "wire_um"]


def read_tsv(path, columns=None):
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if columns and reader.fieldnames != columns:
            raise ValueError(f"{path} has the header {reader.fieldnames}, expected {columns}")
        return list(reader)


def liberty_limits(paths):
    """Each cell's output max_capacitance in fF, and the smallest max_transition of its pins in ps."""
    limits = {}
    for path in paths:
        with (gzip.open(path, "rt") if path.suffix == ".gz" else path.open()) as handle:
            text = handle.read()
        if not re.search(r"capacitive_load_unit \(1,\s*ff\)", text) or not re.search(r'time_unit : "1ps"', text):
            raise ValueError(f"{path} is not in fF and ps")
        default = re.search(r"default_max_transition : ([0-9.]+);", text)
        for block in re.split(r"\n\s*cell \(", text)[1:]:
            name = block[:block.index(")")]
            capacitance = None
            for pin in re.split(r"\n\s*pin \(", block)[1:]:
                if re.search(r"direction : output;", pin):
                    found = re.search(r"max_capacitance : ([0-9.]+);", pin)
                    if found:
                        capacitance = float(found.group(1))
            transitions = [float(value) for value in re.findall(r"max_transition : ([0-9.]+);", block)]
            if default:
                transitions.append(float(default.group(1)))
            limits[name] = (capacitance, min(transitions) if transitions else None)
    return limits


def classify(cells):
    """The level of each clock cell, and its domain."""
    by_output = {row["output_net"]: row for row in cells.values()}
    parent = {name: by_output.get(row["input_net"], {}).get("instance") for name, row in cells.items()}

    def chain(name):
        path = []
        while name:
            path.append(name)
            name = parent[name]
        return path

    levels = {}
    for name, row in cells.items():
        path = chain(name)
        merge = next((cell for cell in path if MERGE.match(cell)), None)
        domain = DOMAINS[MERGE.match(merge).group(1)] if merge else "source"
        master = row["master"]
        trunk = TRUNK.match(name)
        if MUX_CELL.match(name):
            level = ("mux", 0, "Clock mux gates and merge cells")
        elif trunk:
            level = ("trunk", int(trunk.group(1)), f"Trunk level {trunk.group(1)}")
        elif name.startswith("clock_tap_"):
            level = ("tap", 0, "Tap buffers ``clock_tap_*``")
        elif GATE.match(master) and domain == "core" and parent[name] and TRUNK.match(parent[name]):
            level = ("tap gate", 0, "Tap gate copies")
        elif name.startswith("clock_pad_"):
            level = ("pad", 0, "Pad buffers ``clock_pad_*``")
        elif name.startswith("clock_memory_buffer_"):
            level = ("memory", 0, "Register-file buffers ``clock_memory_buffer_*``")
        elif name.startswith("clock_source_"):
            level = ("source", 0, "Source buffers ``clock_source_*``")
        elif domain == "source":
            level = ("source tree", 0, "Mux flop trees below the source buffers")
        elif domain == "core":
            depth = 0
            for cell in path:
                if cell.startswith("clock_tap_") or TRUNK.match(cell) or GATE.match(cells[cell]["master"]):
                    break
                depth += not cell.startswith("clock_pad_")
            if GATE.match(master):
                level = ("core gate", depth, f"Clock gates in the leaves, depth {depth}")
            else:
                level = ("leaf", depth, f"Leaf level {depth}")
        else:
            depth = path.index(merge)
            kind = "gates" if GATE.match(master) else "buffers"
            level = (domain, depth, f"{'Link' if domain == 'link' else 'APB'} tree level {depth}, {kind}")
        levels[name] = (domain, level)
    return levels


ORDER = ["mux", "trunk", "tap", "tap gate", "pad", "leaf", "core gate", "memory", "source", "source tree", "link", "APB"]


def main():
    parser = argparse.ArgumentParser(description="Tabulate the clock trees of a layout by level.")
    parser.add_argument("folder", type=Path, help="the table that scripts/clock_tree_levels.tcl wrote")
    parser.add_argument("--power", type=Path, required=True, help="power-groups result of the same layout")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True, help="the standard cells' typical Liberty")
    parser.add_argument("--out", type=Path, help="file for the table")
    options = parser.parse_args()
    try:
        text = tabulate(options)
    except (OSError, ValueError) as error:
        print(f"FAIL clock tree levels: {error}")
        return 1
    except KeyError as error:
        print(f"FAIL clock tree levels: the input has no {error}")
        return 1
    if options.out:
        options.out.write_text(text)
    print(text)
    return 0


def tabulate(options):
    cells = {}
    for row in read_tsv(options.folder / "clock_cells.tsv", COLUMNS):
        if row["instance"] in cells:
            raise ValueError(f"clock_cells.tsv lists {row['instance']} twice")
        for key in COLUMNS[4:]:
            row[key] = float(row[key])
        cells[row["instance"]] = row
    if not cells:
        raise ValueError("clock_cells.tsv lists no clock cell")
    power = {row["instance"]: [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
             for row in read_tsv(options.power / "instances.tsv")}
    missing = [name for name in cells if name not in power]
    if missing:
        raise ValueError(f"{options.power}/instances.tsv lacks {len(missing)} clock cells, first {missing[0]}")

    # the walk must find the cells that the power split counts as clock network
    groups = {row["group"]: row for row in read_tsv(options.power / "groups.tsv")}
    expected_cells = sum(int(groups[key]["cells"]) for key in CLOCK_GROUPS)
    expected_power = sum(float(groups[key]["power_w"]) for key in CLOCK_GROUPS)
    found_power = sum(power[name][3] for name in cells)
    if len(cells) != expected_cells or abs(found_power - expected_power) > 1e-6 * expected_power:
        raise ValueError(f"{len(cells)} clock cells of {found_power * 1e3:.3f} mW, the power split counts "
                         f"{expected_cells} of {expected_power * 1e3:.3f} mW")
    target = float(groups["tree"]["power_w"])
    drivers = {row["instance"] for row in read_tsv(options.power / "regfile_drivers.tsv")}

    limits = liberty_limits(options.liberty)
    unknown = sorted({row["master"] for row in cells.values()} - set(limits))
    if unknown:
        raise ValueError(f"the Liberty has no {unknown[0]}")
    levels = classify(cells)

    members = defaultdict(list)
    for name, (domain, level) in levels.items():
        members[(domain, level)].append(name)
    order = sorted(members, key=lambda key: (("core", "link", "APB", "source").index(key[0]),
                                             ORDER.index(key[1][0]), key[1][1], key[1][2]))
    rows = []
    records = []
    totals = [0.0, 0.0, 0.0]
    for key in order:
        names = members[key]
        rows_of = [cells[name] for name in names]
        loads = [row["pin_cap_ff"] + row["wire_cap_ff"] for row in rows_of]
        ratio = [100 * load / limits[row["master"]][0] for load, row in zip(loads, rows_of) if limits[row["master"]][0]]
        transition = min(limits[row["master"]][1] for row in rows_of)
        slew = max(max(row["slew_ps"], row["load_slew_ps"]) for row in rows_of)
        fanout = [row["fanout"] for row in rows_of]
        wire = [row["wire_um"] for row in rows_of]
        level_power = [sum(power[name][index] for name in names) for index in range(4)]
        in_target = sum(power[name][3] for name in names if name not in drivers and not GATE.match(cells[name]["master"])
                        and not MUX_CELL.match(name))
        totals[0] += level_power[3]
        totals[1] += in_target
        masters = Counter(re.sub(r"_ASAP7_75t_", "_", row["master"]) for row in rows_of)
        record = dict(domain=key[0], level=key[1][2], masters=", ".join(f"{master} x{count}" for master, count in
                                                                          sorted(masters.items())),
                      count=len(names), fanout_mean=sum(fanout) / len(fanout), fanout_max=max(fanout),
                      pin_mean=sum(row["pin_cap_ff"] for row in rows_of) / len(rows_of),
                      wire_cap_mean=sum(row["wire_cap_ff"] for row in rows_of) / len(rows_of),
                      load_mean=sum(loads) / len(loads), load_max=max(loads),
                      load_limit_mean=sum(ratio) / len(ratio) if ratio else 0.0, load_limit_max=max(ratio, default=0.0),
                      slew_max=slew, transition=transition, wire_total=sum(wire), wire_mean=sum(wire) / len(wire),
                      internal_mw=level_power[0] * 1e3, switching_mw=level_power[1] * 1e3, total_mw=level_power[3] * 1e3,
                      target_mw=in_target * 1e3)
        records.append(record)
        rows.append([record["domain"], record["level"], record["masters"], f"{record['count']}",
                     f"{record['fanout_mean']:.1f} / {record['fanout_max']:.0f}",
                     f"{record['pin_mean']:.1f} + {record['wire_cap_mean']:.1f}",
                     f"{record['load_mean']:.1f} / {record['load_max']:.1f}",
                     f"{record['load_limit_mean']:.0f} / {record['load_limit_max']:.0f}",
                     f"{record['slew_max']:.1f} / {record['transition']:.0f}",
                     f"{record['wire_total']:,.0f} / {record['wire_mean']:.0f}",
                     f"{record['internal_mw']:.3f}", f"{record['switching_mw']:.3f}", f"{record['total_mw']:.3f}",
                     f"{record['target_mw']:.3f}", f"{100 * record['total_mw'] / (expected_power * 1e3):.1f}"])
    if abs(totals[1] - target) > 1e-6 * target:
        raise ValueError(f"the levels hold {totals[1] * 1e3:.3f} mW of tree buffers and inverters other than the "
                         f"register-file clock drivers, the power split {target * 1e3:.3f} mW")
    rows.append(["**all**", "", "", f"**{len(cells)}**", "", "", "", "", "", f"**{sum(row['wire_um'] for row in cells.values()):,.0f}**",
                 "", "", f"**{totals[0] * 1e3:.3f}**", f"**{totals[1] * 1e3:.3f}**", "**100.0**"])

    with (options.folder / "levels.tsv").open("w") as handle:
        handle.write("\t".join(records[0]) + "\n")
        for record in records:
            handle.write("\t".join(f"{value:.4f}" if isinstance(value, float) else str(value)
                                   for value in record.values()) + "\n")
    header = ["Domain", "Level", "Cells by master", "Count", "Fanout, mean / max", "Load, pin + wire, mean fF",
              "Load, mean / max fF", "Load of max_capacitance, mean / max %", "Slew, worst / limit ps",
              "Wire, total / mean um", "Internal, mW", "Switching, mW", "Total, mW", "Tree target, mW", "% of clock cells"]
    lines = [".. list-table:: Clock trees by level", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")
    lines.append(f"Clock cells {totals[0] * 1e3:.3f} mW, of which the tree buffers and inverters other than the "
                 f"register-file clock drivers {totals[1] * 1e3:.3f} mW (a target of 90% is "
                 f"{0.9 * totals[1] * 1e3:.3f} mW).")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())
