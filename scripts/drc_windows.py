#!/usr/bin/env python3
"""Windows of the die that the sign-off's DRC draws reached.

The sign-off clips the GDS into windows of a 19 x 13 grid and runs its deck
on 50 of them in each draw. Its record keeps the clipped GDS of each window
but does not name the window. The window of a clip is taken as the one whose
centre the most of its layers' extents cover. Run with $PYTHON_EXE, which has
the klayout module.

    drc_windows.py windows DRAW_FOLDER... > draws.json   windows of each draw
    drc_windows.py coverage draws.json [NAME...]         grid of the windows reached
"""
import glob
import json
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


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("windows", "coverage"):
        print(__doc__)
        return 2
    if sys.argv[1] == "windows":
        windows(sys.argv[2:])
    else:
        coverage(sys.argv[2], sys.argv[3:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
