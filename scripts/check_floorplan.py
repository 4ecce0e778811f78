#!/usr/bin/env python3
"""Hold a placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
CENTRE_SHARE = 0.1
# half a database unit, so that cells that abut a keep-out are not counted in it
GRID = 0.0005


class DefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise DefError("no %s section" % name)
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise DefError("%s has no UNITS or DIEAREA" % path)
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise DefError("%s has no rows" % path)
    design["rows"] = []
    for x, y, orientation, count_x, count_y, step_x, step_y in rows:
        design["rows"].append((int(x) / scale, int(y) / scale,
                               (int(x) + int(count_x) * int(step_x)) / scale))

    design["components"] = {}
    for item in section(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
        if not match:
            raise DefError("unparsed component: %s" % item[:80])
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", rest)
        design["components"][unescape(name)] = {
            "master": master,
            "location": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orientation": place.group(4) if place else None,
            "halo": [int(value) / scale for value in halo.groups()] if halo else None,
        }

    design["pins"] = {}
    for item in section(text, "PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)", item)
        if not match:
            raise DefError("unparsed pin: %s" % item[:80])
        name = unescape(match.group(1))
        use = re.search(r"\+ USE (\S+)", item)
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
        }

    design["nets"] = {}
    design["routed_layers"] = {}
    for item in section(text, "NETS"):
        match = re.match(r"- (\S+)(.*)", item, re.S)
        if not match:
            raise DefError("unparsed net: %s" % item[:80])
        name, rest = match.groups()
        head = rest.split(" + ")[0]
        design["nets"][unescape(name)] = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design["routed_layers"][unescape(name)] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", rest))
    return design


def read_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        with open(path) as handle:
            master = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    if not sizes:
        raise DefError("no cell sizes under %s" % platform)
    return sizes


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (\w+) (\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise DefError("not a metal layer: %s" % name)
    return int(match.group(1))


class Report:
    def __init__(self):
        self.passes = 0
        self.failures = 0

    def result(self, check, passed, detail):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", check, detail))
        if passed:
            self.passes += 1
        else:
            self.failures += 1


def is_macro(component):
    return component["master"].startswith("fakeregfile_")


def is_tap(component):
    return component["master"].startswith("TAPCELL")


def check_aspect(report, design, target, tolerance):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    report.result("die_aspect", abs(aspect - target) <= tolerance and width > height,
                  "%.2f x %.2f um, %.3f wide to high (target %.2f +- %.2f, long side east-west)"
                  % (width, height, aspect, target, tolerance))


def core_area(design):
    left = min(row[0] for row in design["rows"])
    right = max(row[2] for row in design["rows"])
    bottom = min(row[1] for row in design["rows"])
    top = max(row[1] for row in design["rows"])
    row_height = min(b[1] - a[1] for a, b in zip(sorted(design["rows"], key=lambda r: r[1]),
                                               sorted(design["rows"], key=lambda r: r[1])[1:]) if b[1] > a[1])
    return left, bottom, right, top + row_height


def is_spare(name):
    return name.startswith("spare_")


# the synthesized cells of the floorplan and the spare groups of the placed design
def check_utilization(report, floorplan, placed, sizes, target, tolerance):
    left, bottom, right, top = core_area(floorplan)
    area = 0.0
    spare_area = 0.0
    components = list(floorplan["components"].items())
    components += [(name, component) for name, component in placed["components"].items() if is_spare(name)]
    for name, component in components:
        if is_tap(component):
            continue
        if component["master"] not in sizes:
            raise DefError("no size for %s (%s)" % (component["master"], name))
        width, height = sizes[component["master"]]
        area += width * height
        if is_spare(name):
            spare_area += width * height
    utilization = 100.0 * area / ((right - left) * (top - bottom))
    report.result("utilization", abs(utilization - target) <= tolerance,
                  "%.2f %% of a %.1f um2 core, %.1f um2 of it spare cells (target %.1f +- %.1f)"
                  % (utilization, (right - left) * (top - bottom), spare_area, target, tolerance))


def box(component, sizes):
    x, y = component["location"]
    width, height = sizes[component["master"]]
    if component["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def check_keepouts(report, design, sizes):
    macros = {name: c for name, c in design["components"].items() if is_macro(c)}
    problems = []
    zones = []
    for name, macro in macros.items():
        if macro["location"] is None:
            problems.append("%s is not placed" % name)
            continue
        if not macro["halo"] or min(macro["halo"]) <= 0:
            problems.append("%s has no keep-out" % name)
            continue
        x0, y0, x1, y1 = box(macro, sizes)
        left, bottom, right, top = macro["halo"]
        zones.append((name, x0 - left, y0 - bottom, x1 + right, y1 + top))
    intruders = 0
    for name, component in design["components"].items():
        if is_macro(component) or component["location"] is None:
            continue
        x0, y0, x1, y1 = box(component, sizes)
        for macro, zx0, zy0, zx1, zy1 in zones:
            if x0 < zx1 - GRID and zx0 < x1 - GRID and y0 < zy1 - GRID and zy0 < y1 - GRID:
                intruders += 1
                if intruders <= 3:
                    problems.append("%s inside the keep-out of %s" % (name, macro))
    if not macros:
        problems.append("no macro in the design")
    report.result("keepouts", not problems,
                  "; ".join(problems) if problems else "%d macros with keep-outs, no cell inside one" % len(macros))


def pin_edge(design, location):
    x0, y0, x1, y1 = design["die"]
    x, y = location
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def pin_rule(name):
    if name.startswith("res0_"):
        return "west", "north_half"
    if name.startswith("res1_"):
        return "west", "south_half"
    if name.startswith("dsi0_"):
        return "east", "north_half"
    if name.startswith("dsi1_"):
        return "east", "south_half"
    if name.startswith("apb_") or name in ("pclk", "presetn"):
        return "south", None
    if name in ("clk_a", "clk_b", "scan_clk", "core_rst_n"):
        return "north", "centre"
    if name in ("lnk_a", "lnk_b", "link_rst_n"):
        return "east", "centre"
    if name.startswith("scan_"):
        return "north", None
    return None


def check_pins(report, design):
    x0, y0, x1, y1 = design["die"]
    problems = []
    checked = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rule = pin_rule(name)
        if rule is None:
            problems.append("%s has no side" % name)
            continue
        if pin["location"] is None:
            problems.append("%s is not placed" % name)
            continue
        edge, stretch = rule
        x, y = pin["location"]
        actual = pin_edge(design, pin["location"])
        along = x if edge in ("north", "south") else y
        low, high = (x0, x1) if edge in ("north", "south") else (y0, y1)
        middle = (low + high) / 2
        if actual != edge:
            problems.append("%s on the %s edge, not %s" % (name, actual, edge))
        elif stretch == "north_half" and along <= middle:
            problems.append("%s in the south half of the %s edge" % (name, edge))
        elif stretch == "south_half" and along >= middle:
            problems.append("%s in the north half of the %s edge" % (name, edge))
        elif stretch == "centre" and abs(along - middle) > CENTRE_SHARE * (high - low):
            problems.append("%s %.1f um from the centre of the %s edge" % (name, abs(along - middle), edge))
        checked += 1
    shown = problems[:5] + (["and %d more" % (len(problems) - 5)] if len(problems) > 5 else [])
    report.result("pin_sides", not problems and checked > 0,
                  "; ".join(shown) if problems else "%d signal pins on their sides" % checked)


def check_macros(report, design, sizes):
    x0, y0, x1, y1 = design["die"]
    rows = design["rows"]
    core_bottom = min(row[1] for row in rows)
    core_top = max(row[1] for row in rows) + (sorted(set(r[1] for r in rows))[1] - core_bottom)
    middle = (y0 + y1) / 2
    problems = []
    counted = 0
    for name, macro in sorted(design["components"].items()):
        if not is_macro(macro):
            continue
        counted += 1
        lane = re.search(r"lane(\d)", name)
        balance = re.search(r"bfifo\W*(\d)", name)
        if not lane or (not balance and "ofifo" not in name):
            problems.append("%s is no lane FIFO" % name)
            continue
        if macro["location"] is None:
            problems.append("%s is not placed" % name)
            continue
        orientation = ORIENTATIONS.get(macro["orientation"], macro["orientation"])
        if balance:
            wanted = "R0" if int(balance.group(1)) % 2 == 0 else "MY"
            if orientation != wanted:
                problems.append("%s is %s, not %s" % (name, orientation, wanted))
        bx0, by0, bx1, by1 = box(macro, sizes)
        if lane.group(1) == "0" and (by0 < middle or core_top - by1 > 0.1):
            problems.append("%s is not flush with the north edge of the core" % name)
        if lane.group(1) == "1" and (by1 > middle or by0 - core_bottom > 0.1):
            problems.append("%s is not flush with the south edge of the core" % name)
        if bx0 < (x0 + x1) / 2:
            problems.append("%s is not in the eastern half" % name)
    if counted != 10:
        problems.append("%d macros, not 10" % counted)
    report.result("macro_orientation", not problems,
                  "; ".join(problems) if problems else "balance FIFOs R0 and MY in pairs, flush with the outer edges")


def trace_chains(design, chain_count):
    connections = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            connections[(inst, pin)] = net
    port_nets = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                port_nets[pin] = net
    components = design["components"]

    def next_cells(net, depth=0):
        found = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                continue
            master = components[inst]["master"]
            if pin == "SI" and master.startswith("SDF"):
                found.append((inst, "QN"))
            elif pin == "D" and master.startswith("DLL") and inst.startswith("scan_lockup"):
                found.append((inst, "Q"))
            elif pin == "A" and depth < 8 and re.match(r"(BUF|INV|HB)", master):
                output = connections.get((inst, "Y"))
                if output:
                    found.extend(next_cells(output, depth + 1))
        return found

    def reaches(net, port, depth=0):
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN" and pin == port:
                return True
            if inst != "PIN" and pin == "A" and depth < 8 and re.match(r"(BUF|INV|HB)", components[inst]["master"]):
                output = connections.get((inst, "Y"))
                if output and reaches(output, port, depth + 1):
                    return True
        return False

    chains = []
    seen = set()
    for index in range(chain_count):
        scan_in = "scan_in[%d]" % index
        scan_out = "scan_out[%d]" % index
        if scan_in not in port_nets or scan_out not in port_nets:
            raise DefError("port %s or %s is not connected" % (scan_in, scan_out))
        net = port_nets[scan_in]
        flops = []
        while True:
            if flops and reaches(net, scan_out):
                break
            following = next_cells(net)
            if len(following) != 1:
                raise DefError("chain %d breaks after %d flops (%d next cells)" % (index, len(flops), len(following)))
            inst, output = following[0]
            if inst in seen:
                raise DefError("chain %d meets %s a second time" % (index, inst))
            seen.add(inst)
            if output == "QN":
                flops.append(inst)
            net = connections.get((inst, output))
            if net is None:
                raise DefError("chain %d ends at %s without reaching %s" % (index, inst, scan_out))
        chains.append(flops)
    return chains


def check_chains(report, design, chain_count, spread):
    scan_flops = [name for name, c in design["components"].items() if c["master"].startswith("SDF") and not is_spare(name)]
    spare_flops = [name for name, c in design["components"].items() if c["master"].startswith("SDF") and is_spare(name)]
    try:
        chains = trace_chains(design, chain_count)
    except DefError as error:
        report.result("scan_chains", False, str(error))
        return
    lengths = [len(chain) for chain in chains]
    stitched_spares = sum(1 for chain in chains for name in chain if is_spare(name))
    stitched = sum(lengths) - stitched_spares
    problems = []
    if max(lengths) - min(lengths) > spread * max(lengths):
        problems.append("lengths %d to %d differ by more than %d %%" % (min(lengths), max(lengths), round(100 * spread)))
    if stitched != len(scan_flops):
        problems.append("%d of %d scan flops on the chains" % (stitched, len(scan_flops)))
    for index, chain in enumerate(chains):
        if "stage1" in chain[-1]:
            problems.append("chain %d ends on the synchronizer stage %s" % (index, chain[-1]))
    report.result("scan_chains", not problems,
                  "; ".join(problems) if problems else "%d chains of %d to %d flops, %d flops in all; "
                  "spare flops: %d on the chains, %d off them"
                  % (len(chains), min(lengths), max(lengths), stitched, stitched_spares,
                     len(spare_flops) - stitched_spares))


def check_layers(report, design, settings, top_layer):
    problems = []
    limit = layer_number(top_layer)
    for key in ("signal_layers", "clock_layers"):
        if key not in settings:
            problems.append("no %s in the settings" % key)
            continue
        highest = max(layer_number(layer) for layer in settings[key].split("-"))
        if highest > limit:
            problems.append("%s reach %s" % (key, settings[key]))
    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and layer_number(pin["layer"]) > limit:
            problems.append("pin %s on %s" % (name, pin["layer"]))
    for net, layers in design["routed_layers"].items():
        for layer in layers:
            if layer_number(layer) > limit:
                problems.append("net %s routed on %s" % (net, layer))
                break
    report.result("routing_layers", not problems,
                  "; ".join(problems[:5]) if problems else "signal and clock routing at most %s" % top_layer)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed_def")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--die-aspect", type=float, required=True)
    parser.add_argument("--aspect-tolerance", type=float, required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--utilization-tolerance", type=float, required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--chain-spread", type=float, required=True)
    parser.add_argument("--top-layer", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        placed = read_def(args.placed_def)
        floorplan = read_def(args.floorplan_def)
        sizes = read_sizes(args.platform)
        settings = read_settings(args.settings)
        check_aspect(report, placed, args.die_aspect, args.aspect_tolerance)
        check_utilization(report, floorplan, placed, sizes, args.utilization, args.utilization_tolerance)
        check_keepouts(report, placed, sizes)
        check_pins(report, placed)
        check_macros(report, placed, sizes)
        check_chains(report, placed, args.chains, args.chain_spread)
        check_layers(report, placed, settings, args.top_layer)
    except (DefError, OSError, KeyError, ValueError) as error:
        print("FAIL check could not run: %s" % error)
        return 1
    print("%d passed, %d failed" % (report.passes, report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
