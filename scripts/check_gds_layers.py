#!/usr/bin/env python3

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SIGNAL_PIN_LAYERS = METALS[:5]
SUPPLY_PIN_LAYERS = ["TopMetal1"]
GRID_LAYERS = ["Metal1", "Metal5", "TopMetal1"]
# a via up to TopMetal2 belongs to the chip as much as the metal does
CHIP_LAYERS = ["TopMetal2", "TopVia2"]


class CannotRun(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = False
        self.failures = []

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed = True
            self.failures.append(name)


def read_layer_names(path):
    if not os.path.isfile(path):
        raise CannotRun(f"the kit's layer properties {path} are missing")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source or "")
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name
    numbers = {}
    for (layer, datatype), name in names.items():
        base, _, purpose = name.partition(".")
        numbers.setdefault(base, {"layer": layer, "purposes": {}})["purposes"][purpose] = datatype
    for base in METALS + CHIP_LAYERS:
        if base not in numbers or "drawing" not in numbers[base]["purposes"]:
            raise CannotRun(f"{path} gives no {base}.drawing")
    for base in METALS:
        if "pin" not in numbers[base]["purposes"]:
            raise CannotRun(f"{path} gives no {base}.pin")
    return names, numbers


def read_def(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    pins, grid_layers, signal_layers = {}, {}, set()
    section, statement = None, ""
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("PINS", "SPECIALNETS", "NETS") and len(words) == 3:
                section = words[0]
                continue
            if words[0] == "END" and len(words) == 2:
                section = None
                continue
            if section == "NETS":
                # signal wires, whose vias go by names that are no layer's
                signal_layers.update(word for word in words if word in METALS)
                continue
            if section is None:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words, statement = statement.split(), ""
            if section == "PINS" and words[0] == "-":
                text = " ".join(words)
                use = re.search(r"\+ USE (\w+)", text)
                net = re.search(r"\+ NET (\S+)", text)
                pins[words[1]] = {
                    "net": net.group(1) if net else words[1],
                    "supply": bool(use) and use.group(1) in ("POWER", "GROUND"),
                    "layers": re.findall(r"\+ LAYER (\S+)", text),
                }
            elif section == "SPECIALNETS" and words[0] == "-":
                text = " ".join(words)
                # A wire has a width, and a via is written as its bottom layer with a width of 0.
                for layer, width in re.findall(r"(?:ROUTED|FIXED|COVER|SHIELD \S+|NEW) (\S+) (\d+)", text):
                    if int(width) > 0:
                        grid_layers[layer] = grid_layers.get(layer, 0) + 1
                for layer in re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text):
                    grid_layers[layer] = grid_layers.get(layer, 0) + 1
    if not pins:
        raise CannotRun(f"{path}: no pins")
    if not grid_layers:
        raise CannotRun(f"{path}: no supply wires")
    return pins, grid_layers, signal_layers


def flat_counts(layout, top):
    copies = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = copies.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            repeat = instance.na * instance.nb if instance.is_regular_array() else 1
            copies[instance.cell_index] = copies.get(instance.cell_index, 0) + count * repeat
    counts = {}
    holders = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        key = (info.layer, info.datatype)
        for index, count in copies.items():
            size = layout.cell(index).shapes(layer_index).size()
            if size:
                counts[key] = counts.get(key, 0) + count * size
                holders.setdefault(key, set()).add(layout.cell(index).name)
    return counts, holders


