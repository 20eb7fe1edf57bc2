#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import subprocess
import sys

SETTINGS = [
    "die_width", "die_height", "core_margin", "target_utilization", "utilization_tolerance", "macro_halo",
    "buffer_spacing", "signal_layers", "clock_layers", "top_signal_layer", "scan_chain_count",
    "synchronizer_pattern", "pulse_buffer_master", "prototype_master", "tech_lef", "cell_lef", "kit",
    "spare_prefix",
]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
LAYER_SET = frozenset(LAYERS)
PORT_EDGES = [
    ("clk", "bottom"), ("rst_n", "bottom"), ("scan_*", "bottom"),
    ("cin_*", "left"), ("cout_*", "right"),
    ("pkt_*", "top"), ("burst_strobe", "top"), ("stat_*", "top"),
]
DIE_RATIO = 1.6
DIE_RATIO_TOLERANCE = 0.01
DIE_AREA_MM2 = 7.0
CLOCK_CORNER_UM = 60.0
RESET_BESIDE_UM = 20.0
CHAIN_SPREAD = 1
MAX_FANOUT = 8
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)")
PLAIN_FLOP = re.compile(r"sg13g2_(df|dl[hl])")


class CannotRun(Exception):
    pass


def read_settings(path):
    script = f"source {{{path}}}\n" + "".join(
        f"puts [list {name} [set {name}]]\n" for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"settings {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        settings[name] = value.strip("{}")
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1]
                    pin = None
                    macros[name] = {"size": None, "pins": {}, "class": words[0]}
                elif name and pin is None and words[0] == "CLASS":
                    macros[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
    return macros


def def_statements(path):
    with open(path) as source:
        text = source.read()
    section = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] != "DESIGN":
            section = None
            words = words[2:]
            if not words:
                continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS") and len(words) == 2:
            section = words[0]
            continue
        yield section, words


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "layers_used": set()}
    for section, words in def_statements(path):
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design["rows"].append((words[2], float(words[3]), float(words[4]), words[5],
                                       int(words[7]), int(words[9]), float(words[11]), float(words[12])))
        elif section == "COMPONENTS" and words[0] == "-":
            component = {"master": words[2], "place": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component["place"] = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
            design["components"][words[1]] = component
        elif section == "PINS" and words[0] == "-":
            pin = {"net": None, "layer": None, "place": None, "use": "SIGNAL"}
            for index, word in enumerate(words):
                if word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "LAYER":
                    pin["layer"] = words[index + 1]
                    design["layers_used"].add(words[index + 1])
                elif word in ("PLACED", "FIXED"):
                    pin["place"] = (float(words[index + 2]), float(words[index + 3]))
            design["pins"][words[1]] = pin
        elif section == "NETS" and words[0] == "-":
            # the pins come before the first property, and routed points after it
            text = " ".join(words)
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split(" + ")[0])
            design["nets"][words[1]] = connections
            design["layers_used"].update(LAYER_SET.intersection(words))
        elif section == "SPECIALNETS":
            design["layers_used"].update(LAYER_SET.intersection(words))
        elif section == "BLOCKAGES" and words[0] == "-" and words[1] == "PLACEMENT":
            soft = "+ SOFT" in " ".join(words)
            numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
            if not soft:
                design["blockages"].append(tuple(numbers[-4:]))
    for key in ("dbu", "die"):
        if key not in design:
            raise CannotRun(f"{path}: no {key}")
    return design


def component_box(component, macros, dbu):
    master = macros.get(component["master"])
    if master is None or master["size"] is None:
        raise CannotRun(f"no LEF size for {component['master']}")
    if component["place"] is None:
        raise CannotRun(f"a {component['master']} is not placed")
    x, y, orient = component["place"]
    width, height = (value * dbu for value in master["size"])
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height), orient


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


class Report:
    def __init__(self):
        self.failed = False

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        self.failed |= not ok


def is_block(master, macros):
    return macros.get(master, {}).get("class") == "BLOCK"


def row_boxes(design, macros):
    boxes = []
    for site, x, y, orient, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in macros or macros[site]["size"] is None:
            raise CannotRun(f"no LEF size for the site {site}")
        width, height = (value * design["dbu"] for value in macros[site]["size"])
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    if not boxes:
        raise CannotRun("no rows")
    return boxes


