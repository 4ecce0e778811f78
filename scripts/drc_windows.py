#!/usr/bin/env python3
"""Windows of the die that the sign-off's DRC draws reached.

The sign-off clips the GDS into windows of a 19 x 13 grid and runs its deck
on 50 of them in each draw. Its record keeps the clipped GDS of each window
but does not name the window. The window of a clip is taken as the one whose
centre the most of its layers' extents cover. Run with $PYTHON_EXE, which has
the klayout module.

    drc_windows.py windows DRAW_FOLDER... > draws.json   windows of each draw
    drc_windows.py coverage draws.json [NAME...]         grid of the windows reached
    drc_windows.py cells final.def [draws.json [NAME...]]
                                                         what each window holds, and the windows not reached
    drc_windows.py stock VIOLATIONS... > rules.txt       rules with markers in sign-off draws that passed
    drc_windows.py deck final.gds rules.txt OUT COLUMN,ROW... [--inject]
                                                         the platform's deck on windows that no draw reached

A cell is counted in the window that holds its centre. Fill, tap and decap
cells are counted apart from logic, and a register file in every window that
it overlaps. Cell sizes come from the LEF files under
$FLOW_HOME/platforms/asap7/lef. Given the draws, cells exits with 1 while a
window that holds logic cells is not reached.

A draw that passed has only markers of the rules that the sign-off does not
judge, since stock blocks break them too; stock lists each rule that the
violations.txt of such draws name. deck stands in for the sign-off's deck on
windows that no draw reaches: it clips each window, with a 1 um border, out
of the GDS, flattens the clip, runs the platform's KLayout deck
($FLOW_HOME/platforms/asap7/drc/asap7.lydrc) on it and counts the markers
that touch the window itself, by rule. The latch-up rule's markers come from
a second run on a clip with a 31 um border, the rule's reach, that holds only
the layers that rule reads. It exits with 1 when any of them lies
in a rule that rules.txt does not list, or when a run or its report fails.
--inject adds an M2 sliver 9 nm wide at each window's centre and leaves the
latch-up run out, to see the check fail.
"""
import glob
import json
import os
import re
import sys

COLUMNS, ROWS = 19, 13
DIE = (183.492, 122.31)


def window_of(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes() if top.shapes(index).size()]
    boxes = [box for box in boxes if box.width() < DIE[0] * 0.9 or box.height() < DIE[1] * 0.9]
    if not boxes:
        raise ValueError(f"{path} holds no clipped shapes")
    width, height = DIE[0] / COLUMNS, DIE[1] / ROWS
    best = None
    for column in range(COLUMNS):
        for row in range(ROWS):
            centre = db.DPoint((column + 0.5) * width, (row + 0.5) * height)
            covering = [box for box in boxes if box.contains(centre)]
            score = (len(covering), -sum(box.area() for box in covering))
            if best is None or score > best[0]:
                best = (score, [column, row])
    if best[0][0] == 0:
        raise ValueError(f"{path}: no window centre lies in its shapes")
    return best[1]


def windows(folders):
    draws = {}
    for folder in folders:
        clips = sorted(glob.glob(f"{folder}/window*.gds"))
        if not clips:
            raise ValueError(f"{folder} holds no clipped window")
        cells = [window_of(clip) for clip in clips]
        if len({tuple(cell) for cell in cells}) != len(cells):
            raise ValueError(f"{folder}: two clips fall in one window")
        draws[folder] = cells
    json.dump(draws, sys.stdout, indent=0)
    print()


def coverage(table, names):
    draws = json.load(open(table))
    names = names or list(draws)
    count = {}
    for name in names:
        if name not in draws:
            raise KeyError(f"{table} has no draw {name}")
        for column, row in draws[name]:
            count[(column, row)] = count.get((column, row), 0) + 1
    for row in reversed(range(ROWS)):
        print(f"{row:3d} " + "".join(str(min(count.get((column, row), 0), 9)) if (column, row) in count else "."
                                     for column in range(COLUMNS)))
    print(f"{len(count)} of {COLUMNS * ROWS} windows reached by {len(names)} draws")
    missing = [(column, row) for row in range(ROWS) for column in range(COLUMNS) if (column, row) not in count]
    print("not reached: " + " ".join(f"({column},{row})" for column, row in missing))


