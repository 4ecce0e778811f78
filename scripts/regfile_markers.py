#!/usr/bin/env python3
import argparse
import math
import re
import sys

SUPPLY_USES = ("POWER", "GROUND")
ORIENTS = ("N", "S", "FN", "FS")
RULES = {
    "Metal Spacing": "spacing",
    "Corner Spacing": "corner",
    "Lef58SpacingEndOfLine": "eol",
}


class Unclassified(Exception):
    pass


def fail(message):
    print(f"regfile markers: error: {message}", file=sys.stderr)
    sys.exit(1)


def dbu(value, units):
    return int(round(float(value) * units))


def um(value, units):
    return f"{value / units:.3f}"


def box_text(box, units):
    return "(" + " ".join(um(v, units) for v in box) + ")"


# geometry on integer database units

def gaps(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return dx, dy


def run_lengths(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]), min(a[3], b[3]) - max(a[1], b[1])


def width(box):
    return min(box[2] - box[0], box[3] - box[1])


def subtract(box, cut):
    x0, y0, x1, y1 = box
    if cut[0] >= x1 or cut[2] <= x0 or cut[1] >= y1 or cut[3] <= y0:
        return [box]
    pieces = []
    if cut[0] > x0:
        pieces.append((x0, y0, cut[0], y1))
    if cut[2] < x1:
        pieces.append((cut[2], y0, x1, y1))
    mid_x0, mid_x1 = max(x0, cut[0]), min(x1, cut[2])
    if cut[1] > y0:
        pieces.append((mid_x0, y0, mid_x1, cut[1]))
    if cut[3] < y1:
        pieces.append((mid_x0, cut[3], mid_x1, y1))
    return pieces


def remainder(box, cuts):
    pieces = [box]
    for cut in cuts:
        pieces = [piece for part in pieces for piece in subtract(part, cut)]
    return pieces


# technology LEF: M4 rules and fixed vias

def parse_tech(path, layer, units):
    text = open(path).read()
    match = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
    if not match:
        fail(f"{path}: no layer {layer}")
    body = match.group(1)
    rules = {}

    found = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
    if not found:
        fail(f"{path}: {layer} has no WIDTH")
    rules["width"] = dbu(found.group(1), units)

    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH ([\d.\s]+?)\s+(WIDTH .*?);", body, re.S)
    if not table:
        fail(f"{path}: {layer} has no spacing table")
    if [float(v) for v in table.group(1).split()] != [0.0]:
        fail(f"{path}: {layer} spacing table has run lengths other than 0")
    rows = re.findall(r"WIDTH ([\d.]+) ([\d.]+)", table.group(2))
    if not rows:
        fail(f"{path}: {layer} spacing table has no rows")
    rules["table"] = [(dbu(w, units), dbu(s, units)) for w, s in rows]

    eol = re.search(r"SPACING ([\d.]+) ENDOFLINE ([\d.]+) WITHIN ([\d.]+) ENDTOEND ([\d.]+)", body)
    if not eol:
        fail(f"{path}: {layer} has no end-of-line spacing")
    rules["eol_space"], rules["eol_width"], rules["eol_within"], rules["eol_end_to_end"] = (
        dbu(v, units) for v in eol.groups())

    corner = re.search(r"CORNERSPACING CONVEXCORNER CORNERONLY ([\d.]+)\s+WIDTH ([\d.]+) SPACING ([\d.]+)", body)
    if not corner:
        fail(f"{path}: {layer} has no corner spacing")
    rules["corner_within"], _, rules["corner_space"] = (dbu(v, units) for v in corner.groups())

    vias = {}
    for name, via_body in re.findall(r"^VIA (\S+).*?$(.*?)^END \1\s*$", text, re.M | re.S):
        vias[name] = parse_lef_via(via_body, units)
    return rules, vias


def parse_lef_via(body, units):
    shapes = {}
    current = None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            current = words[1]
            shapes.setdefault(current, [])
        elif words[0] == "RECT":
            shapes[current].append(tuple(dbu(v, units) for v in words[1:5]))
    return shapes


