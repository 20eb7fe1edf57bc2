#!/usr/bin/env python3

import argparse
import re
import sys
import textwrap

PATH_COUNT = 10
COLUMNS = [
    "rank", "group", "slack_ns", "start", "end", "arrival_ns", "required_ns", "launch_clock_ns",
    "capture_clock_ns", "cells", "buffers", "length_um", "span_um", "cell_delay_ns", "wire_delay_ns",
    "start_delay_ns", "wire_cap_pf", "max_fanout", "longest_hop_um", "longest_hop_delay_ns",
    "longest_hop_fanout", "longest_hop_driver_ns", "unannotated_points",
]
CORNERS = {"slow": "The slow corner (1.08 V, 125 C)", "fast": "The fast corner (1.32 V, -40 C)"}

# first level of the hierarchy, as instantiated in rtl/cfr.v
UNITS = {
    "u_packet_port": "packet port",
    "u_rebuild": "rebuild engine",
    "u_prototype_store": "prototype store",
    "u_peak_detector": "peak detector",
    "u_scaler": "scaler",
    "u_allocator": "allocator",
    "u_delay_line": "delay line",
    "u_reduction": "reduction",
    "u_reset_sync": "reset synchronizer",
}
GENERATOR_UNITS = {"u_generator": "generator", "u_pulse_buffer": "pulse buffer"}

# outputs that the RTL leaves open on purpose
OPEN_OUTPUTS = {
    ("RM_IHPSG13_2P_1024x32_c2_bm_bist", "A_DOUT"): "the read data of port A, through which the pulse buffers and the "
                                                    "delay line are only written",
}
DRIVER_FIELDS = ["pin", "cell", "net", "loads", "wire_um", "touching"]
DRIVER_CLASSES = {
    "unloaded": "outputs whose net has no load",
    "abutted": "nets with no routed wire whose every load pin touches the driver pin",
    "one point": "nets that the router joined at one point, with no wire length",
}


class CannotRun(Exception):
    pass


def read_table(path):
    meta = {}
    rows = []
    ended = False
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines:
        raise CannotRun(f"{path} is empty")
    for number, line in enumerate(lines, 1):
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            if key == "end":
                ended = True
            meta.setdefault(key, []).append(value)
        elif line.split("\t") == COLUMNS:
            continue
        else:
            fields = line.split("\t")
            if len(fields) != len(COLUMNS):
                raise CannotRun(f"{path}:{number}: {len(fields)} fields where {len(COLUMNS)} were due")
            row = dict(zip(COLUMNS, fields))
            for key in COLUMNS:
                if key in ("group", "start", "end"):
                    continue
                if row[key] != "-":
                    try:
                        row[key] = float(row[key])
                    except ValueError:
                        raise CannotRun(f"{path}:{number}: {key} is {row[key]!r}, not a number")
            rows.append(row)
    for key in ("layout", "corner", "mode", "check", "period_ns", "unannotated_drivers"):
        if key not in meta:
            raise CannotRun(f"{path} has no '# {key}' line")
    drivers = []
    for entry in meta.get("unannotated_driver", []):
        fields = entry.split("\t")
        if len(fields) != len(DRIVER_FIELDS):
            raise CannotRun(f"{path}: unannotated driver line {entry!r} has {len(fields)} fields, "
                            f"{len(DRIVER_FIELDS)} were due")
        drivers.append(dict(zip(DRIVER_FIELDS, fields)))
    count = int(meta["unannotated_drivers"][0].partition(" of ")[0])
    if len(drivers) != count:
        raise CannotRun(f"{path} lists {len(drivers)} unannotated drivers and counts {count}")
    meta["drivers"] = drivers
    if not ended or len(rows) != PATH_COUNT:
        raise CannotRun(f"{path} holds {len(rows)} paths and {'an' if ended else 'no'} end line, {PATH_COUNT} were due")
    return meta, rows


