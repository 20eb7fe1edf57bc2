#!/usr/bin/env python3

import argparse
import re
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_number(path, name):
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        if entry.findtext("name") == name:
            layer, datatype = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source")).groups()
            return int(layer), int(datatype)
    raise SystemExit(f"{path} gives no {name}")


parser = argparse.ArgumentParser(description="Writes a copy of the block's GDS with two layer faults.")
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)

# a 10 um square on TopMetal2 in a cell of its own, placed at the middle of the block
stray = layout.create_cell("stray_topmetal2")
stray.shapes(layout.layer(*layer_number(args.layers, "TopMetal2.drawing"))).insert(
    db.DBox(0, 0, 10, 10).to_itype(layout.dbu))
middle = top.bbox().center()
top.insert(db.CellInstArray(stray.cell_index(), db.Trans(middle.x, middle.y)))

# the VSS label moved from TopMetal1 to Metal5
source = layout.layer(*layer_number(args.layers, "TopMetal1.text"))
target = layout.layer(*layer_number(args.layers, "Metal5.text"))
moved = [shape for shape in top.shapes(source).each(db.Shapes.STexts) if shape.text_string == "VSS"]
if not moved:
    raise SystemExit(f"{args.gds} has no VSS label on TopMetal1")
for shape in moved:
    top.shapes(target).insert(shape.text)
    top.shapes(source).erase(shape)

layout.write(args.out)
print(f"{args.out}: TopMetal2 square at ({middle.x * layout.dbu:.1f}, {middle.y * layout.dbu:.1f}) um, "
      f"{len(moved)} VSS labels on Metal5")
