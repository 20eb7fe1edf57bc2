#!/usr/bin/env python3
"""Spare map of a routed layout: every spare group's place, cells and nearest unit, the counts by unit and kind,
and the distance from every register to its nearest group. It fails when a spare of the floorplan is missing,
moved, turned or resized in the routed layout, when a new spare appears, when a spare input is not held by a
tie cell of its own group or a tie net has too many loads, when a spare output drives anything, or when a
register lies farther from a group than the specification allows. Exit status 1 on a miss, 2 if it cannot run."""
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

TIE_FANOUT = 8
FANOUT_LIMIT = 8
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)")
REGISTER_DISTANCE_UM = 200.0
REGISTER = re.compile(r"sg13g2_s?dfr")
GROUP = re.compile(r"^(?P<group>\w+?_g\d{3})_")

# units by register name, first match wins
UNITS = [
    (r"u_packet_port\.", "packet port"),
    (r"u_rebuild\.", "rebuild engine"),
    (r"u_peak_detector\.", "peak detector"),
    (r"u_scaler\.", "scaler"),
    (r"u_allocator\.", "allocator"),
    (r"g_gen\[(\d+)\]\.u_generator\.", "generator {0}"),
    (r"g_gen\[(\d+)\]\.u_pulse_buffer\.", "pulse buffer {0}"),
    (r"u_reduction\.", "reduction"),
    (r"u_delay_line\.", "delay line"),
    (r"u_prototype_store\.", "prototype store"),
    (r"u_reset_sync\.", "reset"),
    (r"cout_", "output stage"),
    (r"cin_", "input stage"),
    (r"", "top"),
]


def unit_of(name):
    for pattern, unit in UNITS:
        match = re.match(pattern, name)
        if match:
            return unit.format(*match.groups())
    return "top"


def clean(name):
    return name.replace("\\", "")


