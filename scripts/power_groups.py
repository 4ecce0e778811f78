#!/usr/bin/env python3
import argparse
import csv
import gzip
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|INV|HB)")
INVERTER = re.compile(r"^INV")
GATE = re.compile(r"^ICG")
HOLD_CELL = re.compile(r"^hold\d+$")
MUX_MERGE = re.compile(r"^u_(core|link|pclk)_mux\.u_or$")
REGFILE_GATE = re.compile(r"\.u_ram\.u_(write|read)_gate\.u_icg(_tap\d+)?$")
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL", "ENDCAP")
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
DOMAINS = {"core": "core", "link": "link", "pclk": "APB"}
DOMAIN_CLOCKS = {"core": "``clk_a``, ``clk_b``", "link": "``lnk_a``, ``lnk_b``", "APB": "``pclk``"}
# the register files' write and read enables, as the specification names them
MACRO_ENABLES = {"wclk": "wen_in", "rclk": "ren_in"}
MAX_LEAVES = 16
MAX_DEPTH = 3


def read_tsv(path):
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    with path.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def report_total(path):
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["Total"] and len(fields) >= 5:
            return float(fields[4])
    raise ValueError(f"{path} has no Total line")


class Design:
    def __init__(self, folder):
        self.instances = {}
        for row in read_tsv(folder / "instances.tsv"):
            row["power"] = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            self.instances[row["instance"]] = row
        self.register_clock = {}
        self.clock_pin = {}
        self.macro_clock_pins = defaultdict(dict)
        for row in read_tsv(folder / "clock_pins.tsv"):
            if row["instance"] not in self.instances:
                raise ValueError(f"clock_pins.tsv names {row['instance']}, which instances.tsv lacks")
            if STANDARD_CELL.search(self.instances[row["instance"]]["master"]):
                self.clock_pin[row["instance"]] = float(row["clock_internal_w"])
                self.register_clock[row["instance"]] = row["pin"]
            else:
                self.macro_clock_pins[row["instance"]][row["pin"]] = float(row["clock_internal_w"])
        self.pins = defaultdict(dict)
        self.inputs = defaultdict(list)
        self.driver = {}
        self.loads = defaultdict(list)
        self.activity = {}
        for row in read_tsv(folder / "pins.tsv"):
            net = row["net"]
            if not row["instance"]:
                if row["direction"] == "input":
                    self.driver[net] = ("", row["pin"])
                    self.activity[net] = (float(row["density"]), float(row["duty"]))
                continue
            self.pins[row["instance"]][row["pin"]] = net
            if row["direction"] == "output":
                self.driver[net] = (row["instance"], row["pin"])
                self.activity[net] = (float(row["density"]), float(row["duty"]))
            else:
                self.inputs[row["instance"]].append(row["pin"])
                self.loads[net].append((row["instance"], row["pin"]))
        self.functions = defaultdict(dict)
        for row in read_tsv(folder / "functions.tsv"):
            self.functions[row["master"]][row["pin"]] = parse_function(row["function"])
        self.area = {row["master"]: float(row["area_um2"]) for row in read_tsv(folder / "masters.tsv")}
        self.total = report_total(folder / "power.rpt")

    def master(self, instance):
        return self.instances[instance]["master"]


# liberty functions as nested tuples: ("var", name), ("const", value), ("not", x), ("and"|"or"|"xor", a, b)
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"unparsed function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = factor()
        while peek() in ("*", "^") or (peek() and peek() not in ("+", ")")):
            operator = take() if peek() in ("*", "^") else "*"
            node = ("and" if operator == "*" else "xor", node, factor())
        return node

    def expression():
        node = term()
        while peek() == "+":
            take()
            node = ("or", node, term())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


