import re
import sys

import pya

# klayout -zz -r passes its -rd values as globals
gds_file = globals()["gds"]
layer_file = globals()["layers"]
report = globals()["out"]

names = {}
with open(layer_file) as stream:
    for match in re.finditer(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)@", stream.read()):
        names[(int(match.group(2)), int(match.group(3)))] = " ".join(match.group(1).split("/")[-1].split()[1:])

layout = pya.Layout()
layout.read(gds_file)

with open(report, "w") as stream:
    for cell in layout.top_cells():
        box = cell.dbbox()
        stream.write(f"top\t{cell.name}\t{box.width():.3f}\t{box.height():.3f}\n")
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            shapes = cell.shapes(index).size()
            if shapes == 0:
                continue
            name = names.get((info.layer, info.datatype), "")
            stream.write(f"layer\t{info.layer}/{info.datatype}\t{name}\t{shapes}\n")
            for text in cell.shapes(index).each(pya.Shapes.STexts):
                stream.write(f"label\t{text.text_string}\t{name}\n")

print(f"gds: {len(layout.top_cells())} top cells, {layout.cells()} cells, written to {report}")
sys.exit(0)
