#!/usr/bin/env python3

import argparse
import collections
import functools
import json
import math
import os
import re
import sys
import textwrap

TOLERANCE_MW = 0.05
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# units by instance name, first match; a group in the pattern numbers the unit, and top takes the rest
UNITS = [
    ("packet port", r"^u_packet_port\."),
    ("rebuild engine", r"^u_rebuild\."),
    ("peak detector", r"^u_peak_detector\."),
    ("scaler", r"^u_scaler\."),
    ("allocator", r"^u_allocator\."),
    ("generator {}", r"^g_gen\[(\d+)\]\.u_generator\."),
    ("pulse buffers", r"^g_gen\[\d+\]\.u_pulse_buffer\."),
    ("delay line", r"^u_delay_line\."),
    ("prototype store", r"^u_prototype_store\."),
    ("reduction", r"^u_reduction\."),
    ("top", None),
    ("reset", r"^u_reset_sync\."),
]

# classes by cell, first match; flops are split afterwards by their clock and buffers by the clock trace
CELL_CLASSES = [
    ("SRAMs", r"^RM_IHPSG13_"),
    ("clock gates", r"^sg13g2_(slgcp|lgcp)_"),
    ("flops", r"^sg13g2_(s?df|dl[hl])"),
    ("fill and antenna", r"^sg13g2_(fill|decap|antenna|tap)"),
    ("logic and buffers", r"."),
]
CLASS_COLUMNS = ["ungated flops", "gated flops", "SRAMs", "clock tree", "clock gates", "logic and buffers",
                 "fill and antenna"]
UNTRACED_FLOPS = "flops off the clock tree"

# cells that pass the clock on, and the clock pins of the rest
CLOCK_PASSING = r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)"
CLOCK_PASS_INPUT = "A"
GATE_CLOCK_INPUT = "CLK"
GATE_CLOCK_OUTPUT = "GCLK"
FLOP_CLOCK_INPUT = "CLK"
MACRO_CLOCK_INPUTS = ("A_CLK", "B_CLK")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}

# parts of the clock tree other than the gates' subtrees
CLOCK_PARTS = [
    ("trunk", r"^clock_trunk_buffer_\d+$"),
    ("SRAM clock branches", r"^sram_clock_\d+_"),
]

# gates by instance; a group in the pattern numbers the gate
GATES = [
    ("generator {}", r"^g_gen\[(\d+)\]\.u_generator\.u_clock_gate\."),
    ("rebuild engine", r"^u_rebuild\.u_clock_gate\."),
    ("payload", r"^u_packet_port\.u_payload_gate\."),
    ("settings pipe", r"^u_peak_detector\.u_settings_gate\."),
    ("decision", r"^u_scaler\.u_decision_gate\."),
    ("input {}", r"^u_reduction\.g_input\[(\d+)\]\.u_input_gate\."),
    ("read {}", r"^g_gen\[(\d+)\]\.u_pulse_buffer\..*u_read_gate\."),
]

# register groups by flop name, with the gate that the power plan gives them; where the pattern has a group,
# its value divided by the step numbers the group
GROUPS = [
    ("packet port configuration", "payload",
     r"^u_packet_port\.(staged_limits|shadow_threshold|shadow_margin|shadow_holdoff)\[", None),
    ("packet port hop set", "payload", r"^u_packet_port\.(hop_frequency|hop_weight)\[", None),
    ("packet port prototype load", "payload",
     r"^u_packet_port\.(proto_centre|proto_load_addr|proto_load_data)\[", None),
    ("settings pipes", "settings pipe", r"^u_peak_detector\.(threshold_pipe|margin_pipe|holdoff_pipe)\[", None),
    ("detector live pipe", "none", r"^u_peak_detector\.live_pipe\[", None),
    ("scaler wait stages", "decision", r"^u_scaler\.(wait_data|wait_threshold)\[", None),
    ("scaler ratio stage", "decision", r"^u_scaler\.(ratio_product|ratio_length|ratio_data)\[", None),
    ("scaler factor stage", "decision", r"^u_scaler\.(factor|factor_data)\[", None),
    ("scaler coefficient", "decision", r"^u_scaler\.coefficient\[", None),
    ("reduction inputs {}", "input {}", r"^u_reduction\.input_[iq]\[(\d+)\]", 20),
    ("pulse buffer {} read register", "read {}", r"^g_gen\[(\d+)\]\.u_pulse_buffer\.read_data\[", 1),
]
OTHER_FLOPS = "other flops"