def read_masters():
    masters = {}
    for path in glob.glob(os.path.expandvars("$FLOW_HOME/platforms/asap7/lef/*.lef")):
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = [words[1], None, None]
            elif master and len(words) >= 2 and words[0] == "CLASS":
                master[1] = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                master[2] = (float(words[1]), float(words[3]))
            elif master and words[:2] == ["END", master[0]]:
                masters[master[0]] = (master[1], master[2])
                master = None
    if not masters:
        raise ValueError("no LEF macros under $FLOW_HOME/platforms/asap7/lef")
    return masters


def kind_of(master, masters):
    if master not in masters:
        raise KeyError(f"no LEF macro {master}")
    if masters[master][0] == "BLOCK":
        return "macro"
    if re.match(r"(FILLER|TAPCELL|DECAP)", master):
        return "fill"
    return "logic"


def window_contents(def_path):
    text = open(def_path).read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (die and units and components):
        raise ValueError(f"{def_path} has no DIEAREA, UNITS or COMPONENTS")
    scale = int(units.group(1))
    outline = [int(value) / scale for value in die.groups()]
    if abs(outline[2] - outline[0] - DIE[0]) > 0.001 or abs(outline[3] - outline[1] - DIE[1]) > 0.001:
        raise ValueError(f"{def_path}: die {outline} is not the grid's {DIE}")
    masters = read_masters()
    width, height = DIE[0] / COLUMNS, DIE[1] / ROWS
    contents = {(column, row): {"logic": 0, "fill": 0, "macro": []} for column in range(COLUMNS) for row in range(ROWS)}
    for item in components.group(1).split(";")[:-1]:
        found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", item, re.S)
        if not found:
            raise ValueError(f"{def_path}: component not placed: {item.strip()[:80]}")
        name, master, x, y, orientation = found.groups()
        kind = kind_of(master, masters)
        size_x, size_y = masters[master][1]
        if orientation in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        left, bottom = (int(x) - int(die.group(1))) / scale, (int(y) - int(die.group(2))) / scale
        if kind == "macro":
            for column in range(max(0, int(left / width)), min(COLUMNS, int((left + size_x) / width) + 1)):
                for row in range(max(0, int(bottom / height)), min(ROWS, int((bottom + size_y) / height) + 1)):
                    if column * width < left + size_x and left < (column + 1) * width \
                            and row * height < bottom + size_y and bottom < (row + 1) * height:
                        contents[(column, row)]["macro"].append(name)
            continue
        column, row = int((left + size_x / 2) / width), int((bottom + size_y / 2) / height)
        if not (0 <= column < COLUMNS and 0 <= row < ROWS):
            raise ValueError(f"{def_path}: {name} lies outside the die")
        contents[(column, row)][kind] += 1
    return contents


def holding(cell):
    if cell["logic"]:
        return "logic"
    if cell["fill"]:
        return "fill and tap only"
    return "register file only" if cell["macro"] else "nothing"


def cells(def_path, table, names):
    contents = window_contents(def_path)
    kinds = [holding(cell) for cell in contents.values()]
    for kind in ("logic", "fill and tap only", "register file only", "nothing"):
        print(f"{kinds.count(kind)} of {COLUMNS * ROWS} windows hold {kind}")
    logic = sorted(cell["logic"] for cell in contents.values() if cell["logic"])
    if not logic:
        raise ValueError(f"{def_path} places no logic cell")
    print(f"logic cells per window holding any: {logic[0]} to {logic[-1]}, median {logic[len(logic) // 2]}")
    if not table:
        return 0
    draws = json.load(open(table))
    names = names or list(draws)
    reached = set()
    for name in names:
        if name not in draws:
            raise KeyError(f"{table} has no draw {name}")
        reached |= {tuple(cell) for cell in draws[name]}
    missing = [square for square in sorted(contents, key=lambda square: (square[1], square[0])) if square not in reached]
    with_logic = [square for square in missing if contents[square]["logic"]]
    print(f"{kinds.count('logic') - len(with_logic)} of {kinds.count('logic')} windows "
          f"holding logic reached by {len(names)} draws, {len(reached)} of {COLUMNS * ROWS} in all")
    print("not reached:" if missing else "every window reached")
    for square in missing:
        cell = contents[square]
        kind = f"{cell['logic']} logic cells" if cell["logic"] else "no logic"
        parts = [f"{cell['fill']} fill and tap"] * bool(cell["fill"]) + [f"{len(cell['macro'])} register files"] * bool(cell["macro"])
        print(f"  ({square[0]},{square[1]}) {kind}" + "".join(f", {part}" for part in parts))
    return 1 if with_logic else 0