# macro LEF: signal pins and supply stripes on the layer

def parse_macro(path, name, layer, units):
    text = open(path).read()
    match = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not match:
        fail(f"{path}: no macro {name}")
    body = match.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    if not size:
        fail(f"{path}: {name} has no SIZE")
    macro = {"size": (dbu(size.group(1), units), dbu(size.group(2), units)), "pins": {}, "supply": {}}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        use = re.search(r"USE (\w+)", pin_body)
        rects = []
        current = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current == layer:
                rects.append(tuple(dbu(v, units) for v in words[1:5]))
        if use and use.group(1) in SUPPLY_USES:
            macro["supply"][pin] = rects
        elif rects:
            macro["pins"][pin] = rects
    if not macro["supply"]:
        fail(f"{path}: {name} has no supply pins on {layer}")
    return macro


def place(box, origin, orient, size):
    x0, y0, x1, y1 = box
    width_, height = size
    if orient == "N":
        pts = (x0, y0, x1, y1)
    elif orient == "FN":
        pts = (width_ - x1, y0, width_ - x0, y1)
    elif orient == "S":
        pts = (width_ - x1, height - y1, width_ - x0, height - y0)
    elif orient == "FS":
        pts = (x0, height - y1, x1, height - y0)
    else:
        raise ValueError(orient)
    return (pts[0] + origin[0], pts[1] + origin[1], pts[2] + origin[0], pts[3] + origin[1])


# DEF: units, vias, macro instances and the routes of the named nets

def tokens(line):
    return line.replace("(", " ( ").replace(")", " ) ").split()


def read_statement(line, handle):
    words = tokens(line)
    while words[-1] != ";":
        words.extend(tokens(next(handle)))
    return words