def unit(pin, end):
    """Unit name and generator index of a start or end point."""
    if "/" not in pin:
        return ("output port" if end else "input port"), None
    instance = pin.rsplit("/", 1)[0]
    if "." not in instance:
        return "top-level registers", None
    match = re.match(r"g_gen\[(\d+)\]\.(\w+)\.", instance)
    if match:
        if match.group(2) not in GENERATOR_UNITS:
            raise CannotRun(f"no unit known for {pin}")
        return GENERATOR_UNITS[match.group(2)], int(match.group(1))
    first = instance.split(".")[0]
    if first not in UNITS:
        raise CannotRun(f"no unit known for {pin}")
    return UNITS[first], None


def driver_class(driver):
    """Why a driver has no extracted wire, or CannotRun where none of the classes explains it."""
    loads = int(driver["loads"])
    wire = driver["wire_um"]
    if loads == 0:
        return "unloaded"
    if wire == "-" and driver["touching"] == "1":
        return "abutted"
    if wire != "-" and float(wire) == 0:
        return "one point"
    routed = "no routed wire" if wire == "-" else f"{float(wire):,.2f} um of routed wire"
    raise CannotRun(f"driver {driver['pin']} ({driver['cell']}) on net {driver['net']} has {loads} loads and "
                    f"{routed} but no extracted parasitics, which no class of driver explains")


def drivers_paragraph(meta, rows, earlier):
    """The drivers without extracted wire by class, and whether a listed path passes through one."""
    drivers = meta["drivers"]
    through = [row for row in rows if row["unannotated_points"] > 0]
    if through:
        ranks = ", ".join(str(int(row["rank"])) for row in through)
        on_paths = (f"The paths ranked {ranks} pass through one of them, so their wire delay on that net "
                    "is not counted.")
    else:
        on_paths = "No listed path passes through one of them."
    count, _, total = meta["unannotated_drivers"][0].partition(" of ")
    if not drivers:
        return f"Every one of the {int(total):,} drivers had extracted wire."
    for other_meta in earlier:
        if other_meta["drivers"] == drivers:
            return f"The same {int(count):,} of {int(total):,} drivers had no extracted wire. {on_paths}"
    classes = {}
    for driver in drivers:
        classes.setdefault(driver_class(driver), []).append(driver)
    text = [f"{int(count):,} of {int(total):,} drivers had no extracted wire."]
    for name, members in sorted(classes.items(), key=lambda item: -len(item[1])):
        cells = {}
        for driver in members:
            key = (driver["cell"], re.sub(r"\[\d+\]$", "", driver["pin"].rsplit("/", 1)[-1]))
            cells.setdefault(key, []).append(driver)
        where = []
        for (cell, pin), group in sorted(cells.items(), key=lambda item: -len(item[1])):
            instances = len({driver["pin"].rsplit("/", 1)[0] for driver in group})
            described = OPEN_OUTPUTS.get((cell, pin)) if name == "unloaded" else None
            where.append((f"{len(group):,} on " if len(cells) > 1 else "")
                         + f"pin ``{pin}`` of {instances} {'instances' if instances > 1 else 'instance'} of ``{cell}``"
                         + (f", {described}" if described else ""))
        share = "All of them" if len(classes) == 1 else f"{len(members):,}"
        shown = members[:1] + members[-1:] if len(members) > 1 else members
        examples = " and ".join(f"``{driver['net']}`` from ``{driver['pin']}``" for driver in shown)
        text.append(f"{share} are {DRIVER_CLASSES[name]}, on {'; '.join(where)}. "
                    f"{'Examples are' if len(members) > 1 else 'It is'} {examples}.")
    if set(classes) == {"unloaded"}:
        text.append("With no load these nets carry no timing path, so no wire delay is missing from any path.")
    text.append(on_paths)
    return " ".join(text)


def named(kind, index):
    return kind if index is None else f"{kind} {index}"