def check_die(report, settings, floorplan):
    dbu = floorplan["dbu"]
    x0, y0, x1, y1 = floorplan["die"]
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    problems = []
    wanted = (float(settings["die_width"]), float(settings["die_height"]))
    if abs(width - wanted[0]) > 0.01 or abs(height - wanted[1]) > 0.01:
        problems.append(f"the settings give {wanted[0]:g} x {wanted[1]:g} um")
    for label, (w, h) in (("die", (width, height)), ("settings", wanted)):
        if abs(w / h - DIE_RATIO) > DIE_RATIO_TOLERANCE:
            problems.append(f"{label} {w / h:.3f}:1, not {DIE_RATIO}:1 with the long side east-west")
        if w * h / 1e6 > DIE_AREA_MM2:
            problems.append(f"{label} {w * h / 1e6:.3f} mm2, over {DIE_AREA_MM2} mm2")
    report.check("die", not problems, "; ".join(problems) or
                 f"{width:g} x {height:g} um, {width / height:.3f}:1 with the long side east-west, "
                 f"{width * height / 1e6:.3f} mm2 (limit {DIE_AREA_MM2} mm2)")


def check_utilization(report, settings, floorplan, macros):
    dbu = floorplan["dbu"]
    cell_area = spare_area = 0.0
    spares = 0
    for name, component in floorplan["components"].items():
        if is_block(component["master"], macros):
            continue
        if component["master"] not in macros:
            raise CannotRun(f"no LEF for {component['master']}")
        width, height = macros[component["master"]]["size"]
        cell_area += width * height
        if is_spare(name, settings):
            spare_area += width * height
            spares += 1
    rows = row_boxes(floorplan, macros)
    row_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in rows)
    blocked = sum(overlap(block, row) for block in floorplan["blockages"] for row in rows)
    free_area = (row_area - blocked) / dbu / dbu
    if free_area <= 0:
        raise CannotRun("the floorplan has no free row area")
    utilization = 100.0 * cell_area / free_area
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    report.check("utilization", abs(utilization - target) <= tolerance,
                 f"{utilization:.2f}% ({cell_area:.0f} um2 of cells on {free_area:.0f} um2 of free rows), "
                 f"target {target}% within {tolerance} points; spare cells counted in: {spares} cells, "
                 f"{spare_area:.0f} um2, {100.0 * spare_area / free_area:.2f} points")


def is_spare(name, settings):
    return name.replace("\\", "").startswith(settings["spare_prefix"])


def find_macros(settings, placed, macros):
    buffers, delay_line, store = {}, None, None
    for name, component in placed["components"].items():
        if not is_block(component["master"], macros):
            continue
        match = re.search(r"g_gen\\?\[(\d+)\\?\]\.u_pulse_buffer", name)
        if component["master"] == settings["pulse_buffer_master"] and match:
            buffers[int(match.group(1))] = name
        elif component["master"] == settings["pulse_buffer_master"] and "u_delay_line" in name:
            delay_line = name
        elif component["master"] == settings["prototype_master"] and "u_prototype_store" in name:
            store = name
        else:
            raise CannotRun(f"macro {name} ({component['master']}) is none of the design's")
    if delay_line is None or store is None or not buffers:
        raise CannotRun("the delay line, the prototype store or the pulse buffers are missing")
    return buffers, delay_line, store