def top_shapes(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return [], []
    boxes, texts = [], []
    for shape in top.shapes(index).each():
        if shape.is_text():
            texts.append(shape.text_string)
        else:
            boxes.append(shape)
    return boxes, texts


def check_chip_layers(report, counts, holders, numbers):
    found = []
    for base in CHIP_LAYERS:
        layer = numbers[base]["layer"]
        shapes = sum(count for (number, _), count in counts.items() if number == layer)
        cells = sorted(set().union(*[cells for (number, _), cells in holders.items() if number == layer]))
        if shapes:
            found.append(f"{shapes} shape{'s' if shapes > 1 else ''} on {base} (layer {layer}, any datatype) "
                         f"in {', '.join(cells[:5])}")
    report.check("TopMetal2", not found, "; ".join(found) or
                 "no shape on " + " or ".join(f"{base} (layer {numbers[base]['layer']})" for base in CHIP_LAYERS)
                 + " in the flattened hierarchy")


def check_pins(report, layout, top, pins, numbers):
    supply_nets = {pin["net"] for pin in pins.values() if pin["supply"]}
    signal_names = {name for name, pin in pins.items() if not pin["supply"]}
    if not supply_nets:
        raise CannotRun("the DEF has no supply pin")
    labels, pin_shapes = {}, {}
    for base in METALS:
        layer = numbers[base]["layer"]
        for datatype in sorted(set(numbers[base]["purposes"].values())):
            boxes, texts = top_shapes(layout, top, layer, datatype)
            for text in texts:
                labels.setdefault(text, set()).add(base)
            if datatype == numbers[base]["purposes"]["pin"]:
                pin_shapes[base] = len(boxes)

    # supply pins
    problems = []
    for name, pin in sorted(pins.items()):
        wrong = sorted(set(pin["layers"]) - set(SUPPLY_PIN_LAYERS))
        if pin["supply"] and wrong:
            problems.append(f"DEF pin {name} on {', '.join(wrong)}")
    for net in sorted(supply_nets):
        if net not in labels:
            problems.append(f"no label {net}")
        elif labels[net] - set(SUPPLY_PIN_LAYERS):
            problems.append(f"label {net} on {', '.join(sorted(labels[net]))}")
    supply_shapes = sum(len(pin["layers"]) for pin in pins.values() if pin["supply"])
    drawn = sum(pin_shapes.get(base, 0) for base in SUPPLY_PIN_LAYERS)
    if drawn != supply_shapes:
        problems.append(f"{drawn} pin shapes on {', '.join(SUPPLY_PIN_LAYERS)} in the GDS for the DEF's "
                        f"{supply_shapes} supply pin shapes")
    report.check("supply pins", not problems, "; ".join(problems[:8]) or
                 f"{', '.join(sorted(supply_nets))}: {supply_shapes} pin shapes and their labels, all on "
                 f"{', '.join(SUPPLY_PIN_LAYERS)}")

    # signal pins
    problems = []
    for name in sorted(signal_names):
        wrong = sorted(set(pins[name]["layers"]) - set(SIGNAL_PIN_LAYERS))
        if wrong:
            problems.append(f"DEF pin {name} on {', '.join(wrong)}")
        if name not in labels:
            problems.append(f"no label {name}")
        elif labels[name] - set(SIGNAL_PIN_LAYERS):
            problems.append(f"label {name} on {', '.join(sorted(labels[name] - set(SIGNAL_PIN_LAYERS)))}")
    strays = sorted(set(labels) - signal_names - supply_nets)
    if strays:
        problems.append(f"{len(strays)} labels that name no port, such as {strays[0]}")
    signal_shapes = sum(len(pins[name]["layers"]) for name in signal_names)
    drawn = sum(pin_shapes.get(base, 0) for base in SIGNAL_PIN_LAYERS)
    if drawn != signal_shapes:
        problems.append(f"{drawn} pin shapes on Metal1 to Metal5 in the GDS for the DEF's {signal_shapes} "
                        "signal pin shapes")
    others = {base: count for base, count in pin_shapes.items()
              if count and base not in SIGNAL_PIN_LAYERS + SUPPLY_PIN_LAYERS}
    if others:
        problems.append("pin shapes on " + ", ".join(f"{base} ({count})" for base, count in sorted(others.items())))
    used = sorted({layer for name in signal_names for layer in pins[name]["layers"]}, key=METALS.index)
    report.check("signal pins", not problems, "; ".join(problems[:8]) or
                 f"{len(signal_names)} ports, {signal_shapes} pin shapes and their labels on {', '.join(used)}")


def check_wires(report, grid_layers, signal_layers):
    wrong = {layer: count for layer, count in grid_layers.items() if layer not in GRID_LAYERS}
    report.check("grid layers", not wrong,
                 ("supply wires on " + ", ".join(f"{layer} ({count})" for layer, count in sorted(wrong.items()))
                  if wrong else "supply wires (vias aside) on " +
                  ", ".join(f"{layer} ({count})" for layer, count in sorted(grid_layers.items(), key=lambda item:
                                                                             METALS.index(item[0])))
                  + ", from the DEF"))
    wrong = sorted(signal_layers - set(SIGNAL_PIN_LAYERS), key=METALS.index)
    report.check("signal wires", not wrong,
                 f"signal nets routed on {', '.join(wrong)}" if wrong else
                 f"signal nets routed on {', '.join(sorted(signal_layers, key=METALS.index))}, from the DEF")


def main():
    parser = argparse.ArgumentParser(
        description="Layers of the block's GDS against the chip's. Exit status 1 on a miss, 2 if it cannot run.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF, which tells supply pins")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    try:
        if not os.path.isfile(args.gds):
            raise CannotRun(f"{args.gds} is missing")
        names, numbers = read_layer_names(args.layers)
        pins, grid_layers, signal_layers = read_def(args.def_file)
        layout = db.Layout()
        layout.read(args.gds)
        tops = [cell.name for cell in layout.top_cells()]
        top = layout.cell(args.top)
        if top is None:
            raise CannotRun(f"{args.gds} has no cell {args.top}")
        counts, holders = flat_counts(layout, top)
        if not counts:
            raise CannotRun(f"{args.gds}: {args.top} holds no shape")

        # shapes by layer
        for key in sorted(counts):
            index = layout.find_layer(*key)
            own = top.shapes(index).size()
            print(f"shapes {names.get(key, 'unnamed')} {key[0]}/{key[1]}: {counts[key]} flat, {own} in {args.top}")
        unnamed = sorted(key for key in counts if key not in names)

        report = Report()
        report.check("top cell", tops == [args.top], f"top cells {', '.join(tops)}")
        report.check("kit layers", not unnamed,
                     f"layers that the kit does not name: {', '.join(f'{a}/{b}' for a, b in unnamed)}" if unnamed
                     else f"every one of the {len(counts)} layers in use is named in {args.layers}")
        check_chip_layers(report, counts, holders, numbers)
        check_pins(report, layout, top, pins, numbers)
        check_wires(report, grid_layers, signal_layers)
    except (CannotRun, OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        print(f"FAIL check_gds_layers could not run: {error}")
        print(f"gds-layers: FAIL (could not run: {error})")
        return 2
    metals = ", ".join(f"{base} {sum(count for (layer, _), count in counts.items() if layer == numbers[base]['layer'])}"
                       for base in METALS)
    figures = f"{args.gds}, flat shapes: {metals}"
    if report.failed:
        print(f"gds-layers: FAIL ({', '.join(report.failures)}: {figures})")
        return 1
    print(f"gds-layers: PASS ({figures})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