def pair(start, end):
    """Unit pair of a path, with generator indices shown as k (the same) or j and k (different)."""
    (start_kind, start_index), (end_kind, end_index) = start, end
    if start_index is not None and end_index is not None:
        if start_index == end_index:
            return f"{start_kind} k to {end_kind} k"
        return f"{start_kind} j to {end_kind} k"
    start_name = start_kind if start_index is None else f"{start_kind} k"
    end_name = end_kind if end_index is None else f"{end_kind} k"
    return f"{start_name} to {end_name}"


def grouped(rows):
    groups = {}
    for row in rows:
        row["start_unit"] = unit(row["start"], False)
        row["end_unit"] = unit(row["end"], True)
        groups.setdefault(pair(row["start_unit"], row["end_unit"]), []).append(row)
    ordered = sorted(groups.items(), key=lambda item: min(row["slack_ns"] for row in item[1]))
    return [(name, sorted(members, key=lambda row: row["slack_ns"])) for name, members in ordered]


def wrapped(text):
    return textwrap.fill(text, 79, break_long_words=False, break_on_hyphens=False)


def signed(value):
    return f"{value:+.3f}"


def plain(value):
    return "-" if value == "-" else f"{value:.3f}"


def table_rst(groups):
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - unit pair",
        "     - units",
        "     - slack (ns)",
        "     - start point",
        "     - end point",
        "     - data arrival (ns)",
        "     - launching clock (ns)",
        "     - capturing clock (ns)",
        "     - cells",
        "     - length (um)",
    ]
    for name, members in groups:
        for position, row in enumerate(members):
            units = f"{named(*row['start_unit'])} to {named(*row['end_unit'])}"
            lines += [
                f"   * - {name if position == 0 else ''}".rstrip(),
                f"     - {units}",
                f"     - {signed(row['slack_ns'])}",
                f"     - ``{row['start']}``",
                f"     - ``{row['end']}``",
                f"     - {plain(row['arrival_ns'])}",
                f"     - {plain(row['launch_clock_ns'])}",
                f"     - {plain(row['capture_clock_ns'])}",
                f"     - {int(row['cells'])} ({int(row['buffers'])})",
                f"     - {row['length_um']:,.0f}",
            ]
    return lines


def register_name(pin):
    """Register base name of a pin, without hierarchy, bit index and cell suffix."""
    if "/" not in pin:
        return re.sub(r"\[\d+\]$", "", pin)
    instance = pin.rsplit("/", 1)[0].split("$")[0]
    return re.sub(r"\[\d+\]$", "", instance.split(".")[-1])