def parse_def_via(words):
    name = words[1]
    shapes = {}
    if "VIARULE" in words:
        fields = {}
        index = 2
        while index < len(words):
            if words[index] == "+":
                key = words[index + 1]
                values = []
                index += 2
                while index < len(words) and words[index] not in ("+", ";"):
                    values.append(words[index])
                    index += 1
                fields[key] = values
            else:
                index += 1
        for key in fields:
            if key not in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
                raise ValueError(f"via {name}: {key} is not read")
        cut_w, cut_h = (int(v) for v in fields["CUTSIZE"])
        space_x, space_y = (int(v) for v in fields["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(v) for v in fields["ENCLOSURE"])
        rows, cols = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
        array_w = cols * cut_w + (cols - 1) * space_x
        array_h = rows * cut_h + (rows - 1) * space_y
        bottom, _, top = fields["LAYERS"]
        shapes[bottom] = [(-array_w // 2 - bottom_x, -array_h // 2 - bottom_y,
                           array_w - array_w // 2 + bottom_x, array_h - array_h // 2 + bottom_y)]
        shapes[top] = [(-array_w // 2 - top_x, -array_h // 2 - top_y,
                        array_w - array_w // 2 + top_x, array_h - array_h // 2 + top_y)]
    else:
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "RECT":
                layer = words[index + 2]
                x0, y0, x1, y1 = (int(words[index + i]) for i in (4, 5, 8, 9))
                shapes.setdefault(layer, []).append((x0, y0, x1, y1))
                index += 11
            elif words[index] == "+" and words[index + 1] == "POLYGON":
                raise ValueError(f"via {name}: polygons are not read")
            else:
                index += 1
    return name, shapes


def parse_def(path, macro_name, wanted_nets, layer):
    units = None
    vias = {}
    instances = {}
    nets = {}
    rules = {}
    with open(path) as handle:
        section = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif words[0] in ("VIAS", "COMPONENTS", "NETS", "NONDEFAULTRULES") and section is None:
                section = words[0]
            elif section == "NETS" and words[0] == "-" and words[1].replace("\\", "") not in wanted_nets:
                while not line.rstrip().endswith(";"):
                    line = next(handle)
            elif section and words[0] == "-":
                statement = read_statement(line, handle)
                if section == "VIAS":
                    try:
                        name, shapes = parse_def_via(statement)
                    except (ValueError, KeyError, IndexError) as error:
                        fail(f"{path}: cannot read via {statement[1]}: {error}")
                    vias[name] = shapes
                elif section == "COMPONENTS" and statement[2] == macro_name:
                    status = [word for word in ("FIXED", "PLACED") if word in statement]
                    if not status:
                        fail(f"{path}: {statement[1]} is not placed")
                    at = statement.index(status[0])
                    origin = (int(statement[at + 2]), int(statement[at + 3]))
                    instances[statement[1].replace("\\", "")] = (origin, statement[at + 5])
                elif section == "NONDEFAULTRULES":
                    rules[statement[1]] = statement
                elif section == "NETS":
                    nets[statement[1].replace("\\", "")] = statement
    if units is None:
        fail(f"{path}: no UNITS")
    return units, vias, instances, nets, rules


def rule_width(rule_words, layer):
    for index, word in enumerate(rule_words):
        if word == "LAYER" and rule_words[index + 1] == layer and rule_words[index + 2] == "WIDTH":
            return int(rule_words[index + 3])
    return None


def net_shapes(name, words, layer, all_vias, default_width, ndr):
    connections = []
    shapes = []
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
        index = end + 1
    width_here = default_width
    for where, word in enumerate(words):
        if word == "NONDEFAULTRULE":
            rule = ndr.get(words[where + 1])
            if rule is None:
                raise ValueError(f"net {name}: rule {words[where + 1]} not found")
            width_here = rule_width(rule, layer) or default_width
    routing = False
    current = None
    last = None
    points = []

    def close_path():
        for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
            half = width_here // 2
            ea = half if ea is None else ea
            eb = half if eb is None else eb
            if current != layer:
                continue
            if ya == yb:
                low, high = (xa, ea), (xb, eb)
                if xb < xa:
                    low, high = high, low
                shapes.append(((low[0] - low[1], ya - half, high[0] + high[1], ya + half), "wire"))
            elif xa == xb:
                low, high = (ya, ea), (yb, eb)
                if yb < ya:
                    low, high = high, low
                shapes.append(((xa - half, low[0] - low[1], xa + half, high[0] + high[1]), "wire"))
            else:
                raise ValueError(f"net {name}: diagonal segment")

    while index < len(words):
        word = words[index]
        if word == "+":
            close_path()
            points = []
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routing = True
                current = words[index + 2]
                index += 3
                continue
            if key == "SHIELD":
                raise ValueError(f"net {name}: shield wires are not read")
            routing = False
            index += 2
            continue
        if word == ";":
            close_path()
            break
        if not routing:
            index += 1
            continue
        if word == "NEW":
            close_path()
            points = []
            current = words[index + 1]
            last = None
            index += 2
        elif word in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            raise ValueError(f"net {name}: {word} is not read")
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            last = (x, y)
            points.append((x, y, ext))
            index = end + 1
        elif word == "RECT":
            values = [int(v) for v in words[index + 2:index + 6]]
            if current == layer:
                shapes.append(((last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]),
                               "patch"))
            index += 7
        elif word == "VIRTUAL":
            raise ValueError(f"net {name}: virtual points are not read")
        else:
            via = all_vias.get(word)
            if via is None:
                raise ValueError(f"net {name}: unknown via {word}")
            if index + 1 < len(words) and words[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                if words[index + 1] != "N":
                    raise ValueError(f"net {name}: rotated via {word}")
                index += 1
            for box in via.get(layer, []):
                shapes.append(((last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]),
                               f"via {word}"))
            metal = [other for other in via if other != current and re.fullmatch(r"M\d+", other)]
            close_path()
            points = [(last[0], last[1], None)]
            if metal:
                current = metal[0]
            index += 1
    return connections, shapes


# M4 rules between one signal shape and one supply stripe, as the router's checker measures them

def judge(shape, stripe, rules):
    dx, dy = gaps(shape, stripe)
    run_x, run_y = run_lengths(shape, stripe)
    distance = math.hypot(dx, dy)
    wide = max(width(shape), width(stripe))
    required = rules["table"][0][1]
    for row_width, row_space in rules["table"]:
        if wide >= row_width:
            required = row_space
    found = {}
    if distance < required:
        found["spacing"] = f"{distance:.0f} < {required} nm"
    if run_x <= 0 and run_y <= 0 and distance < rules["corner_space"]:
        found["corner"] = f"corner {distance:.0f} < {rules['corner_space']} nm"
    end = eol_gap(shape, stripe, rules)
    if end is not None:
        found["eol"] = f"end of line {end} < {rules['eol_space']} nm"
    return dx, dy, found


def eol_gap(shape, stripe, rules):
    # end edges are the short sides of a shape narrower than the rule's width
    if shape[3] - shape[1] < rules["eol_width"]:
        lateral = (shape[1] - rules["eol_within"], shape[3] + rules["eol_within"])
        if stripe[3] > lateral[0] and stripe[1] < lateral[1]:
            if stripe[0] >= shape[2] and stripe[0] - shape[2] < rules["eol_space"]:
                return stripe[0] - shape[2]
            if shape[0] >= stripe[2] and shape[0] - stripe[2] < rules["eol_space"]:
                return shape[0] - stripe[2]
    if shape[2] - shape[0] < rules["eol_width"]:
        lateral = (shape[0] - rules["eol_within"], shape[2] + rules["eol_within"])
        if stripe[2] > lateral[0] and stripe[0] < lateral[1]:
            if stripe[1] >= shape[3] and stripe[1] - shape[3] < rules["eol_space"]:
                return stripe[1] - shape[3]
            if shape[1] >= stripe[3] and shape[1] - stripe[3] < rules["eol_space"]:
                return shape[1] - stripe[3]
    return None


def outward(pin, cell, length=10 ** 9):
    # the pin and the track beyond the macro's edge that it faces
    x0, y0, x1, y1 = pin
    if x0 <= cell[0]:
        return (x0 - length, y0, x1, y1)
    if x1 >= cell[2]:
        return (x0, y0, x1 + length, y1)
    if y0 <= cell[1]:
        return (x0, y0 - length, x1, y1)
    if y1 >= cell[3]:
        return (x0, y0, x1, y1 + length)
    return pin


# the kit's abstract alone: every signal pin against its neighbouring stripes

def kit_report(macro, rules, units, reach):
    # each pin is judged as the end of a wire that leaves the macro, as it is routed
    cell = (0, 0) + macro["size"]
    counts = {}
    print("pin, stripe net, gap x and y (um), rules broken by the kit's geometry")
    for pin, boxes in sorted(macro["pins"].items()):
        broken = set()
        for box in boxes:
            end = outward(box, cell, 4 * rules["width"])
            for net, stripes in sorted(macro["supply"].items()):
                for stripe in stripes:
                    dx, dy = gaps(box, stripe)
                    if math.hypot(dx, dy) >= reach:
                        continue
                    found = judge(end, stripe, rules)[2]
                    broken.update(found)
                    run_x, run_y = run_lengths(box, stripe)
                    facing = "facing the stripe's end" if run_x > 0 or run_y > 0 else "diagonal"
                    print(f"  {pin} {net} {um(dx, units)} {um(dy, units)} {facing}: "
                          f"{'; '.join(found.values()) or 'none'}")
        key = ", ".join(sorted(broken)) or "none"
        counts[key] = counts.get(key, 0) + 1
    print(f"summary of the {len(macro['pins'])} signal pins by the rules that they break with a stripe:")
    for key, count in sorted(counts.items()):
        print(f"  {key}: {count}")


# sign-off markers against the final DEF

MARKER = re.compile(r"^(?P<rule>[A-Za-z0-9 ]+)/(?P<layer>M\d+): (?P<first>\S+) and (?P<second>\S+) "
                    r"at (?P<x>-?\d+\.\d+) (?P<y>-?\d+\.\d+) um$")


def read_markers(path):
    markers = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        match = MARKER.match(line)
        if not match:
            fail(f"{path}:{number}: cannot parse '{line}'")
        markers.append(match.groupdict())
    return markers


def classify(marker, macro, placed, nets, rules, units, supply_names):
    if marker["layer"] != "M4":
        raise Unclassified(f"layer {marker['layer']}")
    kind = RULES.get(marker["rule"])
    if kind is None:
        raise Unclassified(f"rule '{marker['rule']}'")
    pair = [marker["first"], marker["second"]]
    supply = [name for name in pair if name in supply_names]
    if len(supply) != 1:
        raise Unclassified("not one supply net and one signal net")
    supply = supply[0]
    signal = pair[1 - pair.index(supply)]
    point = (dbu(marker["x"], units), dbu(marker["y"], units))
    reach = rules["table"][-1][1]

    candidates = []
    for instance, (origin, orient, cell) in placed.items():
        if not (cell[0] - reach <= point[0] <= cell[2] + reach and cell[1] - reach <= point[1] <= cell[3] + reach):
            continue
        for stripe in macro["supply"][supply]:
            box = place(stripe, origin, orient, macro["size"])
            dx, dy = gaps(box, point + point)
            candidates.append((math.hypot(dx, dy), instance, box))
    if not candidates:
        raise Unclassified("no stripe of the macro near the marker")
    if signal not in nets:
        raise Unclassified(f"net {signal} not in the DEF")
    connections, shapes = nets[signal]

    best = None
    for _, instance, stripe in sorted(candidates)[:4]:
        for shape, source in shapes:
            dx, dy, found = judge(shape, stripe, rules)
            if kind not in found:
                continue
            centre = [(sum(values) - min(values) - max(values)) / 2
                      for values in ((shape[0], shape[2], stripe[0], stripe[2]),
                                     (shape[1], shape[3], stripe[1], stripe[3]))]
            offset = math.hypot(centre[0] - point[0], centre[1] - point[1])
            if best is None or offset < best[0]:
                best = (offset, instance, stripe, shape, source, found)
    if best is None or best[0] > 1:
        raise Unclassified(f"no shape of {signal} breaks {marker['rule']} with a {supply} stripe at the marker")
    _, instance, stripe, shape, source, found = best
    origin, orient, cell = placed[instance]

    # only a pin of the net within reach of the shape counts as its own
    allowed = []
    pin_text = "none"
    pin_found = None
    for inst, pin in connections:
        if inst != instance:
            continue
        for box in macro["pins"].get(pin, []):
            placed_pin = place(box, origin, orient, macro["size"])
            if math.hypot(*gaps(placed_pin, shape)) > reach:
                continue
            allowed.append(outward(placed_pin, cell))
            pin_text = f"{pin} {box_text(placed_pin, units)}"
            pin_found = judge(placed_pin, stripe, rules)[2]
    extra = [piece for piece in remainder(shape, allowed) if piece[2] > piece[0] and piece[3] > piece[1]]
    inside = gaps(shape, cell) == (0, 0) and min(shape[2], cell[2]) > max(shape[0], cell[0])

    if not extra:
        verdict = "kit"
        detail = "signal metal within the pin and its outward track"
    elif allowed:
        verdict = "added"
        if all(any(piece[1] >= box[1] and piece[3] <= box[3] for box in allowed) for piece in extra):
            spill = max(min(piece[2] - piece[0], piece[3] - piece[1]) for piece in extra)
            detail = f"{source} on the net's own pin reaches {um(spill, units)} um past the pin's inner edge"
        else:
            detail = f"{source} adds metal beside the net's own pin, " + " ".join(box_text(piece, units) for piece in extra)
    else:
        verdict = "added"
        where = "in the pin column inside the macro" if inside else "outside the macro"
        detail = f"{source} with no pin of the net here, {where}"
    dx, dy = gaps(shape, stripe)
    return {
        "verdict": verdict, "rule": marker["rule"], "supply": supply, "signal": signal,
        "instance": instance, "stripe": box_text(stripe, units), "shape": box_text(shape, units),
        "source": source, "gap": f"{um(dx, units)} {um(dy, units)}", "pin": pin_text,
        "pin_alone": "-" if pin_found is None else ", ".join(sorted(pin_found)) or "none", "detail": detail,
    }


def main():
    parser = argparse.ArgumentParser(description="class of each routing marker at the register files' pins")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", required=True, help="the kit's abstract")
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--def", dest="def_file", help="final DEF; without it only the kit's abstract is judged")
    parser.add_argument("--violations", help="the sign-off's routing/violations.txt")
    parser.add_argument("--layer", default="M4")
    args = parser.parse_args()

    units_lef = 1000
    rules, tech_vias = parse_tech(args.tech_lef, args.layer, units_lef)
    macro = parse_macro(args.macro_lef, args.macro, args.layer, units_lef)
    print(f"{args.layer} rules (nm): width {rules['width']}, spacing table "
          + ", ".join(f"width {w} -> {s}" for w, s in rules["table"])
          + f", end of line {rules['eol_space']} below width {rules['eol_width']} within {rules['eol_within']}"
          + f", corner {rules['corner_space']}")

    if not args.def_file:
        kit_report(macro, rules, units_lef, rules["table"][-1][1] + rules["width"])
        return 0
    if not args.violations:
        fail("--violations is needed with --def")

    markers = read_markers(args.violations)
    wanted = {name for marker in markers for name in (marker["first"], marker["second"])}
    units, def_vias, instances, net_words, ndr = parse_def(args.def_file, args.macro, wanted, args.layer)
    if units != units_lef:
        fail(f"DEF units {units}, expected {units_lef}")
    if not instances:
        fail(f"no instance of {args.macro} in {args.def_file}")
    vias = dict(tech_vias)
    vias.update(def_vias)
    placed = {}
    for name, (origin, orient) in instances.items():
        if orient not in ORIENTS:
            fail(f"{name}: orientation {orient} is not read")
        cell = place((0, 0) + macro["size"], origin, orient, macro["size"])
        placed[name] = (origin, orient, cell)
    nets = {}
    for name, words in net_words.items():
        try:
            nets[name] = net_shapes(name, words, args.layer, vias, rules["width"], ndr)
        except (ValueError, IndexError) as error:
            fail(f"cannot read the routes of {name}: {error}")

    supply_names = set(macro["supply"])
    counts = {}
    unclassified = 0
    print("class, rule, supply and signal net, macro, gap x and y (um), signal shape, stripe, pin, "
          "rules broken by the pin alone, detail")
    for marker in markers:
        line = f"{marker['rule']}/{marker['layer']}: {marker['first']} and {marker['second']} at {marker['x']} {marker['y']}"
        try:
            result = classify(marker, macro, placed, nets, rules, units, supply_names)
        except Unclassified as error:
            print(f"unclassified  {line}: {error}")
            unclassified += 1
            continue
        counts[result["verdict"]] = counts.get(result["verdict"], 0) + 1
        print(f"{result['verdict']:<7} {result['rule']}: {result['supply']} {result['signal']} {result['instance']} "
              f"gap {result['gap']} shape {result['shape']} {result['source']} stripe {result['stripe']} "
              f"pin {result['pin']} pin alone: {result['pin_alone']}; {result['detail']}")
    print(f"summary: {len(markers)} markers, {counts.get('kit', 0)} of the kit's pin and stripe geometry, "
          f"{counts.get('added', 0)} with metal added by the route, {unclassified} unclassified")
    return 1 if unclassified else 0


if __name__ == "__main__":
    sys.exit(main())