def check_macros(report, settings, placed, macros):
    dbu = placed["dbu"]
    halo = float(settings["macro_halo"]) * dbu
    spacing = float(settings["buffer_spacing"]) * dbu
    buffers, delay_line, store = find_macros(settings, placed, macros)
    boxes = {name: component_box(placed["components"][name], macros, dbu)
             for name in list(buffers.values()) + [delay_line, store]}
    row_height = min(row[3] - row[1] for row in row_boxes(placed, macros))
    margin = float(settings["core_margin"]) * dbu
    core_x0 = placed["die"][0] + margin
    core_y0 = placed["die"][1] + margin
    core_y1 = placed["die"][3] - margin

    # orientation and row
    north_count = (len(buffers) + 1) // 2
    wrong = []
    for index, name in sorted(buffers.items()):
        box, orient = boxes[name]
        if index < north_count:
            if orient != "N" or core_y1 - box[3] > row_height:
                wrong.append(f"{name} {orient} at y {box[1] / dbu:.1f} (north row, N)")
        elif orient != "FS" or box[1] - core_y0 > row_height:
            wrong.append(f"{name} {orient} at y {box[1] / dbu:.1f} (south row, FS)")
    north_bottom = min(boxes[buffers[i]][0][1] for i in buffers if i < north_count)
    south_top = max(boxes[buffers[i]][0][3] for i in buffers if i >= north_count)
    box, orient = boxes[store]
    if orient != "N" or box[3] > north_bottom - 2 * halo or box[1] < south_top + 2 * halo:
        wrong.append(f"{store} {orient} at y {box[1] / dbu:.1f} (in the band, clear of both rows, N)")
    box, orient = boxes[delay_line]
    off_centre = abs((box[1] + box[3]) / 2 - (north_bottom + south_top) / 2)
    if orient != "W" or box[0] - core_x0 > row_height or off_centre > row_height:
        wrong.append(f"{delay_line} {orient}, {off_centre / dbu:.1f} um off the band's centre (west end, W)")
    report.check("macro orientation", not wrong,
                 "; ".join(wrong) or f"{len(buffers)} pulse buffers, the prototype store and the delay line")

    # spacing and keep-outs
    close = []
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first][0], boxes[second][0]
            gap = max(a[0] - b[2], b[0] - a[2], a[1] - b[3], b[1] - a[3])
            if gap < spacing - 1:
                close.append(f"{first} and {second} {gap / dbu:.1f} um apart")
    report.check("macro spacing", not close,
                 "; ".join(close) or f"every pair at least {spacing / dbu:g} um apart")
    inside = []
    grown = {name: (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for name, (box, _) in boxes.items()}
    for name, component in placed["components"].items():
        if is_block(component["master"], macros) or component["place"] is None:
            continue
        box, _ = component_box(component, macros, dbu)
        for macro, keep_out in grown.items():
            if overlap(box, keep_out) > 0:
                inside.append(f"{name} in the keep-out of {macro}")
                break
    report.check("keep-outs", not inside,
                 "; ".join(inside[:5]) + (f" and {len(inside) - 5} more" if len(inside) > 5 else "")
                 or f"no cell within {halo / dbu:g} um of a macro")


def check_pins(report, placed):
    dbu = placed["dbu"]
    x0, y0, x1, y1 = placed["die"]
    wrong = []
    places = {}
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            wrong.append(f"{name} not placed")
            continue
        x, y = pin["place"]
        distances = {"left": x - x0, "right": x1 - x, "bottom": y - y0, "top": y1 - y}
        edge = min(distances, key=distances.get)
        places[name] = (x, y, edge)
        wanted = [side for pattern, side in PORT_EDGES if fnmatch.fnmatchcase(name, pattern)]
        if not wanted:
            wrong.append(f"{name} has no edge in the table")
        elif edge != wanted[0]:
            wrong.append(f"{name} on the {edge} edge, not the {wanted[0]}")
        if LAYERS.index(pin["layer"] or "TopMetal2") > LAYERS.index("Metal5"):
            wrong.append(f"{name} on {pin['layer']}")
    for name in ("clk", "rst_n"):
        if name not in places:
            wrong.append(f"{name} missing")
    if not wrong:
        clock_x = places["clk"][0] - x0
        if clock_x > CLOCK_CORNER_UM * dbu:
            wrong.append(f"clk {clock_x / dbu:.1f} um from the south-west corner")
        if abs(places["rst_n"][0] - places["clk"][0]) > RESET_BESIDE_UM * dbu:
            wrong.append("rst_n is not beside clk")
    report.check("pin sides", not wrong, "; ".join(wrong[:8]) or f"{len(places)} ports on their edges")


def check_chains(report, settings, placed, macros):
    components = placed["components"]
    pins_of = {}
    for net, connections in placed["nets"].items():
        for component, pin in connections:
            pins_of.setdefault(component, {})[pin] = net
    port_net = {name: pin["net"] for name, pin in placed["pins"].items()}

    # scan data pins and the port that a net reaches through buffers and inverters
    def reached(net, port):
        found, todo, seen = [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for component, pin in placed["nets"].get(current, []):
                if component == "PIN":
                    if pin == port:
                        found.append(("PIN", pin))
                    continue
                master = components[component]["master"]
                if pin == "SCD":
                    found.append((component, pin))
                elif PASS_THROUGH.match(master) and macros[master]["pins"].get(pin) == "INPUT":
                    for out, direction in macros[master]["pins"].items():
                        if direction == "OUTPUT" and out in pins_of.get(component, {}):
                            todo.append(pins_of[component][out])
        return found

    scan_flops = {name for name, c in components.items() if c["master"].startswith("sg13g2_sdf")}
    pattern = settings["synchronizer_pattern"]
    synchronizer = [name for name in scan_flops if fnmatch.fnmatchcase(name.replace("\\", ""), pattern)]
    first_stages = set()
    for first in synchronizer:
        q_net = pins_of.get(first, {}).get("Q")
        if any(pins_of.get(other, {}).get("D") == q_net for other in synchronizer if other != first):
            first_stages.add(first)

    count = int(settings["scan_chain_count"])
    problems, lengths, stitched = [], [], set()
    for chain in range(count):
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if scan_in not in port_net or scan_out not in port_net:
            problems.append(f"chain {chain} has no ports")
            continue
        order, net = [], port_net[scan_in]
        while True:
            found = reached(net, scan_out)
            if len(found) != 1:
                where = order[-1] if order else scan_in
                problems.append(f"chain {chain} forks or breaks after {where} ({len(found)} successors)")
                break
            component, _ = found[0]
            if component == "PIN":
                break
            if component in stitched or component in order:
                problems.append(f"chain {chain} meets {component} twice")
                break
            order.append(component)
            net = pins_of.get(component, {}).get("Q")
        stitched.update(order)
        lengths.append(len(order))
        if order and order[-1] in first_stages:
            problems.append(f"chain {chain} ends on the synchronizer's first stage {order[-1]}")
    # spare flops stay plain and out of the chains, since a fix rewires them in metal alone
    plain = [name for name, c in components.items() if PLAIN_FLOP.match(c["master"]) and not is_spare(name, settings)]
    if plain:
        problems.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    spare_flops = [name for name, c in components.items() if PLAIN_FLOP.match(c["master"]) and is_spare(name, settings)]
    spare_scan = sorted(name for name in scan_flops | stitched if is_spare(name, settings))
    if spare_scan:
        problems.append(f"{len(spare_scan)} spare flops with a scan input or on a chain, such as {spare_scan[0]}")
    missing = scan_flops - stitched
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > CHAIN_SPREAD:
        problems.append(f"lengths {min(lengths)} to {max(lengths)} differ by over {CHAIN_SPREAD}")
    if not first_stages:
        problems.append(f"no synchronizer first stage matches {pattern}")
    report.check("scan chains", not problems,
                 "; ".join(problems[:6]) or f"{count} chains of {', '.join(map(str, lengths))} flops; "
                 f"{len(spare_flops)} spare flops ({settings['spare_prefix']}*) left out")


def check_scan_enable(report, placed, macros):
    components = placed["components"]
    pins_of = {}
    for net, connections in placed["nets"].items():
        for component, pin in connections:
            pins_of.setdefault(component, {})[pin] = net
    scan_flops = {name for name, c in components.items() if c["master"].startswith("sg13g2_sdf")}
    start = placed["pins"].get("scan_en", {}).get("net")
    reached, widest, todo, seen = set(), 0, [start], set()
    while todo:
        net = todo.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        loads = [(c, p) for c, p in placed["nets"].get(net, []) if c != "PIN"]
        widest = max(widest, len(loads) - (0 if net == start else 1))
        for component, pin in loads:
            master = components[component]["master"]
            if pin == "SCE" and component in scan_flops:
                reached.add(component)
            elif PASS_THROUGH.match(master) and macros[master]["pins"].get(pin) == "INPUT":
                todo.extend(pins_of[component][out] for out, direction in macros[master]["pins"].items()
                            if direction == "OUTPUT" and out in pins_of[component])
    missing = len(scan_flops - reached)
    report.check("scan enable tree", missing == 0 and widest <= MAX_FANOUT,
                 f"{len(reached)} of {len(scan_flops)} shift enables on a tree of {len(seen)} nets, "
                 f"largest fan-out {widest} (limit {MAX_FANOUT})")


def check_layers(report, settings, placed):
    problems = []
    top = LAYERS.index("Metal5")
    for key in ("signal_layers", "clock_layers"):
        low, _, high = settings[key].partition("-")
        if low not in LAYERS or high not in LAYERS:
            problems.append(f"{key} {settings[key]} names no layer range")
        elif LAYERS.index(high) > top:
            problems.append(f"{key} {settings[key]} reaches above Metal5")
    if settings["top_signal_layer"] != "Metal5":
        problems.append(f"top_signal_layer is {settings['top_signal_layer']}")
    if "TopMetal2" in placed["layers_used"]:
        problems.append("a shape on TopMetal2")
    report.check("routing layers", not problems,
                 "; ".join(problems) or f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}, "
                                        "nothing on TopMetal2")


def main():
    parser = argparse.ArgumentParser(
        description="Floorplan and scan targets of the placed design. Exit status 1 on a miss, 2 if it cannot run.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    args = parser.parse_args()
    try:
        for path in (args.settings, args.floorplan, args.placed):
            if not os.path.isfile(path):
                raise CannotRun(f"{path} is missing")
        settings = read_settings(args.settings)
        kit = settings["kit"] + "/libs.ref/sg13g2_sram/lef/"
        macros = read_lef([settings["tech_lef"], settings["cell_lef"],
                           kit + settings["pulse_buffer_master"] + ".lef",
                           kit + settings["prototype_master"] + ".lef"])
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        report = Report()
        check_die(report, settings, floorplan)
        check_utilization(report, settings, floorplan, macros)
        check_macros(report, settings, placed, macros)
        check_pins(report, placed)
        check_chains(report, settings, placed, macros)
        check_scan_enable(report, placed, macros)
        check_layers(report, settings, placed)
    except (CannotRun, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL check_floorplan could not run: {error}")
        return 2
    print("check_floorplan: " + ("FAILED" if report.failed else "passed"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
