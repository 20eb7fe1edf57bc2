#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db


def pin_layers(map_file):
    labels, pins = {}, {}
    with open(map_file) as lines:
        for line in lines:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, kinds, layer, datatype = words
            if name == "NAME" and kinds.endswith("/PIN"):
                labels[kinds[:-4]] = (int(layer), int(datatype))
            elif kinds == "PIN,LEFPIN":
                pins[name] = (int(layer), int(datatype))
    return {name: (labels[name], pins[name]) for name in labels if name in pins}


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF with the layouts of its cells and macros.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # cell and macro layouts, which replace their LEF views
    sources = []
    for path in args.cells:
        source = db.Layout()
        source.read(path)
        sources.append(source)

    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = args.map
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_layouts = sources
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds.py: no cell {args.top} in {args.def_file}")

    # every cell that the DEF places must come from a GDS: one that none holds is left empty
    used = [layout.cell(index) for index in top.each_child_cell()]
    missing = sorted(cell.name for cell in used if cell.is_empty())
    if missing:
        sys.exit(f"gds.py: no layout for {', '.join(missing[:10])}")

    # port labels also on the pin datatype, where the extraction takes them as ports
    copied = 0
    for name, (label, pin) in pin_layers(args.map).items():
        source = layout.find_layer(*label)
        if source is None:
            continue
        target = layout.layer(*pin)
        for shape in top.shapes(source).each(db.Shapes.STexts):
            top.shapes(target).insert(shape.text)
            copied += 1
    if not copied:
        sys.exit("gds.py: no port label found")

    # no time stamps in the library and structure headers, so that the same layout gives the same bytes
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: {args.out}, {len(used)} cells, {copied} port labels on the pin datatype")


if __name__ == "__main__":
    main()
