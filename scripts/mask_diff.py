#!/usr/bin/env python3
"""Drawn difference of two GDS files of one design, mask by mask: the area
and the number of polygons of the XOR on each metal and via layer. A layer
named frozen must come out unchanged. Run with $PYTHON_EXE, which has the
klayout module.

    mask_diff.py BASE_GDS CHANGED_GDS --frozen M1 M5 ... [--top NAME]
"""
import argparse
import sys

# drawing layers of the kit's layer map
LAYERS = {
    "M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "V2": (25, 0), "M3": (30, 0), "V3": (35, 0),
    "M4": (40, 0), "V4": (45, 0), "M5": (50, 0), "V5": (55, 0), "M6": (60, 0), "V6": (65, 0),
    "M7": (70, 0), "V7": (75, 0), "M8": (80, 0), "V8": (85, 0), "M9": (90, 0),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--frozen", nargs="*", default=[])
    parser.add_argument("--top", default="sapele_esm")
    args = parser.parse_args()

    try:
        import klayout.db as db
        unknown = [name for name in args.frozen if name not in LAYERS]
        if unknown:
            raise ValueError("unknown layers %s" % " ".join(unknown))
        layouts = []
        for path in (args.base, args.changed):
            layout = db.Layout()
            layout.read(path)
            cell = layout.cell(args.top)
            if cell is None:
                raise ValueError("%s has no cell %s" % (path, args.top))
            layouts.append((layout, cell))
        store = db.DeepShapeStore()
        rows = []
        for name, (number, datatype) in LAYERS.items():
            regions = []
            for layout, cell in layouts:
                index = layout.find_layer(number, datatype)
                if index is None:
                    regions.append(db.Region())
                else:
                    regions.append(db.Region(cell.begin_shapes_rec(index), store))
            if regions[0].is_empty() and regions[1].is_empty():
                raise ValueError("layer %s is empty in both files" % name) if name in args.frozen else None
            added = (regions[1] - regions[0]).merged()
            removed = (regions[0] - regions[1]).merged()
            dbu = layouts[0][0].dbu
            rows.append((name, added.count(), added.area() * dbu * dbu, removed.count(), removed.area() * dbu * dbu))
    except Exception as error:  # the module's errors carry no common class
        print("FAIL mask difference could not run: %s" % error)
        return 1

    print("%-5s %8s %12s %8s %12s" % ("layer", "added", "added_um2", "removed", "removed_um2"))
    changed_frozen = []
    for name, added, added_area, removed, removed_area in rows:
        print("%-5s %8d %12.4f %8d %12.4f%s" % (name, added, added_area, removed, removed_area,
                                                 "  frozen" if name in args.frozen else ""))
        if name in args.frozen and (added or removed):
            changed_frozen.append(name)
    changed = [row[0] for row in rows if row[1] or row[3]]
    print("layers drawn differently: %s" % (" ".join(changed) if changed else "none"))
    if changed_frozen:
        print("FAIL mask difference: frozen layers changed: %s" % " ".join(changed_frozen))
        return 1
    print("PASS mask difference: %s unchanged as drawn" % " ".join(args.frozen))
    return 0


if __name__ == "__main__":
    sys.exit(main())