def stock(paths):
    rules = set()
    for path in paths:
        lines = open(path).read().splitlines()
        if not lines:
            raise ValueError(f"{path} lists no marker")
        for line in lines:
            words = line.split()
            if len(words) != 5:
                raise ValueError(f"{path}: unparsed line: {line}")
            [float(word) for word in words[1:]]
            rules.add(words[0])
    print("# generated by scripts/drc_windows.py stock from the violations.txt of sign-off DRC draws that passed;")
    print("# rules with markers there, which the sign-off does not judge; edit nothing here")
    print("\n".join(sorted(rules)))


# Each window is clipped with a 1 um border and flattened, and every rule is
# run on it. The latch-up rule looks 30 um round each device for a substrate
# contact, which such a clip cuts off, so its markers are taken from a second
# run on a clip with a 31 um border that holds only the layers that the rule
# reads (nwell, gate, active, nselect, pselect), with the hierarchy kept.
BORDER = 1.0
LATCH_UP_BORDER = 31.0
LATCH_UP_RULE = "ACTIVE.LUP.1"
LATCH_UP_LAYERS = {(1, 0), (7, 0), (11, 0), (12, 0), (13, 0)}


def rule_name(category):
    # Two rules of the platform's deck carry odd names: M1.S.2 has a blank name
    # with the rule in its description, and LIG.LISD.S.7 has its name and
    # description run together. Both are named here as violations.txt names them.
    name = category.name().strip()
    if not name:
        name = category.description.split(" :")[0].strip()
    name = name.split(" : ")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    if not name:
        raise ValueError(f"a category of the report names no rule: {category.description!r}")
    return name


def marker_boxes(report):
    import klayout.rdb as rdb
    database = rdb.ReportDatabase("")
    database.load(report)
    def placements(cell_id, depth=0):
        # the transformations that take a cell's markers into the top cell
        cell = database.cell_by_id(cell_id)
        references = list(cell.each_reference())
        if not references:
            return [db.DCplxTrans()]
        if depth > 50:
            raise ValueError(f"{report}: references of {cell.qname()} do not end")
        return [parent * reference.trans for reference in references
                for parent in placements(reference.parent_cell_id, depth + 1)]

    import klayout.db as db
    found = []
    for item in database.each_item():
        category = database.category_by_id(item.category_id())
        boxes = []
        for value in item.each_value():
            if value.is_edge_pair():
                boxes.append(value.edge_pair().bbox())
            elif value.is_polygon():
                boxes.append(value.polygon().bbox())
            elif value.is_box():
                boxes.append(value.box())
            elif value.is_edge():
                boxes.append(value.edge().bbox())
            elif value.is_path():
                boxes.append(value.path().bbox())
            else:
                raise ValueError(f"{report}: marker of {category.name()} of no known shape: {value}")
        if not boxes:
            raise ValueError(f"{report}: marker of {category.name()} with no shape")
        found.append((rule_name(category), [trans * box for trans in placements(item.cell_id()) for box in boxes]))
    return found


