#!/usr/bin/env python3

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

CHIP_LAYERS = ["TopMetal2", "TopVia2"]
SUPPLY_PIN_LAYER = "TopMetal1"


class CannotRun(Exception):
    pass


def layer_numbers(path):
    numbers = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name") or "", entry.findtext("source") or ""
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if match and name.endswith(".drawing"):
            numbers[name[:-len(".drawing")]] = int(match.group(1))
    missing = [name for name in CHIP_LAYERS + [SUPPLY_PIN_LAYER] if name not in numbers]
    if missing:
        raise CannotRun(f"{path} gives no {', '.join(missing)}")
    return numbers


def def_component(path, instance):
    with open(path) as source:
        text = source.read()
    unit = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    pattern = r"^\s*- " + re.escape(instance) + r" (\S+)\s+\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
    place = re.search(pattern, text, re.M)
    if not unit or not place:
        raise CannotRun(f"{path} does not place {instance}")
    scale = int(unit.group(1))
    return place.group(1), int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)


def flat_counts(layout, cell):
    copies = {cell.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = copies.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            repeat = instance.na * instance.nb if instance.is_regular_array() else 1
            copies[instance.cell_index] = copies.get(instance.cell_index, 0) + count * repeat
    counts = {}
    for layer_index in layout.layer_indexes():
        number = layout.get_info(layer_index).layer
        for index, count in copies.items():
            size = layout.cell(index).shapes(layer_index).size()
            if size:
                counts[number] = counts.get(number, 0) + count * size
    return counts


def main():
    parser = argparse.ArgumentParser(
        description="The block's GDS inside the chip's: its place, its content and nothing of it on the chip's layers. "
                    "Exit status 1 on a miss, 2 if it cannot run.")
    parser.add_argument("--gds", required=True, help="the chip's GDS")
    parser.add_argument("--def", dest="def_file", required=True, help="the chip's DEF")
    parser.add_argument("--block-gds", required=True, help="the block's own GDS view")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", required=True)
    args = parser.parse_args()

    try:
        numbers = layer_numbers(args.layers)
        master, x, y, orientation = def_component(args.def_file, args.instance)
        chip = db.Layout()
        chip.read(args.gds)
        top = chip.cell(args.top)
        if top is None:
            raise CannotRun(f"{args.gds} has no cell {args.top}")
        block = chip.cell(master)
        if block is None:
            raise CannotRun(f"{args.gds} has no cell {master}")
        view = db.Layout()
        view.read(args.block_gds)
        own = view.cell(master)
        if own is None:
            raise CannotRun(f"{args.block_gds} has no cell {master}")
    except (CannotRun, OSError, RuntimeError, ElementTree.ParseError) as error:
        print(f"gds: FAIL (could not run: {error})")
        return 2

    problems = []

    # place
    placed = [instance for instance in top.each_inst() if instance.cell_index == block.cell_index()]
    expected = db.DCplxTrans(1.0, 0, False, x, y) if orientation in ("N", "R0") else None
    if expected is None:
        problems.append(f"the DEF turns {args.instance} to {orientation}")
    if len(placed) != 1:
        problems.append(f"{len(placed)} instances of {master} in {args.top}")
    elif expected is not None and placed[0].dcplx_trans.to_s() != expected.to_s():
        problems.append(f"{master} placed at {placed[0].dcplx_trans}, the DEF says {expected}")

    # the block's own content, shape for shape by layer
    in_chip = flat_counts(chip, block)
    in_view = flat_counts(view, own)
    if in_chip != in_view:
        differing = sorted(layer for layer in set(in_chip) | set(in_view) if in_chip.get(layer) != in_view.get(layer))
        problems.append(f"{master} in the chip differs from its own GDS on layers {', '.join(map(str, differing[:8]))}")

    # nothing of the block on the chip's layers, which the chip's straps and vias do use
    chip_counts = flat_counts(chip, top)
    found = []
    for name in CHIP_LAYERS:
        number = numbers[name]
        inside = in_chip.get(number, 0)
        if inside:
            found.append(f"{inside} shapes of {master} on {name}")
        print(f"gds: {name} (layer {number}): {inside} shapes in {master}, "
              f"{chip_counts.get(number, 0) - inside} of the chip")
    problems += found
    if chip_counts.get(numbers["TopMetal2"], 0) == 0:
        problems.append("the chip has no TopMetal2 shape")

    # the chip's vias land on the block's own TopMetal1, as drawn in its GDS
    cuts = db.Region()
    metal = db.Region()
    straps = db.Region()
    for layer_index in chip.layer_indexes():
        number = chip.get_info(layer_index).layer
        if number == numbers["TopVia2"]:
            cuts += db.Region(top.begin_shapes_rec(layer_index))
        elif number == numbers[SUPPLY_PIN_LAYER] and len(placed) == 1:
            metal += db.Region(block.begin_shapes_rec(layer_index)).transformed(placed[0].cplx_trans)
            # the block's own supply straps, drawn in its top cell (the SRAMs' insides left out)
            straps += db.Region(block.shapes(layer_index)).transformed(placed[0].cplx_trans)
    straps.merge()
    off = cuts - metal
    print(f"gds: {cuts.count()} TopVia2 cuts of the chip, {off.count()} of them off the block's {SUPPLY_PIN_LAYER}")
    if not cuts.count():
        problems.append("the chip has no TopVia2 cut")
    elif not off.is_empty():
        problems.append(f"{off.count()} TopVia2 cuts of the chip off the block's {SUPPLY_PIN_LAYER}, first at "
                        f"{off.bbox().center().to_dtype(chip.dbu)}")

    # every supply strap of the block, as its own GDS draws it, is joined to the chip by cuts of its own, whatever
    # the abstract says
    unjoined = straps.not_interacting(cuts)
    print(f"gds: {straps.count()} {SUPPLY_PIN_LAYER} supply straps in {master}'s own cell, {unjoined.count()} of them "
          f"without a TopVia2 cut of the chip")
    if not straps.count():
        problems.append(f"{master}'s own cell has no {SUPPLY_PIN_LAYER} strap")
    elif not unjoined.is_empty():
        first = min(unjoined.each(), key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom)).bbox()
        problems.append(f"{unjoined.count()} of the block's {straps.count()} {SUPPLY_PIN_LAYER} straps without a "
                        f"TopVia2 cut of the chip, first at x = {first.center().x * chip.dbu - x:.2f} um in the block")

    shapes = sum(in_chip.values())
    summary = (f"{args.gds}: {master} from {args.block_gds} at ({x:.2f}, {y:.2f}) {orientation}, {shapes} shapes, "
               f"none on {' or '.join(CHIP_LAYERS)}; {cuts.count()} TopVia2 cuts of the chip, all on the block's "
               f"{SUPPLY_PIN_LAYER}, on every one of its {straps.count()} supply straps")
    if problems:
        print(f"gds: FAIL ({'; '.join(problems)})")
        return 1
    print(f"gds: PASS ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