def setup_paragraph(groups, period):
    """What the worst setup group spends its cycle on, and what would move it."""
    name, members = groups[0]
    worst = members[0]
    launch = worst["launch_clock_ns"]
    from_clock = worst["arrival_ns"] - launch if launch != "-" else worst["arrival_ns"]
    start_delay = worst["start_delay_ns"]
    cell_share = worst["cell_delay_ns"] / from_clock
    limit_mhz = 1e3 / (period - worst["slack_ns"])
    count = len(members)
    text = [
        f"The worst setup group is {name}, with {count} of the {PATH_COUNT} paths "
        f"({signed(members[0]['slack_ns'])} to {signed(members[-1]['slack_ns'])} ns). "
        f"Its worst path runs from ``{register_name(worst['start'])}`` to ``{register_name(worst['end'])}`` "
        f"in {named(*worst['end_unit'])}, and on its own it would limit the clock to about {limit_mhz:.1f} MHz "
        f"against the specification's {1e3 / period:.0f} MHz."
    ]
    budget = (f"Of its {from_clock:.3f} ns from the launching clock pin to the end point, "
              f"{worst['cell_delay_ns']:.3f} ns is spent in {int(worst['cells'])} cells "
              f"({int(worst['buffers'])} of them buffers, inverters or delay cells)")
    if start_delay != "-":
        budget += f", {start_delay:.3f} ns in the start register's clock to output"
    budget += (f", and {worst['wire_delay_ns']:.3f} ns on the wires themselves, although their "
               f"{worst['wire_cap_pf']:.3f} pF also slows the cells that drive them.")
    text.append(budget)
    text.append(
        f"The start and end pins lie {worst['span_um']:,.0f} um apart and the path covers "
        f"{worst['length_um']:,.0f} um. Its longest wire, {worst['longest_hop_um']:,.0f} um to a fanout of "
        f"{int(worst['longest_hop_fanout'])}, follows a driver that takes {worst['longest_hop_driver_ns']:.3f} ns, "
        f"and no net on it drives more than {int(worst['max_fanout'])} loads."
    )
    if start_delay != "-" and start_delay >= 0.5 * from_clock:
        text.append(
            f"Most of the delay is the start's own clock to output ({start_delay:.3f} ns), which is a macro's "
            "read and no change of the logic or the wires shortens. Only an earlier clock at the macro, within "
            "its lead window, gives the path more time."
        )
    elif cell_share >= 0.8 and worst["longest_hop_um"] < 400:
        text.append(
            "The delay is logic depth, not distance, so a faster clock needs the logic between these two "
            "registers cut by a further register stage or built with fewer levels. Moving cells or "
            "rebuffering would gain little."
        )
    elif worst["longest_hop_um"] >= 400:
        text.append(
            "A large part of the delay rides on the long wire, so a faster clock would first need the start "
            "register or the logic placed nearer its loads, or a register stage on the wire. The logic depth "
            "comes next."
        )
    else:
        text.append(
            "Neither the logic nor the wires dominate, so a faster clock needs both fewer levels and shorter "
            "wires on this path."
        )
    if len(groups) > 1:
        next_name, next_members = groups[1]
        second = next_members[0]
        text.append(
            f"The next group, {next_name}, follows at {signed(second['slack_ns'])} ns with "
            f"{int(second['cells'])} cells over {second['length_um']:,.0f} um, its longest wire "
            f"{second['longest_hop_um']:,.0f} um after a {second['longest_hop_driver_ns']:.3f} ns driver."
        )
    return " ".join(text)


def hold_paragraph(meta, groups, earlier):
    rows = [row for _, members in groups for row in members]
    scan = [row for row in rows if row["end"].endswith("/SCD")]
    text = []
    if scan:
        direct = [row for row in scan if row["cells"] == 0]
        share = f"All {len(rows)}" if len(scan) == len(rows) else f"{len(scan)} of the {len(rows)}"
        text.append(f"{share} end points are scan data pins (``SCD``)")
        if len(direct) == len(scan):
            text[-1] += (", each fed straight from the previous flop of its chain over at most "
                         f"{max(row['length_um'] for row in scan):,.0f} um of wire.")
        else:
            text[-1] += "."
    lags = [row["capture_clock_ns"] - row["launch_clock_ns"] for row in rows if row["launch_clock_ns"] != "-"]
    if lags:
        text.append(f"The capturing clock arrives {min(lags):.3f} to {max(lags):.3f} ns after the launching one.")
    read = sum(1 for row in rows if re.search(r"\.u_(pulse_buffer|sram)\.read_data\[", row["end"]))
    if read:
        text.append(f"The end points include {read} SRAM read registers, whose clock the flow delays on purpose "
                    "behind their macro's clock pins.")
    for other_meta, other_rows in earlier:
        ends = {(row["start"], row["end"]): row["slack_ns"] for row in other_rows}
        if set(ends) == {(row["start"], row["end"]) for row in rows} and all(
                abs(ends[(row["start"], row["end"])] - row["slack_ns"]) < 0.001 for row in rows):
            text.append(f"These are the paths of ``{other_meta['mode'][0]}``, with slacks within 1 ps.")
            break
    if "worst_other_hold" in meta:
        slack, start, end, count = meta["worst_other_hold"][0].split("\t")
        text.append(f"The worst hold path to any of the other {int(count):,} end points (the data and reset "
                    f"pins of registers and SRAMs, and the output ports) has {signed(float(slack))} ns, from ``{start}`` to ``{end}``.")
    return " ".join(text)