def spares_of(design, prefix):
    return {clean(name): component for name, component in design["components"].items()
            if clean(name).startswith(prefix)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF written by the floorplan stage")
    parser.add_argument("--final", required=True, help="routed DEF")
    parser.add_argument("--out", help="spare map to write (reStructuredText)")
    parser.add_argument("--source", default="", help="what the layout is a build of, for the map's header")
    args = parser.parse_args()
    try:
        for path in (args.settings, args.floorplan, args.final):
            if not os.path.isfile(path):
                raise check_floorplan.CannotRun(f"{path} is missing")
        settings = check_floorplan.read_settings(args.settings)
        prefix = settings["spare_prefix"]
        kit = settings["kit"] + "/libs.ref/sg13g2_sram/lef/"
        macros = check_floorplan.read_lef([settings["tech_lef"], settings["cell_lef"],
                                           kit + settings["pulse_buffer_master"] + ".lef",
                                           kit + settings["prototype_master"] + ".lef"])
        floorplan = check_floorplan.read_def(args.floorplan)
        final = check_floorplan.read_def(args.final)
        problems, lines = measure(prefix, macros, floorplan, final, args.source)
    except (check_floorplan.CannotRun, OSError, KeyError, ValueError, IndexError) as error:
        print(f"spare-map: FAIL (could not run: {error})")
        return 2
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for problem in problems:
        print(f"FAIL {problem}")
    summary = [line for line in lines if line.startswith("Summary: ")]
    print(f"spare-map: {'FAIL' if problems else 'PASS'} ({summary[0][9:] if summary else 'no summary'})")
    return 1 if problems else 0


def measure(prefix, macros, floorplan, final, source):
    dbu = final["dbu"]
    planned = spares_of(floorplan, prefix)
    built = spares_of(final, prefix)
    if not planned:
        raise check_floorplan.CannotRun(f"the floorplan holds no cell named {prefix}*")
    problems = []

    # the same spares, masters, places and orientations as on the floorplan
    missing = sorted(set(planned) - set(built))
    added = sorted(set(built) - set(planned))
    changed = sorted(name for name in set(planned) & set(built)
                     if (planned[name]["master"], planned[name]["place"]) != (built[name]["master"], built[name]["place"]))
    if missing:
        problems.append(f"{len(missing)} spares of the floorplan are missing, such as {missing[0]}")
    if added:
        problems.append(f"{len(added)} spares are not on the floorplan, such as {added[0]}")
    for name in changed[:3]:
        before, after = planned[name], built[name]
        problems.append(f"{name} was {before['master']} at {before['place']}, now {after['master']} at {after['place']}")
    if len(changed) > 3:
        problems.append(f"{len(changed)} spares moved, turned or resized in all")

    # connections: inputs on a tie net of the own group, tie nets within the fanout, outputs open
    pins_of = {}
    for net, connections in final["nets"].items():
        for component, pin in connections:
            pins_of.setdefault(clean(component), {})[pin] = net
    net_loads = {net: [(clean(c), p) for c, p in connections] for net, connections in final["nets"].items()}
    open_inputs, foreign, driving, crowded = [], [], [], []
    free_ties = {}
    for name, component in sorted(built.items()):
        group = GROUP.match(name).group("group") if GROUP.match(name) else None
        pins = macros.get(component["master"], {}).get("pins", {})
        if not pins:
            raise check_floorplan.CannotRun(f"no LEF pins for {component['master']}")
        for pin, direction in pins.items():
            if pin in ("VDD", "VSS"):
                continue
            net = pins_of.get(name, {}).get(pin)
            if direction == "INPUT":
                if net is None:
                    open_inputs.append(f"{name}/{pin}")
                    continue
                drivers = [c for c, p in net_loads[net] if c != name and c.startswith(prefix) and p.startswith("L_")]
                if len(drivers) != 1 or group is None or not drivers[0].startswith(group + "_"):
                    foreign.append(f"{name}/{pin}")
            elif direction == "OUTPUT" and net is not None:
                loads = [c for c, p in net_loads[net] if c != name]
                if component["master"].startswith("sg13g2_tie"):
                    kind = "high" if component["master"] == "sg13g2_tiehi" else "low"
                    free_ties.setdefault(group, {"high": 0, "low": 0})[kind] += max(0, TIE_FANOUT - len(loads))
                    if len(loads) > TIE_FANOUT:
                        crowded.append(f"{net} ({len(loads)} loads)")
                    outside = [c for c in loads if group is None or not c.startswith(group + "_")]
                    if outside:
                        foreign.append(f"{net} reaches {outside[0]}")
                elif loads:
                    driving.append(f"{name}/{pin}")
    for label, items in (("spare inputs are open", open_inputs),
                         ("spare pins are not held by a tie cell of their own group", foreign),
                         (f"tie nets have over {TIE_FANOUT} loads", crowded),
                         ("spare outputs drive a net", driving)):
        if items:
            problems.append(f"{len(items)} {label}, such as {items[0]}")

    # groups: place, cells, centre
    groups = {}
    for name, component in built.items():
        match = GROUP.match(name)
        if not match:
            problems.append(f"{name} names no group")
            continue
        box, _ = check_floorplan.component_box(component, macros, dbu)
        entry = groups.setdefault(match.group("group"), {"box": list(box), "cells": 0, "ties": 0, "area": 0.0})
        entry["box"] = [min(entry["box"][0], box[0]), min(entry["box"][1], box[1]),
                        max(entry["box"][2], box[2]), max(entry["box"][3], box[3])]
        entry["cells"] += 1
        entry["ties"] += component["master"].startswith("sg13g2_tie")
        width, height = macros[component["master"]]["size"]
        entry["area"] += width * height
    for entry in groups.values():
        entry["x"] = (entry["box"][0] + entry["box"][2]) / 2 / dbu
        entry["y"] = (entry["box"][1] + entry["box"][3]) / 2 / dbu

    # registers of the function, each to its nearest group
    registers = []
    for name, component in final["components"].items():
        name = clean(name)
        if name.startswith(prefix) or not REGISTER.match(component["master"]):
            continue
        box, _ = check_floorplan.component_box(component, macros, dbu)
        registers.append((name, (box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu))
    if not registers:
        raise check_floorplan.CannotRun("the routed layout holds no register")
    centres = sorted(groups.items())
    by_unit = {}
    farthest = (0.0, None, None)
    nearest_register = {}
    for name, x, y in registers:
        distance, group = min((math.hypot(x - entry["x"], y - entry["y"]), group) for group, entry in centres)
        unit = unit_of(name)
        stats = by_unit.setdefault(unit, {"registers": 0, "worst": 0.0, "sum": 0.0, "groups": 0})
        stats["registers"] += 1
        stats["sum"] += distance
        stats["worst"] = max(stats["worst"], distance)
        if distance > farthest[0]:
            farthest = (distance, name, group)
        for key, entry in centres:
            near = math.hypot(x - entry["x"], y - entry["y"])
            if key not in nearest_register or near < nearest_register[key][0]:
                nearest_register[key] = (near, unit)
    for group, (distance, unit) in nearest_register.items():
        groups[group]["unit"] = unit
        groups[group]["unit_distance"] = distance
        by_unit.setdefault(unit, {"registers": 0, "worst": 0.0, "sum": 0.0, "groups": 0})["groups"] += 1
    if farthest[0] > REGISTER_DISTANCE_UM:
        problems.append(f"register {farthest[1]} lies {farthest[0]:.0f} um from its nearest group {farthest[2]}, "
                        f"over {REGISTER_DISTANCE_UM:.0f} um")

    # where a fix can take a clock and a reset for a spare flop: an ungated leaf net of the register tree and a
    # reset net, each with a free load under the fanout limit
    taps = fix_taps(final, macros, prefix, dbu)
    for group, entry in groups.items():
        for kind in ("clock", "reset"):
            entry[kind] = min((math.hypot(x - entry["x"], y - entry["y"]) for x, y in taps[kind]), default=None)
        entry["gated"] = min(((math.hypot(x - entry["x"], y - entry["y"]), unit) for x, y, unit in taps["gated"]),
                             default=None)
    if not taps["clock"] or not taps["reset"]:
        problems.append(f"no {'clock leaf' if not taps['clock'] else 'reset net'} with a free load anywhere")

    # spare cells by kind
    kinds = {}
    for component in built.values():
        master = component["master"]
        width, height = macros[master]["size"]
        entry = kinds.setdefault(master, [0, 0.0])
        entry[0] += 1
        entry[1] += width * height
    area = sum(entry[1] for entry in kinds.values())
    function_cells = sum(1 for name, component in final["components"].items()
                         if not clean(name).startswith(prefix) and not component["master"].startswith("sg13g2_fill")
                         and not check_floorplan.is_block(component["master"], macros))

    lines = [
        "Spare map",
        "=========",
        "",
        f"Generated by scripts/spare_map.py (make spare-map) from the routed layout{' of ' + source if source else ''};",
        "do not edit. Places are the centre of each group in um. A group's nearest unit is the unit of the",
        "register nearest its centre. A clock leaf is the nearest register on a leaf net with fewer than",
        f"{FANOUT_LIMIT} loads, of the ungated register tree or behind a clock gate (named by its unit), where a fix",
        "can clock a spare flop; a gated leaf serves only a register that its gate covers. The reset net is",
        f"the nearest register on a reset net with fewer than {FANOUT_LIMIT} loads. Arrival and skew are left to",
        "timing.",
        "",
        f"Summary: {len(groups)} groups, {len(built)} spare cells ({sum(e['ties'] for e in groups.values())} tie "
        f"cells), {area:.0f} um2; {function_cells} placed cells of the function besides fill and macros; every register within "
        f"{farthest[0]:.0f} um of a group (limit {REGISTER_DISTANCE_UM:.0f} um)",
        "",
        "Spare cells by kind",
        "-------------------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - cell",
        "     - count",
        "     - area (um2)",
    ]
    for master, (count, kind_area) in sorted(kinds.items()):
        lines += [f"   * - ``{master}``", f"     - {count}", f"     - {kind_area:.1f}"]
    lines += [f"   * - all", f"     - {len(built)}", f"     - {area:.1f}", ""]
    lines += ["Registers and groups by unit", "----------------------------", "",
              "The distance is from a register's centre to the nearest group's centre.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - unit", "     - registers", "     - groups nearest", "     - mean distance (um)",
              "     - largest distance (um)"]
    for unit, stats in sorted(by_unit.items()):
        mean = stats["sum"] / stats["registers"] if stats["registers"] else 0.0
        lines += [f"   * - {unit}", f"     - {stats['registers']}", f"     - {stats['groups']}",
                  f"     - {mean:.0f}", f"     - {stats['worst']:.0f}"]
    lines += ["", "Groups", "------", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - group", "     - x", "     - y", "     - cells", "     - tie cells", "     - area (um2)",
              "     - nearest unit", "     - free tie loads (high, low)", "     - ungated clock leaf (um)",
              "     - gated clock leaf (um, gate's unit)", "     - reset net (um)"]
    for group, entry in sorted(groups.items()):
        lines += [f"   * - {group}", f"     - {entry['x']:.1f}", f"     - {entry['y']:.1f}", f"     - {entry['cells']}",
                  f"     - {entry['ties']}", f"     - {entry['area']:.1f}",
                  f"     - {entry.get('unit', '-')} ({entry.get('unit_distance', 0.0):.0f} um)",
                  f"     - {free_ties.get(group, {}).get('high', 0)}, {free_ties.get(group, {}).get('low', 0)}",
                  f"     - {entry['clock']:.0f}" if entry["clock"] is not None else "     - none",
                  f"     - {entry['gated'][0]:.0f} ({entry['gated'][1]})" if entry["gated"] else "     - none",
                  f"     - {entry['reset']:.0f}" if entry["reset"] is not None else "     - none"]
    return problems, lines


def fix_taps(final, macros, prefix, dbu):
    """Registers on leaf nets of the ungated register tree, and on reset nets, whose net has a free load."""
    components = {clean(name): component for name, component in final["components"].items()}
    driver_of, loads_of = {}, {}
    for net, connections in final["nets"].items():
        for component, pin in connections:
            component = clean(component)
            if component == "PIN":
                if pin == "clk":
                    driver_of[net] = ("PIN", pin)
                continue
            direction = macros.get(components[component]["master"], {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                driver_of[net] = (component, pin)
            else:
                loads_of.setdefault(net, []).append((component, pin))
    input_net = {}
    for net, connections in final["nets"].items():
        for component, pin in connections:
            component = clean(component)
            if component != "PIN" and pin in ("A", "CLK") and component in components:
                input_net.setdefault(component, {})[pin] = net

    def root(net):
        """'clk' for a net of the ungated tree, the gate's name behind a clock gate, None off the tree."""
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = driver_of.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return "clk"
            if CLOCK_GATE.match(components[driver[0]]["master"]):
                return driver[0]
            net = input_net.get(driver[0], {}).get("A")
            if net is None:
                return None
        return None

    def place(component):
        box, _ = check_floorplan.component_box(components[component], macros, dbu)
        return (box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu

    taps = {"clock": [], "gated": [], "reset": []}
    for net, loads in loads_of.items():
        if len(loads) >= FANOUT_LIMIT:
            continue
        registers = [c for c, p in loads if not c.startswith(prefix) and REGISTER.match(components[c]["master"])]
        if not registers:
            continue
        pins = {p for c, p in loads}
        source = root(net) if pins == {"CLK"} else None
        if source == "clk":
            taps["clock"] += [place(c) for c in registers]
        elif source is not None:
            taps["gated"] += [place(c) + (unit_of(source),) for c in registers]
        elif "RESET_B" in pins:
            taps["reset"] += [place(c) for c, p in loads if p == "RESET_B" and c in registers]
    return taps


if __name__ == "__main__":
    sys.exit(main())
