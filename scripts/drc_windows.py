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

A cell is counted in the window that holds its centre. Fill, tap and decap
cells are counted apart from logic, and a register file in every window that
it overlaps. Cell sizes come from the LEF files under
$FLOW_HOME/platforms/asap7/lef. Given the draws, cells exits with 1 while a
window that holds logic cells is not reached.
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


def main():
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