class ClockNetwork:
    """Walks back from every clock pin to the mux merge cell or port at its root."""

    def __init__(self, design):
        self.design = design
        self.cells = {}
        self.roots = {}
        self.merge_sources = defaultdict(set)

    def walk(self, net):
        if net in self.roots:
            return self.roots[net]
        self.roots[net] = ("", ())
        driver = self.design.driver.get(net)
        if driver is None:
            raise ValueError(f"clock net {net} has no driver")
        instance, pin = driver
        if not instance:
            result = (f"port:{pin}", ())
        else:
            master = self.design.master(instance)
            pins = self.design.pins[instance]
            if BUFFER.match(master):
                self.cells[instance] = "inverter" if INVERTER.match(master) else "buffer"
                result = self.walk(pins["A"])
            elif len(pins) == 1:
                result = (f"tie:{instance}", ())
            elif GATE.match(master):
                self.cells[instance] = "gate"
                root, gates = self.walk(pins["CLK"])
                result = (root, gates + (instance,))
            elif master in self.design.functions:
                # a mux merge cell ends the walk; its own inputs are walked for the
                # cells behind it and the sources it merges
                self.cells[instance] = "merge"
                for input_net in (pins[name] for name in self.design.inputs[instance]):
                    root, _ = self.walk(input_net)
                    self.merge_sources[instance].add(root)
                result = (f"cell:{instance}", ())
            else:
                raise ValueError(f"clock net {net} is driven by {instance} ({master})")
        self.roots[net] = result
        return result


def domain_of(root):
    match = re.match(r"^cell:(.*)$", root)
    if match and MUX_MERGE.match(match.group(1)):
        return DOMAINS[MUX_MERGE.match(match.group(1)).group(1)]
    match = re.match(r"^port:(.*)$", root)
    if match:
        return f"mux flops ``{match.group(1)}``"
    raise ValueError(f"clock root {root} is neither a mux merge cell nor a port")


def canonical(design, net):
    """The net at the head of a buffer and inverter chain, and whether the chain inverts."""
    inverted = False
    for _ in range(64):
        driver = design.driver.get(net)
        if not driver or not driver[0] or not BUFFER.match(design.master(driver[0])):
            return net, inverted
        inverted ^= bool(INVERTER.match(design.master(driver[0])))
        net = design.pins[driver[0]]["A"]
    return net, inverted


def find_enable(design, register):
    """The net at whose one value D always equals the stored bit, the one that leaves the fewest cycles enabled."""
    pins = design.pins[register]
    data = pins.get("D")
    feedback_pin = "QN" if "QN" in pins else "Q"
    feedback = pins.get(feedback_pin)
    if not data or not feedback:
        return None
    best = None
    for depth in range(1, MAX_DEPTH + 1):
        cone = build_cone(design, data, feedback, depth)
        if cone is None:
            break
        nodes, leaves = cone
        if feedback not in leaves:
            continue
        size = len(leaves)
        mask = (1 << (1 << size)) - 1
        values = {}
        for index, leaf in enumerate(leaves):
            block = 1 << index
            values[leaf] = replicate(((1 << block) - 1) << block, 2 * block, 1 << size)
        stored = values[feedback] if feedback_pin == "Q" else mask ^ values[feedback]
        cache = {}
        changed = evaluate_cone(design, nodes, values, data, mask, cache) ^ stored
        for candidate in list(nodes) + [leaf for leaf in leaves if leaf != feedback]:
            if candidate == data:
                continue
            value = cache.get(candidate, values.get(candidate))
            for held in (0, 1):
                holding = value if held else mask ^ value
                if holding and not holding & changed:
                    density, duty = design.activity.get(candidate, (0.0, 0.0))
                    enabled = duty if held == 0 else 1.0 - duty
                    if best is None or enabled < best["enabled"] - 1e-9:
                        best = dict(net=candidate, held=held, enabled=enabled, density=density, duty=duty)
    if best:
        root, inverted = canonical(design, best["net"])
        best["root"] = root
        best["root_held"] = best["held"] ^ inverted
    return best


def replicate(ones, period, length):
    result = 0
    shift = 0
    while shift < length:
        result |= ones << shift
        shift += period
    return result


def build_cone(design, data, feedback, depth):
    """Internal nets with their cells, and the leaf nets, of the D cone to a logic depth."""
    nodes = {}
    leaves = []
    stack = [(data, 0)]
    while stack:
        net, level = stack.pop()
        if net in nodes or net in leaves:
            continue
        driver = design.driver.get(net)
        expandable = (net != feedback and driver and driver[0]
                      and driver[1] in design.functions.get(design.master(driver[0]), {})
                      and not REGISTER.match(design.master(driver[0])))
        if expandable:
            master = design.master(driver[0])
            cost = 0 if BUFFER.match(master) else 1
            if level + cost > depth and net != data:
                expandable = False
        if not expandable:
            leaves.append(net)
            if len(leaves) > MAX_LEAVES:
                return None
            continue
        instance, pin = driver
        nodes[net] = (instance, pin)
        master = design.master(instance)
        cost = 0 if BUFFER.match(master) else 1
        for name in design.inputs[instance]:
            stack.append((design.pins[instance][name], level + cost))
    return nodes, leaves