def deck(gds, rules_path, out, squares, inject):
    import subprocess
    import klayout.db as db
    rules = {line.strip() for line in open(rules_path) if line.strip() and not line.startswith("#")}
    if not rules:
        raise ValueError(f"{rules_path} lists no rule")
    runset = os.path.expandvars("$FLOW_HOME/platforms/asap7/drc/asap7.lydrc")
    if not os.path.exists(runset):
        raise FileNotFoundError(runset)
    os.makedirs(out, exist_ok=True)
    width, height = DIE[0] / COLUMNS, DIE[1] / ROWS
    failed = 0
    for square in squares:
        column, row = (int(value) for value in square.split(","))
        if not (0 <= column < COLUMNS and 0 <= row < ROWS):
            raise ValueError(f"window {square} lies outside the {COLUMNS} x {ROWS} grid")
        window = db.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)
        counted, judged, failures = {}, {}, []
        if inject:
            failures.append("latch-up run left out, since --inject only shows the check failing")
        for kind in ("all",) if inject else ("all", "latch-up"):
            layout = db.Layout()
            layout.read(gds)
            top = layout.top_cell()
            if kind == "latch-up":
                for index in list(layout.layer_indexes()):
                    info = layout.get_info(index)
                    if (info.layer, info.datatype) not in LATCH_UP_LAYERS:
                        layout.delete_layer(index)
            border = BORDER if kind == "all" else LATCH_UP_BORDER
            clip_index = layout.clip(top.cell_index(), window.enlarged(border, border))
            clip = layout.cell(clip_index)
            if kind == "all":
                layout.flatten(clip_index, -1, True)
            if inject and kind == "all":
                centre = window.center()
                clip.shapes(layout.layer(20, 0)).insert(db.DBox(centre.x - 0.0045, centre.y - 0.2, centre.x + 0.0045, centre.y + 0.2))
            name = f"window_{column}_{row}" + ("_latch_up" if kind == "latch-up" else "")
            options = db.SaveLayoutOptions()
            options.select_cell(clip_index)
            layout.write(f"{out}/{name}.gds", options)
            report = f"{out}/{name}.lyrdb"
            if os.path.exists(report):
                os.remove(report)
            run = subprocess.run(["klayout", "-b", "-r", runset, "-rd", f"in_gds={out}/{name}.gds",
                                  "-rd", f"report_file={report}"], capture_output=True, text=True)
            open(f"{out}/{name}.log", "w").write(run.stdout + run.stderr)
            if run.returncode != 0 or not os.path.exists(report):
                failures.append(f"the deck exited with {run.returncode} on the {kind} clip, log {out}/{name}.log")
                continue
            for rule, boxes in marker_boxes(report):
                if (rule == LATCH_UP_RULE) != (kind == "latch-up"):
                    continue
                if not any(box.overlaps(window) or box.inside(window) for box in boxes):
                    continue
                counted[rule] = counted.get(rule, 0) + 1
                if rule not in rules:
                    judged[rule] = judged.get(rule, 0) + 1
        summary = ", ".join(f"{rule} {count}" for rule, count in sorted(judged.items()))
        print(f"{'FAIL' if judged or failures else 'pass'} ({column},{row}): {sum(counted.values())} markers in the window, "
              f"{sum(counted.values()) - sum(judged.values())} in {len(set(counted) - set(judged))} rules of {rules_path}"
              + (f"; in other rules: {summary}" if judged else "") + "".join(f"; {failure}" for failure in failures))
        failed += bool(judged or failures)
    print(f"{'PASS' if not failed else 'FAIL'} deck on {len(squares)} windows, {failed} failed")
    return 1 if failed else 0


def main():
    if len(sys.argv) >= 2 and sys.argv[1] == "stock":
        return stock(sys.argv[2:]) if len(sys.argv) > 2 else 2
    if len(sys.argv) >= 2 and sys.argv[1] == "deck":
        arguments = [argument for argument in sys.argv[2:] if argument != "--inject"]
        if len(arguments) < 4:
            print(__doc__)
            return 2
        return deck(arguments[0], arguments[1], arguments[2], arguments[3:], "--inject" in sys.argv[2:])
    if len(sys.argv) < 3 or sys.argv[1] not in ("windows", "coverage", "cells"):
        print(__doc__)
        return 2
    if sys.argv[1] == "windows":
        windows(sys.argv[2:])
    elif sys.argv[1] == "coverage":
        coverage(sys.argv[2], sys.argv[3:])
    else:
        return cells(sys.argv[2], sys.argv[3] if len(sys.argv) > 3 else None, sys.argv[4:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