# sign-off's split of the power, by the classes above
SIGNOFF_CLASSES = [
    ("sequential_power_mw", "flops", ["ungated flops", "gated flops", UNTRACED_FLOPS]),
    ("clock_power_mw", "clock tree and gates", ["clock tree", "clock gates"]),
    ("macro_power_mw", "SRAMs", ["SRAMs"]),
    ("combinational_power_mw", "logic, buffers, fill and antenna", ["logic and buffers", "fill and antenna"]),
]

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
STATEMENT = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT = re.compile(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$")
CONSTANT = re.compile(r"^\d*'[bBhHdDoO]")


class RecordError(Exception):
    pass


def compiled(table):
    return [(label, re.compile(pattern) if pattern else None) for label, pattern in table]


UNIT_PATTERNS = compiled(UNITS)
CLASS_PATTERNS = compiled(CELL_CLASSES)
PART_PATTERNS = compiled(CLOCK_PARTS)
GATE_PATTERNS = compiled(GATES)
GROUP_PATTERNS = [(label, gate, re.compile(pattern), step) for label, gate, pattern, step in GROUPS]
CLOCK_PASSING_PATTERN = re.compile(CLOCK_PASSING)


def numbered(label, match):
    return label.format(*match.groups()) if match.groups() else label


def order_key(table_labels, label):
    for position, pattern in enumerate(table_labels):
        if label == pattern:
            return (position, 0, label)
        if "{}" in pattern:
            head, tail = pattern.split("{}")
            middle = label[len(head):len(label) - len(tail)] if tail else label[len(head):]
            if label.startswith(head) and label.endswith(tail) and middle.isdigit():
                return (position, int(middle), label)
    return (len(table_labels), 0, label)


def unit_of_name(name):
    if "." not in name:
        return None
    for label, pattern in UNIT_PATTERNS:
        if pattern is not None:
            match = pattern.match(name)
            if match:
                return numbered(label, match)
    return None


@functools.lru_cache(maxsize=None)
def cell_class(cell):
    for label, pattern in CLASS_PATTERNS:
        if pattern.match(cell):
            return label
    return CELL_CLASSES[-1][0]


def gate_label(name):
    for label, pattern in GATE_PATTERNS:
        match = pattern.match(name)
        if match:
            return numbered(label, match)
    return name.rsplit(".u_cell", 1)[0]


def unit_order(label):
    return order_key([label for label, _ in UNITS], label)


# inputs

def read_instances(path):
    rows = []
    seen = set()
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != INSTANCE_COLUMNS:
            raise RecordError(f"{path} line 1: columns {header}, not {INSTANCE_COLUMNS}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1] or not line.endswith("\n"):
                raise RecordError(f"{path} line {number} cannot be read: {line.strip()[:120]!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise RecordError(f"{path} line {number} has a power that is not a number: {line.strip()[:120]!r}")
            if not all(math.isfinite(value) for value in values):
                raise RecordError(f"{path} line {number} has a power that is not finite")
            if fields[0] in seen:
                raise RecordError(f"{path} line {number} repeats instance {fields[0]}")
            seen.add(fields[0])
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise RecordError(f"{path} lists no instance")
    return rows


def read_activity(path):
    activity = {}
    with open(path) as script:
        lines = script.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    number = 0
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach "):
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise RecordError(f"{path} line {number} cannot be read: {line[:120]!r}")
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            raise RecordError(f"{path} line {number} has an activity that is not a number: {line[:120]!r}")
        pin = match.group(1)
        activity[re.sub(r"\\(.)", r"\1", pin) if "\\" in pin else pin] = (rate, duty)
    else:
        raise RecordError(f"{path} ends after line {number} without the block that applies the activities")

    # the block that applies the table closes every brace it opens
    block = "\n".join(lines[number - 1:])
    if block.count("{") != block.count("}") or not block.rstrip().endswith("}"):
        raise RecordError(f"{path} is cut short in the block that applies the activities (line {number} on)")
    return activity


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    instances = {}
    inputs = set()
    outputs = set()
    body = text.split(";")
    if not body[-1].strip() == "endmodule":
        raise RecordError(f"{path} does not end with endmodule")
    for statement in body[1:-1]:
        statement = statement.strip()
        keyword = statement.split(None, 1)[0] if statement else ""
        if keyword in ("wire", ""):
            continue
        if keyword in ("input", "output", "inout"):
            match = PORT.match(statement)
            if not match:
                raise RecordError(f"{path}: port declaration cannot be read: {statement[:120]!r}")
            names = [match.group(4)]
            if match.group(2) is not None:
                high, low = int(match.group(2)), int(match.group(3))
                names = [f"{match.group(4)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            (inputs if keyword == "input" else outputs).update(names)
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise RecordError(f"{path}: statement cannot be read: {statement[:120]!r}")
        pins = []
        for pin, connection in PIN.findall(match.group(3)):
            if connection.startswith("{"):
                nets = [net_name(part) for part in connection[1:-1].split(",")]
            else:
                nets = [net_name(connection)] if connection.strip() else []
            pins.append((pin, [net for net in nets if net and not CONSTANT.match(net)]))
        instances[net_name(match.group(2))] = (match.group(1), pins)
    if not instances:
        raise RecordError(f"{path} holds no instance")
    return instances, inputs, outputs


def read_report(path):
    with open(path) as report:
        try:
            data = json.load(report)
        except json.JSONDecodeError as error:
            raise RecordError(f"{path} cannot be read: {error}")
    figures = data.get("figures", {})
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise RecordError(f"{path} has no power_mw")
    setting = ""
    for item in data.get("checks", {}).get("power", {}).get("items", []):
        match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", item.get("text", ""))
        if match:
            setting = f"the run {match.group(1)} in mode {match.group(2)} at corner {match.group(3)}"
    return figures, setting


# analysis

class Run:
    def __init__(self, folder, name):
        self.folder = folder
        self.name = name
        paths = {key: os.path.join(folder, path) for key, path in [
            ("instances", "power/instances.tsv"), ("activity", "activity/activity.tcl"),
            ("netlist", "layout/final.v"), ("report", "report.json")]}
        missing = [path for path in paths.values() if not os.path.isfile(path)]
        if missing:
            raise RecordError("missing " + ", ".join(missing))

        self.figures, self.setting = read_report(paths["report"])
        rows = read_instances(paths["instances"])
        activity = read_activity(paths["activity"])
        instances, inputs, outputs = read_netlist(paths["netlist"])

        self.power = {row[0]: row[2:] for row in rows}
        self.cell = {row[0]: row[1] for row in rows}
        self.base_class = {name: cell_class(cell) for name, cell in self.cell.items()}
        absent = [name for name in instances if name not in self.power]
        if absent:
            raise RecordError(f"{len(absent)} instances of the netlist have no power, such as {absent[0]}")
        unlisted = [name for name in self.power if name not in instances and
                    self.base_class[name] != "fill and antenna"]
        if unlisted:
            raise RecordError(f"{len(unlisted)} instances with power are not in the netlist, such as {unlisted[0]}")
        for name, (cell, _) in instances.items():
            if cell != self.cell[name]:
                raise RecordError(f"{name} is {cell} in the netlist and {self.cell[name]} in the power table")

        self.trace_clock(instances, inputs)
        self.attribute_units(instances, outputs)
        self.classify()
        self.gate_figures(activity)
        self.group_flops()

    def trace_clock(self, instances, inputs):
        loads = collections.defaultdict(list)
        self.driven = {}
        for name, (cell, pins) in instances.items():
            for pin, nets in pins:
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.driven.setdefault(name, []).append(net)
                    else:
                        loads[net].append((name, pin))
        self.loads = loads
        if "clk" not in inputs:
            raise RecordError("the netlist has no input clk")

        # gate of every clock buffer, flop, gate and macro clock pin below clk
        self.clock_cells = {}
        self.clock_order = []
        self.flop_gate = {}
        self.flop_driver = {}
        self.gate_parent = {}
        self.sink_pins = collections.Counter()
        self.stray = []
        net_driver = {"clk": None}
        stack = [("clk", None)]
        while stack:
            net, gate = stack.pop()
            for name, pin in loads.get(net, []):
                base = self.base_class[name]
                if CLOCK_PASSING_PATTERN.match(self.cell[name]) and pin == CLOCK_PASS_INPUT:
                    self.clock_cells[name] = gate
                    self.clock_order.append(name)
                    for output in self.driven.get(name, []):
                        net_driver[output] = name
                        stack.append((output, gate))
                elif base == "clock gates" and pin == GATE_CLOCK_INPUT:
                    self.gate_parent[name] = gate
                    self.sink_pins[net_driver[net]] += 1
                    for output in self.driven.get(name, []):
                        net_driver[output] = name
                        stack.append((output, name))
                elif base == "flops" and pin == FLOP_CLOCK_INPUT:
                    self.flop_gate[name] = gate
                    self.flop_driver[name] = net_driver[net]
                    self.sink_pins[net_driver[net]] += 1
                elif base == "SRAMs" and pin in MACRO_CLOCK_INPUTS:
                    self.sink_pins[net_driver[net]] += 1
                else:
                    self.stray.append(f"{name}/{pin}")

    def attribute_units(self, instances, outputs):
        self.unit = {}
        derived = []
        for name in self.power:
            unit = unit_of_name(name)
            if unit is None:
                if name in self.clock_cells or (self.base_class[name] == "logic and buffers" and name in instances):
                    derived.append(name)
                    continue
                unit = "top"
            self.unit[name] = unit

        # a clock buffer belongs to the unit of every sink below it, or to top where the sinks lie in several
        below = {}
        for name in reversed(self.clock_order):
            units = set()
            for net in self.driven.get(name, []):
                for load, pin in self.loads.get(net, []):
                    units |= below[load] if load in below else {self.unit.get(load, "top")}
            below[name] = units
            self.unit[name] = next(iter(units)) if len(units) == 1 else "top"

        # logic belongs to the unit that reads most of its outputs, found from the registers back
        port_loads = collections.Counter()
        for port in outputs:
            port_loads[port] += 1
        visiting = set()
        for start in derived:
            if start in self.unit:
                continue
            stack = [start]
            while stack:
                name = stack[-1]
                if name in self.unit:
                    stack.pop()
                    continue
                visiting.add(name)
                waiting = [load for net in self.driven.get(name, []) for load, _ in self.loads.get(net, [])
                           if load not in self.unit and load not in visiting]
                if waiting:
                    stack.extend(dict.fromkeys(waiting))
                    continue
                votes = collections.Counter()
                for net in self.driven.get(name, []):
                    votes["top"] += port_loads[net]
                    for load, _ in self.loads.get(net, []):
                        if load in self.unit:
                            votes[self.unit[load]] += 1
                if votes:
                    most = max(votes.values())
                    self.unit[name] = min((unit for unit, count in votes.items() if count == most), key=unit_order)
                else:
                    self.unit[name] = "top"
                visiting.discard(name)
                stack.pop()

    def classify(self):
        self.klass = {}
        for name, base in self.base_class.items():
            if base == "flops":
                if name not in self.flop_gate:
                    self.klass[name] = UNTRACED_FLOPS
                else:
                    self.klass[name] = "gated flops" if self.flop_gate[name] else "ungated flops"
            elif name in self.clock_cells:
                self.klass[name] = "clock tree"
            else:
                self.klass[name] = base
        self.table = collections.defaultdict(lambda: [0.0, 0])
        for name, values in self.power.items():
            cell = self.table[(self.unit[name], self.klass[name])]
            cell[0] += values[3] * 1e3
            cell[1] += 1
        self.total = sum(values[3] for values in self.power.values()) * 1e3
        self.parts_total = [sum(values[index] for values in self.power.values()) * 1e3 for index in range(3)]

    def clock_part(self, name):
        for label, pattern in PART_PATTERNS:
            if pattern.match(name):
                return label
        gate = self.clock_cells[name]
        return f"under {gate_label(gate)}" if gate else "ungated tree"

    def gate_figures(self, activity):
        if "clk" not in activity:
            raise RecordError("the activity has no entry for clk")
        clock_rate = activity["clk"][0]
        if clock_rate <= 0:
            raise RecordError("the activity gives clk no transitions")
        self.gates = {}
        for gate in self.gate_parent:
            pin = f"{gate}.{GATE_CLOCK_OUTPUT}"
            if pin not in activity:
                raise RecordError(f"the activity has no entry for {pin}")
            flops = [name for name, owner in self.flop_gate.items() if owner == gate]
            leaves = [name for name, owner in self.clock_cells.items() if owner == gate]
            self.gates[gate_label(gate)] = {
                "instance": gate,
                "open": activity[pin][0] / clock_rate,
                "flops": len(flops),
                "flops_mw": sum(self.power[name][3] for name in flops) * 1e3,
                "leaves": len(leaves),
                "leaves_mw": sum(self.power[name][3] for name in leaves) * 1e3,
                "gate_mw": self.power[gate][3] * 1e3,
            }
        untraced = [name for name, base in self.base_class.items() if base == "clock gates"
                    and name not in self.gate_parent]
        if untraced:
            raise RecordError(f"clock gate {untraced[0]} is not on the clock tree")

        self.parts = collections.defaultdict(lambda: [0.0, 0, 0])
        for name in self.clock_cells:
            part = self.parts[self.clock_part(name)]
            part[0] += self.power[name][3] * 1e3
            part[1] += 1
            part[2] += self.sink_pins[name]
        for gate in self.gate_parent:
            part = self.parts["clock gate cells"]
            part[0] += self.power[gate][3] * 1e3
            part[1] += 1
            part[2] += self.sink_pins[gate]

    def group_flops(self):
        self.groups = collections.defaultdict(lambda: {"flops": 0, "gated": 0, "flops_mw": 0.0, "leaf_mw": 0.0})
        self.group_gate = {}
        for name, base in self.base_class.items():
            if base != "flops":
                continue
            label, gate = OTHER_FLOPS, ""
            for pattern_label, pattern_gate, pattern, step in GROUP_PATTERNS:
                match = pattern.match(name)
                if match:
                    if step:
                        index = int(match.group(1)) // step
                        label, gate = pattern_label.format(index), pattern_gate.format(index)
                    else:
                        label, gate = pattern_label, pattern_gate
                    break
            group = self.groups[label]
            self.group_gate[label] = gate
            group["flops"] += 1
            group["gated"] += bool(self.flop_gate.get(name))
            group["flops_mw"] += self.power[name][3] * 1e3
            driver = self.flop_driver.get(name)
            if (driver in self.clock_cells or driver in self.gate_parent) and self.sink_pins[driver]:
                group["leaf_mw"] += self.power[driver][3] * 1e3 / self.sink_pins[driver]


def group_order(label):
    return order_key([label for label, _, _, _ in GROUPS] + [OTHER_FLOPS], label)


def gate_order(label):
    return order_key([label for label, _ in GATES], label)


def part_order(label):
    fixed = [label for label, _ in CLOCK_PARTS] + ["ungated tree", "clock gate cells"]
    if label in fixed:
        return (fixed.index(label), ())
    return (len(fixed), gate_order(label[len("under "):]))


# output

def mw(value):
    return f"{value:.3f}"


def count(value):
    return f"{value:,}"


def change(before, after):
    return f"{after - before:+.3f}"


def rst_table(header, rows, left=1):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).ljust(width) if column < left else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def paragraph(text):
    return textwrap.fill(text, 110, break_on_hyphens=False).split("\n") + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def build_relative(folder):
    project = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))
    build = os.path.realpath(os.path.join(project, "build"))
    real = os.path.realpath(folder)
    if real.startswith(build + os.sep):
        return "build/" + os.path.relpath(real, build)
    return None


def described(run):
    place = build_relative(run.folder)
    return f"{place} ({run.name})" if place else f"the sign-off run of {run.name}"


def classes_of(runs):
    columns = list(CLASS_COLUMNS)
    if any(key[1] == UNTRACED_FLOPS for run in runs for key in run.table):
        columns.insert(2, UNTRACED_FLOPS)
    return columns


def units_of(runs):
    return sorted({key[0] for run in runs for key in run.table}, key=unit_order)


def unit_rows(run, columns, index):
    rows = []
    for unit in units_of([run]):
        values = [run.table[(unit, column)][index] if (unit, column) in run.table else 0 for column in columns]
        rows.append([unit] + values + [sum(values)])
    totals = [sum(row[position] for row in rows) for position in range(1, len(columns) + 2)]
    return rows + [["total"] + totals]


def single_tables(run):
    lines = []
    columns = classes_of([run])
    header = ["unit"] + columns + ["total"]

    lines += heading("Power by unit", "-")
    lines += paragraph(
        "Power in mW by unit and class. Flops are gated where a clock gate lies between them and ``clk``. "
        "The clock tree column holds the buffers and inverters on the clock nets, the trunk and the SRAM "
        "branches among them.")
    lines += rst_table(header, [[row[0]] + [mw(value) for value in row[1:]] for row in unit_rows(run, columns, 0)])
    lines += paragraph("Cells by unit and class.")
    lines += rst_table(header, [[row[0]] + [count(value) for value in row[1:]] for row in unit_rows(run, columns, 1)])

    lines += heading("Register groups", "-")
    lines += paragraph(
        "Flops of the register groups that the clock gates of the power plan take. A flop's leaf share is the "
        "power of the clock buffer or gate that drives its clock pin, divided by the clock pins that it drives.")
    rows = []
    for label in sorted(run.groups, key=group_order):
        group = run.groups[label]
        rows.append([label, run.group_gate[label] or "-", count(group["flops"]), count(group["gated"]),
                     mw(group["flops_mw"]), mw(group["leaf_mw"]), mw(group["flops_mw"] + group["leaf_mw"])])
    totals = [sum(group[key] for group in run.groups.values()) for key in ("flops", "gated", "flops_mw", "leaf_mw")]
    rows.append(["all flops", "", count(totals[0]), count(totals[1]), mw(totals[2]), mw(totals[3]),
                 mw(totals[2] + totals[3])])
    lines += rst_table(["group", "planned gate", "flops", "gated", "flops mW", "leaf share mW", "total mW"], rows)

    lines += heading("Clock gates", "-")
    lines += paragraph(
        "Open fraction is the gated clock's transitions over those of ``clk`` on the workload. The power is that "
        "of the gate cell, of the buffers below it and of the flops that it clocks.")
    rows = []
    for label in sorted(run.gates, key=gate_order):
        gate = run.gates[label]
        rows.append([label, f"{100 * gate['open']:.2f}%", count(gate["flops"]), count(gate["leaves"]),
                     mw(gate["gate_mw"]), mw(gate["leaves_mw"]), mw(gate["flops_mw"])])
    lines += rst_table(["gate", "open", "flops", "buffers", "gate mW", "buffers mW", "flops mW"], rows)

    lines += heading("Clock tree", "-")
    lines += paragraph(
        "The clock tree by part, with the clock pins of flops, gates and macros that each part drives directly.")
    rows = []
    for label in sorted(run.parts, key=part_order):
        power, cells, sinks = run.parts[label]
        rows.append([label, count(cells), count(sinks), mw(power)])
    rows.append(["total", count(sum(part[1] for part in run.parts.values())),
                 count(sum(part[2] for part in run.parts.values())),
                 mw(sum(part[0] for part in run.parts.values()))])
    lines += rst_table(["part", "cells", "clock pins", "mW"], rows)
    return lines


def compare_tables(run, other):
    lines = []
    columns = classes_of([run, other])
    before_name, after_name = other.name, run.name

    lines += heading("Power by unit", "-")
    lines += paragraph(f"Power in mW and cells by unit, before ({before_name}) and after ({after_name}).")
    rows = []
    for unit in units_of([run, other]):
        values = []
        for source in (other, run):
            values.append(sum(source.table[(unit, column)][0] for column in columns if (unit, column) in source.table))
            values.append(sum(source.table[(unit, column)][1] for column in columns if (unit, column) in source.table))
        rows.append([unit, mw(values[0]), mw(values[2]), change(values[0], values[2]), count(values[1]),
                     count(values[3])])
    rows.append(["total", mw(other.total), mw(run.total), change(other.total, run.total),
                 count(len(other.power)), count(len(run.power))])
    lines += rst_table(["unit", "mW before", "mW after", "change", "cells before", "cells after"], rows)

    lines += paragraph("Power in mW and cells by class, before and after.")
    rows = []
    for column in columns:
        before = [sum(value[0] for key, value in other.table.items() if key[1] == column),
                  sum(value[1] for key, value in other.table.items() if key[1] == column)]
        after = [sum(value[0] for key, value in run.table.items() if key[1] == column),
                 sum(value[1] for key, value in run.table.items() if key[1] == column)]
        rows.append([column, mw(before[0]), mw(after[0]), change(before[0], after[0]), count(before[1]),
                     count(after[1])])
    lines += rst_table(["class", "mW before", "mW after", "change", "cells before", "cells after"], rows)

    lines += heading("Register groups", "-")
    lines += paragraph(
        "Flops of the register groups that the clock gates of the power plan take, with each flop's share of the "
        "clock buffer or gate that drives its clock pin, in mW.")
    rows = []
    labels = sorted(set(run.groups) | set(other.groups), key=group_order)
    empty = {"flops": 0, "gated": 0, "flops_mw": 0.0, "leaf_mw": 0.0}
    for label in labels:
        before, after = other.groups.get(label, empty), run.groups.get(label, empty)
        gate = run.group_gate.get(label) or other.group_gate.get(label) or "-"
        before_mw = before["flops_mw"] + before["leaf_mw"]
        after_mw = after["flops_mw"] + after["leaf_mw"]
        rows.append([label, gate, count(before["flops"]), count(after["flops"]), count(before["gated"]),
                     count(after["gated"]), mw(before_mw), mw(after_mw), change(before_mw, after_mw)])
    lines += rst_table(["group", "planned gate", "flops before", "flops after", "gated before", "gated after",
                        "mW before", "mW after", "change"], rows)

    lines += heading("Clock gates", "-")
    lines += paragraph(
        "Open fraction of each gate on the workload, and the power of the gate cell, the buffers below it and the "
        "flops that it clocks, in mW.")
    rows = []
    for label in sorted(set(run.gates) | set(other.gates), key=gate_order):
        before, after = other.gates.get(label), run.gates.get(label)

        def figures(gate):
            if gate is None:
                return ["-", "-", "-"]
            return [f"{100 * gate['open']:.2f}%", count(gate["flops"]),
                    mw(gate["gate_mw"] + gate["leaves_mw"] + gate["flops_mw"])]
        rows.append([label] + figures(before) + figures(after))
    lines += rst_table(["gate", "open before", "flops before", "mW before", "open after", "flops after",
                        "mW after"], rows)

    lines += heading("Clock tree", "-")
    lines += paragraph("The clock tree by part, in mW.")
    rows = []
    for label in sorted(set(run.parts) | set(other.parts), key=part_order):
        before, after = other.parts.get(label, [0.0, 0, 0]), run.parts.get(label, [0.0, 0, 0])
        rows.append([label, count(before[1]), count(after[1]), mw(before[0]), mw(after[0]),
                     change(before[0], after[0])])
    before = [sum(part[index] for part in other.parts.values()) for index in range(2)]
    after = [sum(part[index] for part in run.parts.values()) for index in range(2)]
    rows.append(["total", count(before[1]), count(after[1]), mw(before[0]), mw(after[0]),
                 change(before[0], after[0])])
    lines += rst_table(["part", "cells before", "cells after", "mW before", "mW after", "change"], rows)
    return lines


def sums_section(runs):
    lines = heading("Sums", "-")
    rows = []
    for run in runs:
        internal, switching, leakage = run.parts_total
        rows.append([run.name, mw(internal), mw(switching), mw(leakage), mw(run.total),
                     mw(run.figures["power_mw"]), f"{run.total - run.figures['power_mw']:+.4f}"])
    lines += paragraph(
        f"The tables above sum the instances of the power table, in mW. Their total must equal sign-off's "
        f"``power_mw`` within {TOLERANCE_MW} mW, or the record is not written.")
    lines += rst_table(["run", "internal", "switching", "leakage", "total", "power_mw", "difference"], rows)

    rows = []
    for run in runs:
        for figure, label, classes in SIGNOFF_CLASSES:
            if isinstance(run.figures.get(figure), (int, float)):
                summed = sum(value[0] for key, value in run.table.items() if key[1] in classes)
                rows.append([run.name, figure, label, mw(summed), mw(run.figures[figure]),
                             f"{summed - run.figures[figure]:+.4f}"])
    if rows:
        lines += paragraph("Sign-off's own split of the power, against the classes here, for reference only.")
        lines += rst_table(["run", "figure", "classes", "summed", "sign-off", "difference"], rows, left=3)
    return lines


def record(run, other, title):
    sources = described(run) + (f", against {described(other)}" if other else "")
    lines = [f".. Generated by scripts/power_record.py from {sources}.", ""]
    lines += heading(title, "=")

    flops = sum(value[0] for key, value in run.table.items() if "flops" in key[1])
    clock = sum(value[0] for key, value in run.table.items() if key[1] in ("clock tree", "clock gates"))
    srams = sum(value[0] for key, value in run.table.items() if key[1] == "SRAMs")
    logic = sum(value[0] for key, value in run.table.items() if key[1] == "logic and buffers")
    setting = f" on {run.setting}" if run.setting else ""
    text = (f"{run.name[0].upper() + run.name[1:]} draws {run.total:.3f} mW{setting}, summed over "
            f"{len(run.power):,} instances of sign-off's power table. The flops take {flops:.3f} mW, the clock "
            f"tree and its gates {clock:.3f} mW, the SRAM macros {srams:.3f} mW and the remaining logic and buffers "
            f"{logic:.3f} mW.")
    if other:
        text += (f" Against {other.name} ({other.total:.3f} mW) the total changes by "
                 f"{run.total - other.total:+.3f} mW.")
    text += (" Logic cells carry no hierarchy after synthesis, so each is counted with the unit that reads most "
             "of its outputs, and a clock buffer with the unit of all the clock pins below it, or with top where "
             "they lie in several units.")
    lines += paragraph(text)
    for source in [run] + ([other] if other else []):
        if source.stray:
            lines += paragraph(f"In {source.name}, {len(source.stray)} loads of clock nets are no clock pin, such "
                               f"as ``{source.stray[0]}``. They are counted by their cell's class.")

    lines += compare_tables(run, other) if other else single_tables(run)
    lines += sums_section([run] + ([other] if other else []))
    while lines and lines[-1] == "":
        lines.pop()
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes a record of where a sign-off run's power goes.")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--name", required=True, help="name of the run, such as \"release 2.0, commit 2398611\"")
    parser.add_argument("--out", required=True, help="reStructuredText record to write")
    parser.add_argument("--compare", metavar="OTHER_RUN", help="earlier run folder, shown as before")
    parser.add_argument("--compare-name", help="name of the earlier run (its folder's name if not given)")
    parser.add_argument("--title", help="title of the record (Power of NAME up to its first comma if not given)")
    args = parser.parse_args()

    try:
        run = Run(args.run, args.name)
        other = None
        if args.compare:
            other = Run(args.compare, args.compare_name or os.path.basename(os.path.normpath(args.compare)))
        for source in [run] + ([other] if other else []):
            difference = source.total - source.figures["power_mw"]
            if abs(difference) > TOLERANCE_MW:
                raise RecordError(f"{source.name}: the instances sum to {source.total:.3f} mW and sign-off's "
                                  f"power_mw is {source.figures['power_mw']:.3f} mW ({difference:+.3f} mW)")
        title = args.title or "Power of " + args.name.split(",")[0]
        text = record(run, other, title)
    except (RecordError, OSError) as error:
        print(f"power-record: FAIL ({error})", file=sys.stderr)
        return 1

    with open(args.out, "w") as out:
        out.write(text)
    print(f"power-record: {run.total:.3f} mW of {run.name} in {len(run.power):,} instances, "
          f"sign-off {run.figures['power_mw']:.3f} mW, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