def evaluate_cone(design, nodes, values, net, mask, cache):
    if net in cache:
        return cache[net]
    if net not in nodes:
        return values[net]
    instance, pin = nodes[net]
    inputs = {name: evaluate_cone(design, nodes, values, design.pins[instance][name], mask, cache)
              for name in design.inputs[instance]}
    cache[net] = evaluate(design.functions[design.master(instance)][pin], inputs, mask)
    return cache[net]


def leaf_share(design, register):
    """The register's part of its leaf clock net, the driver's switching power split evenly over the loads."""
    net = design.pins[register][design.register_clock[register]]
    return design.instances[design.driver[net][0]]["power"][1] / len(design.loads[net])


def module_of(register):
    name = register.split("$")[0]
    name = re.sub(r"\[\d+\]$", "", name)
    return name


def liberty_leakage(paths):
    """Each cell's leakage without a state condition, in watts, over all its supply pins."""
    leakage = {}
    for path in paths:
        with (gzip.open(path, "rt") if path.suffix == ".gz" else path.open()) as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"1(pW|nW|uW|mW)"', text)
        if not unit:
            raise ValueError(f"{path} states no leakage unit")
        scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}[unit.group(1)]
        for block in re.split(r"\n\s*cell \(", text)[1:]:
            values = re.findall(r"leakage_power \(\) \{\s*value : ([-+0-9.eE]+);\s*related_pg_pin", block)
            if not values:
                raise ValueError(f"{path} gives {block[:block.index(')')]} no leakage without a condition")
            leakage[block[:block.index(")")]] = sum(float(value) for value in values) * scale
    if not leakage:
        raise ValueError("the Liberty files hold no cells")
    return leakage


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Split the power of a layout into groups and find ungated enables.")
    parser.add_argument("folder", type=Path, help="the tables that scripts/power_groups.tcl wrote")
    parser.add_argument("--report", type=Path, required=True, help="the sign-off's report.json")
    parser.add_argument("--config", type=Path, required=True, help="the sign-off limits with the stated power of each macro")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True,
                        help="the standard cells' typical Liberty, for the leakage of each cell's RVT twin")
    parser.add_argument("--run", default="", help="the run named under the tables")
    parser.add_argument("--groups", type=int, default=12, help="enable groups listed in the table")
    options = parser.parse_args()

    try:
        result = analyse(options)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"power groups: {error}")
        return 1
    (options.folder / "power_groups.rst").write_text(result)
    print(result)
    return 0