def layout_line(meta):
    described = []
    for entry in meta["layout"]:
        path, size, day, time = entry.split(" ")
        described.append(f"``{path}`` ({int(size):,} bytes, written {day} {time} UTC)")
    return " and ".join(described)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", action="append", required=True, help="table written by worst_paths.tcl")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        tables = [read_table(path) for path in args.table]
        layouts = {tuple(meta["layout"]) for meta, _ in tables}
        if len(layouts) != 1:
            raise CannotRun("the tables come from different layouts")
        setup = [(meta, rows) for meta, rows in tables if meta["check"][0] == "setup"]
        if not setup:
            raise CannotRun("no setup table")

        first_meta = tables[0][0]
        lines = ["Worst paths", "===========", ""]
        lines += [wrapped(
            "This record is generated by ``make worst-paths`` (``scripts/worst_paths.tcl`` in the layout tool, "
            "then ``scripts/worst_paths.py``) and is rewritten whole each time. It lists the worst paths of "
            f"the routed layout in {layout_line(first_meta)}, with the parasitics that the flow extracted after "
            f"its last repair. It was made at commit {args.commit}."), ""]
        lines += [wrapped(
            "Each table comes from its own session of the layout tool, with the Liberty of one corner, the "
            "constraints in one mode, propagated clocks and the extracted wires. The constraints' 5% derates "
            "and their setup and hold uncertainties apply. The flow extracts once, so the same parasitics are "
            "read at both corners, whereas sign-off extracts its own for each corner and its slacks differ "
            "from these. Paths end at distinct end points, the worst path to each."), ""]
        lines += [wrapped(
            "Times are in ns. The data arrival counts from the launching clock edge. A clock arrival is the "
            "latency from its edge to the register's clock pin, or, for a port, to the register pin that "
            "the port's external delay refers to. Cells are those between the start and end point, with the "
            "buffers, inverters and delay cells among them in parentheses. The length adds the Manhattan "
            "distance of every wire between successive pins of the path, so it is shorter than the routed "
            "wire. In a unit pair, k stands for the same generator index at both ends and j for another."), ""]
        earlier = []
        earlier_drivers = []
        for meta, rows in tables:
            corner = meta["corner"][0]
            mode = meta["mode"][0]
            check = meta["check"][0]
            groups = grouped(rows)
            title = f"{check.capitalize()} at the {corner} corner, ``{mode}``"
            lines += [title, "-" * len(title), ""]
            lines.append(wrapped(
                f"{CORNERS[corner]} in mode ``{mode}`` (clock period {float(meta['period_ns'][0]):.3f} ns). "
                f"{drivers_paragraph(meta, rows, earlier_drivers)}"
            ))
            earlier_drivers.append(meta)
            lines.append("")
            if check == "setup":
                lines += [wrapped(setup_paragraph(groups, float(meta["period_ns"][0]))), ""]
            else:
                paragraph = hold_paragraph(meta, groups, earlier)
                if paragraph:
                    lines += [wrapped(paragraph), ""]
            lines += table_rst(groups)
            lines.append("")
            if check == "hold":
                earlier.append((meta, rows))

        lines += [
            "Not covered",
            "-----------",
            "",
            wrapped("The typical corner, setup in ``shift`` mode and the paths beyond the ten worst end "
                    "points are not listed. Wire delay here is the delay along the wire alone, while the load of a "
                    "long wire appears in the delay of the cell that drives it. Clock arrivals are read from the "
                    "tool's report to 1 ps."),
            "",
        ]
    except (CannotRun, OSError) as error:
        print(f"worst-paths: FAIL ({error})", file=sys.stderr)
        return 1

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"worst-paths: {len(tables)} tables written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