def analyse(options):
    design = Design(options.folder)
    config = tomllib.loads(options.config.read_text())
    stated_mw = config.get("power", {}).get("macro_mw", {})
    report = json.loads(options.report.read_text())
    signoff_mw = report["figures"]["power_mw"]

    inputs = {row[0]: row[1] for row in csv.reader((options.folder / "inputs.tsv").open(), delimiter="\t")}
    if len(design.instances) != int(inputs["instances"]):
        raise ValueError(f"instances.tsv holds {len(design.instances):,} cells of the {int(inputs['instances']):,} written")
    instance_sum = sum(row["power"][3] for row in design.instances.values())
    # the report's total has five significant digits
    if abs(instance_sum - design.total) > 5e-5 * design.total:
        raise ValueError(f"the instances add up to {instance_sum * 1e3:.3f} mW and the report to {design.total * 1e3:.3f} mW")

    # clock network from every register and register-file clock pin
    network = ClockNetwork(design)
    register_roots = {}
    for register in design.clock_pin:
        if register.startswith("spare_"):
            continue
        net = design.pins[register].get(design.register_clock[register])
        if net is None:
            raise ValueError(f"register {register} has no clock net")
        register_roots[register] = network.walk(net)
    macros = [name for name, row in design.instances.items() if not STANDARD_CELL.search(row["master"])
              and any(row["power"])]
    for macro in macros:
        for pin in design.macro_clock_pins[macro]:
            network.walk(design.pins[macro][pin])
    merges = [cell for cell, kind in network.cells.items() if kind == "merge"]
    unexpected = [cell for cell in merges if not MUX_MERGE.match(cell)]
    if unexpected:
        raise ValueError(f"clock logic other than the mux merge cells: {unexpected[:5]}")

    # register-file clock drivers and gates, from the netlist and by name
    regfile_drivers = defaultdict(list)
    regfile_gates = defaultdict(list)
    for macro in macros:
        for pin in sorted(design.macro_clock_pins[macro]):
            net = design.pins[macro][pin]
            driver = design.driver[net][0]
            if not driver:
                raise ValueError(f"{macro}/{pin} is driven by port {design.driver[net][1]}, not by a cell")
            regfile_drivers[driver].append(f"{macro}/{pin}")
            head = driver
            while BUFFER.match(design.master(head)):
                head = design.driver[design.pins[head]["A"]][0]
                if not head:
                    break
            if head and GATE.match(design.master(head)):
                regfile_gates[head].append(f"{macro}/{pin}")
    named = {name for name in design.instances if REGFILE_GATE.search(name)}
    not_gates = sorted(name for name in named if not GATE.match(design.master(name)))
    if not_gates:
        raise ValueError(f"{not_gates[0]} is named as a register-file clock gate but is a {design.master(not_gates[0])}")
    unnamed = sorted(set(regfile_gates) - named)
    if unnamed:
        raise ValueError(f"{unnamed[0]} gates {regfile_gates[unnamed[0]][0]} but is not named as a register-file clock gate")
    stray = sorted(named - set(regfile_gates))
    if stray:
        raise ValueError(f"{stray[0]} is named as a register-file clock gate but reaches no register-file clock pin")
    for driver in regfile_drivers:
        if driver not in regfile_gates and network.cells.get(driver) not in ("buffer", "inverter"):
            raise ValueError(f"{driver} ({design.master(driver)}) drives {regfile_drivers[driver][0]} and is neither "
                             f"a buffer, an inverter nor a register-file clock gate")

    # groups, in watts
    groups = defaultdict(float)
    counts = defaultdict(int)
    membership = {}
    for name, row in design.instances.items():
        total = row["power"][3]
        master = row["master"]
        if not STANDARD_CELL.search(master):
            key = "macro"
        elif name in regfile_gates:
            key = "regfile gates"
        elif name in regfile_drivers:
            key = "regfile drivers"
        elif name in network.cells:
            key = {"buffer": "tree", "inverter": "tree", "gate": "gates", "merge": "merge"}[network.cells[name]]
        elif name.startswith("spare_"):
            key = "spare"
        elif name in design.clock_pin:
            groups["clock pins"] += design.clock_pin[name]
            counts["clock pins"] += 1
            total -= design.clock_pin[name]
            key = "registers"
        elif HOLD_CELL.match(name):
            key = "hold"
        else:
            key = "other"
        if name in membership:
            raise ValueError(f"{name} falls in the groups {membership[name]} and {key}")
        membership[name] = key
        groups[key] += total
        counts[key] += name in design.pins
    if len(membership) != len(design.instances):
        raise ValueError(f"{len(design.instances) - len(membership):,} instances fall in no group")
    for cells, key in ((regfile_gates, "regfile gates"), (regfile_drivers, "regfile drivers")):
        lost = [name for name in cells if membership[name] not in ("regfile gates", "regfile drivers")]
        if lost:
            raise ValueError(f"{lost[0]} drives a register-file clock and fell in the group {membership[lost[0]]}")
    unstated = sorted({design.master(macro) for macro in macros} - set(stated_mw))
    if unstated:
        raise ValueError(f"{options.config} states no power for {', '.join(unstated)}")
    stated = sum(stated_mw[design.master(macro)] for macro in macros) * 1e-3
    layout_total = design.total + stated

    def mw(watts):
        return f"{watts * 1e3:.2f}"

    clock_total = sum(groups[key] for key in ("tree", "regfile drivers", "merge", "gates", "regfile gates", "clock pins"))
    rows = [
        ["Register files, Liberty", f"{counts['macro']}", mw(groups["macro"]), percent(groups["macro"], layout_total)],
        ["Register files, stated power of the sign-off", "", mw(stated), percent(stated, layout_total)],
        ["Clock tree buffers and inverters, other than register-file clock drivers", f"{counts['tree']:,}",
         mw(groups["tree"]), percent(groups["tree"], layout_total)],
        ["Register-file clock drivers, buffers and inverters", f"{counts['regfile drivers']}",
         mw(groups["regfile drivers"]), percent(groups["regfile drivers"], layout_total)],
        ["Clock mux merge cells", f"{counts['merge']}", mw(groups["merge"]), percent(groups["merge"], layout_total)],
        ["Clock gates, other than register-file clock gates", f"{counts['gates']}", mw(groups["gates"]),
         percent(groups["gates"], layout_total)],
        ["Register-file clock gates", f"{counts['regfile gates']}", mw(groups["regfile gates"]),
         percent(groups["regfile gates"], layout_total)],
        ["Register clock pins", f"{counts['clock pins']:,}", mw(groups["clock pins"]), percent(groups["clock pins"], layout_total)],
        ["**Clock network**", "", f"**{mw(clock_total)}**", f"**{percent(clock_total, layout_total)}**"],
        ["Registers, other than the clock pin", f"{counts['clock pins']:,}", mw(groups["registers"]), percent(groups["registers"], layout_total)],
        ["Hold cells", f"{counts['hold']:,}", mw(groups["hold"]), percent(groups["hold"], layout_total)],
        ["Other logic", f"{counts['other']:,}", mw(groups["other"]), percent(groups["other"], layout_total)],
        ["Spare cells", f"{counts['spare']:,}", mw(groups["spare"]), percent(groups["spare"], layout_total)],
        ["**Total, layout tool**", "", f"**{mw(layout_total)}**", "**100.0**"],
        ["Total, sign-off (figure of record)", "", f"{signoff_mw:.2f}", percent(signoff_mw * 1e-3, layout_total)],
    ]
    out = [list_table("Power by group, layout tool", ["Group", "Cells", "mW", "%"], rows)]
    out.append(f"{options.run + ': ' if options.run else ''}database ``{inputs['database']}``, parasitics "
               f"``{inputs['parasitics']}``, activity ``{inputs['activity']}``, constraints ``{inputs['constraints']}``, "
               f"sign-off figure from ``{options.report}``.\n")

    # Standard cells by threshold, fill and tap cells apart. The leakage of a
    # cell as RVT scales its own by the Liberty's ratio of the twins' leakage
    # without a state condition, since the timer's state weighting is not
    # repeated here.
    library = liberty_leakage(options.liberty)
    thresholds = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in list(THRESHOLDS.values()) + ["physical"]}
    for name, row in design.instances.items():
        master = row["master"]
        match = STANDARD_CELL.search(master)
        if not match:
            continue
        if master not in design.area:
            raise ValueError(f"masters.tsv has no area for {master}")
        leakage = row["power"][2]
        physical = master.startswith(PHYSICAL_ONLY)
        if not physical and match.group(1) != "R":
            twin = STANDARD_CELL.sub("_ASAP7_75t_R", master)
            if master not in library or twin not in library:
                raise ValueError(f"the Liberty has no leakage for {master} or {twin}")
            as_rvt = leakage * library[twin] / library[master] if library[master] else library[twin]
        else:
            as_rvt = leakage
        entry = thresholds["physical" if physical else THRESHOLDS[match.group(1)]]
        entry[0] += 1
        entry[1] += design.area[master]
        entry[2] += leakage
        entry[3] += row["power"][3]
        entry[4] += as_rvt
    standard = sum(watts for key, watts in groups.items() if key != "macro")
    by_threshold = sum(entry[3] for entry in thresholds.values())
    if abs(by_threshold - standard) > 1e-6 * max(standard, 1e-9):
        raise ValueError(f"the thresholds add up to {by_threshold * 1e3:.4f} mW and the standard-cell groups "
                         f"to {standard * 1e3:.4f} mW")
    logic = [thresholds[name] for name in THRESHOLDS.values()]
    logic_cells = sum(entry[0] for entry in logic)
    logic_area = sum(entry[1] for entry in logic)
    logic_leakage = sum(entry[2] for entry in logic)
    logic_as_rvt = sum(entry[4] for entry in logic)
    rows = []
    for name in THRESHOLDS.values():
        cells, area, leakage, total, as_rvt = thresholds[name]
        rows.append([name, f"{cells:,}", percent(cells, logic_cells), f"{area:,.1f}", percent(area, logic_area),
                     f"{leakage * 1e6:.1f}", f"{as_rvt * 1e6:.1f}", mw(total), percent(total, standard)])
    rows.append(["**Standard cells**", f"**{logic_cells:,}**", "**100.0**", f"**{logic_area:,.1f}**", "**100.0**",
                 f"**{logic_leakage * 1e6:.1f}**", f"**{logic_as_rvt * 1e6:.1f}**", f"**{mw(standard)}**", "**100.0**"])
    cells, area, leakage, total, _ = thresholds["physical"]
    rows.append(["Fill and tap cells, not counted", f"{cells:,}", "", f"{area:,.1f}", "", f"{leakage * 1e6:.1f}",
                 "", mw(total), ""])
    out.append(list_table("Standard-cell power by threshold, layout tool",
                          ["Threshold", "Cells", "Cells, %", "Area, um2", "Area, %", "Leakage, uW",
                           "Leakage as RVT, uW", "mW", "% of standard cells"], rows))

    # tables for the comparison of two layouts
    with (options.folder / "groups.tsv").open("w") as handle:
        handle.write("group\tcells\tpower_w\n")
        for key in ("macro", "tree", "regfile drivers", "merge", "gates", "regfile gates", "clock pins", "registers",
                    "hold", "other", "spare"):
            handle.write(f"{key}\t{counts[key]}\t{groups[key]!r}\n")
        handle.write(f"stated\t\t{stated!r}\nlayout total\t\t{layout_total!r}\n")
        handle.write(f"signoff total\t\t{signoff_mw * 1e-3!r}\n")
    with (options.folder / "regfile_drivers.tsv").open("w") as handle:
        handle.write("instance\tmaster\tgroup\tpins\tpower_w\n")
        for name in sorted(regfile_drivers):
            handle.write(f"{name}\t{design.master(name)}\t{membership[name]}\t{' '.join(regfile_drivers[name])}\t"
                         f"{design.instances[name]['power'][3]!r}\n")
    with (options.folder / "thresholds.tsv").open("w") as handle:
        handle.write("threshold\tcells\tarea_um2\tleakage_w\tpower_w\trvt_leakage_w\n")
        for name, (cells, area, leakage, total, as_rvt) in thresholds.items():
            handle.write(f"{name}\t{cells}\t{area!r}\t{leakage!r}\t{total!r}\t{as_rvt!r}\n")

    # One more clock gate is taken to cost what the always open source gate of
    # its domain's mux spends in itself, its output net left out.
    gate_cost = {}
    for domain, mux in (("core", "u_core_mux"), ("link", "u_link_mux"), ("APB", "u_pclk_mux")):
        power = design.instances[f"{mux}.u_gate_a"]["power"]
        gate_cost[domain] = power[0] + power[2]

    # registers behind a lane clock gate, by domain
    domains = defaultdict(lambda: [0, 0, 0.0, 0.0])
    scan_reached = [0, 0]
    gate_test = set()
    for register, (root, gates) in register_roots.items():
        domain = domain_of(root)
        entry = domains[domain]
        entry[0] += 1
        entry[2] += design.clock_pin[register]
        if gates:
            entry[1] += 1
            entry[3] += design.clock_pin[register]
        sources = network.merge_sources.get(root[5:], set()) if root.startswith("cell:") else set()
        if "port:scan_clk" in sources:
            scan_reached[0] += 1
            scan_reached[1] += bool(gates)
        gate_test.update(gates)
    for gate in gate_test:
        test_root, _ = canonical(design, design.pins[gate]["SE"])
        if design.driver.get(test_root) != ("", "scan_en"):
            raise ValueError(f"clock gate {gate} takes its test enable from {test_root}, not from scan_en")
    rows = []
    for domain in sorted(domains, key=lambda name: (name.startswith("mux"), name)):
        total, gated, clock_all, clock_gated = domains[domain]
        if domain in DOMAIN_CLOCKS:
            label, clocks = domain, DOMAIN_CLOCKS[domain]
        else:
            label, clocks = "mux flops", domain.split(" ", 2)[2]
        rows.append([label, clocks, f"{total:,}", f"{gated:,}", percent(gated, total), mw(clock_all), mw(clock_gated)])
    rows.append(["every scanned register, shift", "``scan_clk``", f"{scan_reached[0]:,}", "0", "0.0", "", ""])
    out.append(list_table("Registers behind a lane clock gate",
                          ["Domain", "Clocks", "Registers", "Behind a gate", "%", "Clock pins, mW", "Behind a gate, mW"],
                          rows))
    out.append(f"In shift, ``scan_en`` holds the {len(gate_test)} lane gate cells open, so every register that "
               f"``scan_clk`` reaches sees every edge, {scan_reached[1]:,} of the {scan_reached[0]:,} behind a gate.\n")

    # each lane gate with its copies at the taps, and the share of clock edges it passes
    behind = defaultdict(int)
    for root, gates in register_roots.values():
        for gate in gates:
            behind[gate] += 1
    lane_gates = defaultdict(list)
    for gate in gate_test:
        lane_gates[re.sub(r"\.u_icg(_tap\d+)?$", "", gate)].append(gate)
    rows = []
    for name in sorted(lane_gates):
        copies = lane_gates[name]
        passed = [design.activity[design.pins[gate]["GCLK"]][0] / design.activity[design.pins[gate]["CLK"]][0]
                  for gate in copies]
        share = f"{100 * min(passed):.1f}"
        if f"{100 * max(passed):.1f}" != share:
            share += f" to {100 * max(passed):.1f}"
        rows.append([f"``{name}``", f"{len(copies)}", f"{sum(behind[gate] for gate in copies):,}", share])
    out.append(list_table("Lane clock gates in the workload",
                          ["Gate", "Copies", "Registers", "Clock edges passed, %"], rows))

    # ungated registers that share one enable
    enables = defaultdict(list)
    unresolved = 0
    for register, (root, gates) in register_roots.items():
        if gates or domain_of(root) not in gate_cost:
            continue
        found = find_enable(design, register)
        if found is None:
            unresolved += 1
            continue
        enables[(domain_of(root), found["root"], found["root_held"])].append((register, found))
    table_rows = []
    detail = []
    for (domain, root, held), members in enables.items():
        clock_power = sum(design.clock_pin[register] for register, _ in members)
        leaf_power = sum(leaf_share(design, register) for register, _ in members)
        enabled = max(found["enabled"] for _, found in members)
        density = min(found["density"] for _, found in members)
        saving = (clock_power + leaf_power) * (1.0 - enabled) - gate_cost[domain]
        registers = sorted({module_of(register) for register, _ in members})
        detail.append(dict(domain=domain, enable=root, held_at=held, registers=len(members), enabled=enabled,
                           toggles_per_us=density * 1e-6, clock_pin_mw=clock_power * 1e3, leaf_mw=leaf_power * 1e3,
                           saving_mw=saving * 1e3, names=registers))
    detail.sort(key=lambda row: -row["saving_mw"])
    with (options.folder / "enable_groups.tsv").open("w") as handle:
        handle.write("domain\tenable\tregisters\tenabled_share\ttoggles_per_us\tclock_pin_mw\tleaf_mw\tsaving_mw\tnames\n")
        for row in detail:
            handle.write(f"{row['domain']}\t{row['enable']}\t{row['registers']}\t{row['enabled']:.4f}\t"
                         f"{row['toggles_per_us']:.2f}\t{row['clock_pin_mw']:.4f}\t{row['leaf_mw']:.4f}\t"
                         f"{row['saving_mw']:.4f}\t{' '.join(row['names'])}\n")
    for row in detail[:options.groups]:
        names = ", ".join(f"``{name}``" for name in row["names"][:3]) + (", ..." if len(row["names"]) > 3 else "")
        table_rows.append([names, row["domain"], f"{row['registers']}", f"{100 * row['enabled']:.1f}",
                           f"{row['toggles_per_us']:.1f}", f"{row['clock_pin_mw']:.3f}", f"{row['leaf_mw']:.3f}",
                           f"{row['saving_mw']:.3f}", f"{100 * row['saving_mw'] / signoff_mw:.2f}"])
    ungated = sum(1 for root, gates in register_roots.values() if not gates and domain_of(root) in gate_cost)
    grouped = sum(len(members) for members in enables.values())
    out.append(list_table("Ungated registers by shared enable",
                          ["Registers", "Domain", "Flops", "Enabled, %", "Enable toggles a us", "Clock pins, mW",
                           "Leaf nets, mW", "Saving, mW", "% of total"], table_rows))
    always = sum(row["registers"] for row in detail if row["enabled"] > 0.999)
    worth = [row["saving_mw"] for row in detail if row["saving_mw"] > 0]
    out.append(f"Of {ungated:,} registers behind no lane gate, {grouped:,} hold their value under one enable net "
               f"in {len(detail)} groups, {always:,} of them under an enable that the workload holds on, and "
               f"{unresolved:,} have no such net within {MAX_DEPTH} logic levels of D. The {len(worth)} groups "
               f"whose gate would save more than it costs add up to {sum(worth):.2f} mW "
               f"({100 * sum(worth) / signoff_mw:.2f}% of the sign-off's total).\n")

    # register-file clock gates and the cells that drive each register-file clock pin
    rows = []
    for gate in sorted(regfile_gates):
        root, _ = network.walk(design.pins[gate]["CLK"])
        domain = domain_of(root)
        passed = design.activity[design.pins[gate]["GCLK"]][0] / design.activity[design.pins[gate]["CLK"]][0]
        for reached in regfile_gates[gate]:
            macro, pin = reached.split("/")
            rows.append([f"``{gate}``", DOMAIN_CLOCKS.get(domain, domain), f"``{reached}``", f"{100 * passed:.1f}",
                         mw(design.macro_clock_pins[macro][pin])])
    if rows:
        out.append(list_table("Register-file clock gates in the workload",
                              ["Gate", "Clock", "Register-file pin", "Source-clock cycles passed, %",
                               "Clock pin, Liberty, mW"], rows))
    else:
        out.append(f"The layout has no register-file clock gates, so each of the "
                   f"{sum(len(pins) for pins in regfile_drivers.values())} register-file clock pins sees every edge "
                   f"of its clock. The cells below drive them and stand outside the clock-tree group.\n")
    labels = {"regfile gates": "gate", "regfile drivers": "buffer or inverter"}
    rows = [[f"``{name}``", design.master(name), labels[membership[name]],
             ", ".join(f"``{pin}``" for pin in regfile_drivers[name]), f"{design.instances[name]['power'][3] * 1e3:.3f}"]
            for name in sorted(regfile_drivers)]
    rows.append(["**Total**", "", "", "", f"**{sum(design.instances[name]['power'][3] for name in regfile_drivers) * 1e3:.3f}**"])
    out.append(list_table("Register-file clock drivers", ["Cell", "Master", "Kind", "Drives", "mW"], rows))

    # register-file clock pins and the enables that could gate them
    rows = []
    macro_saving = 0.0
    for macro in sorted(macros):
        for pin, watts in sorted(design.macro_clock_pins[macro].items(), reverse=True):
            enable = MACRO_ENABLES[pin]
            density, duty = design.activity[design.pins[macro][enable]]
            domain = domain_of(network.walk(design.pins[macro][pin])[0])
            saving = watts * (1.0 - duty) - gate_cost[domain]
            macro_saving += saving
            rows.append([f"``{macro}``", f"``{pin}``", domain, mw(watts), f"``{enable}``", f"{100 * duty:.1f}",
                         f"{saving * 1e3:.2f}"])
    rows.append(["**Total**", "", "", mw(sum(sum(pins.values()) for pins in design.macro_clock_pins.values())),
                 "", "", f"**{macro_saving * 1e3:.2f}**"])
    out.append(list_table("Register-file clock pins",
                          ["Register file", "Pin", "Domain", "Clock pin, mW", "Enable", "Enabled, %", "Saving, mW"],
                          rows))
    return "\n".join(out)


if __name__ == "__main__":
    sys.exit(main())
