"""Compares the hold slack at the SRAM inputs as the flow's hold repair sees it (global routes, estimated wires)
with the slack on the routed layout with sign-off's extraction, from the tables that scripts/sram_input_hold.tcl
writes, and prints the margin that the SRAM inputs need and their slack without hold cells."""

import argparse
import bisect
import csv
import math
import re
import statistics
import sys

COLUMNS = ["pin", "master", "start", "edge", "slack", "hold_time", "data_slew", "clock_slew", "arrival", "required",
           "clock_skew", "hold_cells", "delay_cells", "hold_delay", "hold_input_slew", "hold_masters"]
NUMBERS = ["slack", "hold_time", "data_slew", "clock_slew", "arrival", "required", "clock_skew", "hold_delay"]

GROUP = re.compile(r'(\w+)\s*\(([^(){};]*)\)\s*\{|(\})|(\w+)\s*\(([^{};]*)\)\s*;|(\w+)\s*:\s*("[^"]*"|[^;\s{}]+)\s*;?')


def fail(message):
    sys.exit(f"sram input hold: FAIL ({message})")


def read_table(path):
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            fail(f"{path} has columns {reader.fieldnames}")
        rows = {}
        for row in reader:
            for name in NUMBERS:
                row[name] = float(row[name])
            row["hold_cells"] = int(row["hold_cells"])
            row["delay_cells"] = int(row["delay_cells"])
            rows[row["pin"]] = row
    if not rows:
        fail(f"{path} holds no pin")
    return rows


def parse_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S).replace("\\\n", " ")
    root = {"kind": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for match in GROUP.finditer(text):
        if match.group(1):
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(3):
            stack.pop()
        elif match.group(4):
            stack[-1]["attributes"][match.group(4)] = match.group(5)
        else:
            stack[-1]["attributes"][match.group(6)] = match.group(7).strip('"')
    return root


def numbers(attribute):
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', attribute)]


def hold_tables(paths):
    """{(cell, port): {'rise': table, 'fall': table}} of every hold_rising check, where a table is
    (clock slews, data slews, values)."""
    tables = {}

    def walk(group, cell, port):
        if group["kind"] == "cell":
            cell = group["name"]
        if group["kind"] in ("pin", "bus"):
            port = re.sub(r"\[.*\]$", "", group["name"])
        if group["kind"] == "timing" and group["attributes"].get("timing_type") == "hold_rising":
            for constraint in group["groups"]:
                edge = {"rise_constraint": "rise", "fall_constraint": "fall"}.get(constraint["kind"])
                if edge is None:
                    continue
                clock = numbers(constraint["attributes"]["index_1"])[0]
                data = numbers(constraint["attributes"]["index_2"])[0]
                values = numbers(constraint["attributes"]["values"])
                tables.setdefault((cell, port), {})[edge] = (clock, data, values)
        for child in group["groups"]:
            walk(child, cell, port)

    for path in paths:
        walk(parse_liberty(path), None, None)
    if not tables:
        fail("no hold check in the Liberty files")
    return tables


def interpolate(axis, value):
    at = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return at, (value - axis[at]) / (axis[at + 1] - axis[at])


def lookup(table, clock_slew, data_slew):
    clock_axis, data_axis, values = table
    row, row_part = interpolate(clock_axis, clock_slew)
    column, column_part = interpolate(data_axis, data_slew)
    low = values[row][column] + (values[row][column + 1] - values[row][column]) * column_part
    high = values[row + 1][column] + (values[row + 1][column + 1] - values[row + 1][column]) * column_part
    return low + (high - low) * row_part


def hold_time(tables, row, data_slew):
    port = re.sub(r"\[\d+\]$", "", row["pin"].rsplit("/", 1)[1])
    key = (row["master"], port)
    if key not in tables:
        fail(f"no hold check for {key[0]} {key[1]} in the Liberty files")
    return lookup(tables[key][row["edge"]], row["clock_slew"], data_slew)


def percentile(values, fraction):
    ordered = sorted(values)
    position = (len(ordered) - 1) * fraction
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def macro_of(pin):
    return pin.rsplit("/", 1)[0].replace(".u_macro", "").replace(".u_sram", "")


def spread(rows, key):
    values = [row[key] for row in rows]
    worst = max(rows, key=lambda row: row[key])
    return f"worst {worst[key]:+.3f} ns ({worst['pin']}), 99th percentile {percentile(values, 0.99):+.3f} ns, " \
           f"median {statistics.median(values):+.3f} ns"


def compare(label, repair, signoff):
    """Prints how far the repair's view overstates the slack that sign-off sees, and the margin that covers it."""
    rows = []
    for pin, before in repair.items():
        after = signoff[pin]
        rows.append({
            "pin": pin,
            "overstated": before["slack"] - after["slack"],
            "arrival": before["arrival"] - after["arrival"],
            "hold": after["hold_time"] - before["hold_time"],
            "clock": (after["required"] - after["hold_time"]) - (before["required"] - before["hold_time"]),
            "natural": before["slack"] - before["hold_delay"],
            "cells": before["hold_cells"],
        })
    print(f"{label}:")
    print(f"  overstatement at every pin: {spread(rows, 'overstated')}")
    with_cells = [row for row in rows if row["cells"]]
    if with_cells:
        print(f"  at the {len(with_cells)} pins with hold cells: {spread(with_cells, 'overstated')}")
    print(f"  median parts: data arrival {statistics.median(row['arrival'] for row in rows):+.3f} ns, SRAM hold time "
          f"{statistics.median(row['hold'] for row in rows):+.3f} ns, capture clock "
          f"{statistics.median(row['clock'] for row in rows):+.3f} ns")

    # A pin that meets hold in the repair's view without hold cells gets none from a repair without margin, so the
    # margin must cover the overstatement wherever it exceeds that natural slack.
    exposed = [row for row in rows if row["natural"] < row["overstated"]]
    print(f"  slack without hold cells in the repair's view: worst {min(row['natural'] for row in rows):+.3f} ns")
    if exposed:
        worst = max(exposed, key=lambda row: row["overstated"])
        print(f"  margin needed: {worst['overstated']:+.3f} ns at {worst['pin']}, {len(exposed)} pins whose "
              f"overstatement exceeds their slack without hold cells")
    else:
        print("  margin needed: none, every pin's slack without hold cells covers its overstatement")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, help="table on the global routes, as the repair saw them")
    parser.add_argument("--extracted", required=True, help="table on the routed layout with sign-off's extraction")
    parser.add_argument("--flow-extraction", help="table on the routed layout with the flow's own extraction")
    parser.add_argument("--signoff-libraries", help="table with sign-off's extraction and standard cell library")
    parser.add_argument("--liberty", nargs="+", required=True, help="the SRAMs' fast Liberty files")
    parser.add_argument("--pins", required=True, help="joined table of every pin to write")
    args = parser.parse_args()

    estimate = read_table(args.estimate)
    extracted = read_table(args.extracted)
    others = {}
    for name, path in (("flow", args.flow_extraction), ("libraries", args.signoff_libraries)):
        if path:
            others[name] = read_table(path)
    for name, table in [("extracted", extracted)] + list(others.items()):
        if set(table) != set(estimate):
            fail(f"the {name} table times other pins than the estimate ({len(set(table) ^ set(estimate))} differ)")
    tables = hold_tables(args.liberty)

    # the tables' hold time must be the Liberty's at the reported slews
    for table in (estimate, extracted):
        for row in table.values():
            expected = hold_time(tables, row, row["data_slew"])
            if abs(expected - row["hold_time"]) > 0.002:
                fail(f"{row['pin']} holds {row['hold_time']:.4f} ns, the Liberty gives {expected:.4f} ns")

    # Without its hold cells a pin sees its driver's edge, which is taken at the first hold cell's input. The
    # SRAM's hold time is looked up there too, which errs to the safe side where that edge is the sharper.
    joined = []
    for pin in sorted(estimate):
        before = estimate[pin]
        after = extracted[pin]
        row = {
            "pin": pin,
            "estimate_slack": before["slack"],
            "extracted_slack": after["slack"],
            "overstated": before["slack"] - after["slack"],
            "estimate_data_slew": before["data_slew"],
            "extracted_data_slew": after["data_slew"],
            "estimate_hold_time": before["hold_time"],
            "extracted_hold_time": after["hold_time"],
            "estimate_hold_cells": before["hold_cells"],
            "extracted_hold_cells": after["hold_cells"],
            "extracted_delay_cells": after["delay_cells"],
            "estimate_hold_delay": before["hold_delay"],
            "extracted_hold_delay": after["hold_delay"],
            "estimate_without_cells": before["slack"] - before["hold_delay"],
            "extracted_without_cells": after["slack"] - after["hold_delay"],
        }
        hold_change = 0.0
        if after["hold_cells"]:
            hold_change = max(0.0, hold_time(tables, after, float(after["hold_input_slew"])) - after["hold_time"])
        row["extracted_without_cells_sharp"] = row["extracted_without_cells"] - hold_change
        if "libraries" in others:
            other = others["libraries"][pin]
            row["signoff_libraries_slack"] = other["slack"]
            row["signoff_libraries_without_cells"] = other["slack"] - other["hold_delay"]
        joined.append(row)
    with open(args.pins, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(joined[0]), delimiter="\t", lineterminator="\n")
        writer.writeheader()
        for row in joined:
            writer.writerow({key: f"{value:.4f}" if isinstance(value, float) else value for key, value in row.items()})

    # whole design
    cells = [row for row in joined if row["extracted_hold_cells"]]
    print(f"pins timed: {len(joined)} SRAM inputs with a hold check, fast corner")
    print(f"hold cells on their paths: {sum(row['estimate_hold_cells'] for row in joined)} at global route, "
          f"{sum(row['extracted_hold_cells'] for row in joined)} routed "
          f"({sum(row['extracted_delay_cells'] for row in joined)} delay cells), on {len(cells)} pins")
    print(f"worst slack: {min(row['estimate_slack'] for row in joined):+.3f} ns at global route, "
          f"{min(row['extracted_slack'] for row in joined):+.3f} ns routed with sign-off's extraction")
    compare("global route estimate against sign-off's extraction", estimate, extracted)
    if "flow" in others:
        compare("flow's own extraction against sign-off's", others["flow"], extracted)
    if "libraries" in others:
        compare("global route estimate against sign-off's extraction and library", estimate, others["libraries"])
    worst = min(cells, key=lambda row: row["extracted_without_cells"])
    print(f"routed slack without hold cells: worst {worst['extracted_without_cells']:+.3f} ns ({worst['pin']}), "
          f"{min(row['extracted_without_cells_sharp'] for row in cells):+.3f} ns with the hold time at the driver's "
          f"edge, {sum(1 for row in cells if row['extracted_without_cells'] < 0)} of {len(cells)} pins under 0")
    if "libraries" in others:
        worst = min(cells, key=lambda row: row["signoff_libraries_without_cells"])
        print(f"  with sign-off's library: worst {worst['signoff_libraries_without_cells']:+.3f} ns ({worst['pin']}), "
              f"{sum(1 for row in cells if row['signoff_libraries_without_cells'] < 0)} pins under 0")
    print()

    # one row a macro
    header = ["macro", "pins", "cells", "slack est", "slack ext", "over worst", "over median", "slew est",
              "slew ext", "hold est", "hold ext", "no cells"]
    if "libraries" in others:
        header.append("no cells, sign-off lib")
    lines = [header]
    for macro in sorted({macro_of(row["pin"]) for row in joined}):
        rows = [row for row in joined if macro_of(row["pin"]) == macro]
        with_cells = [row for row in rows if row["extracted_hold_cells"]]
        line = [macro, str(len(rows)), str(sum(row["extracted_hold_cells"] for row in rows)),
                f"{min(row['estimate_slack'] for row in rows):+.3f}",
                f"{min(row['extracted_slack'] for row in rows):+.3f}",
                f"{max(row['overstated'] for row in rows):+.3f}",
                f"{statistics.median(row['overstated'] for row in rows):+.3f}",
                f"{statistics.median(row['estimate_data_slew'] for row in rows):.3f}",
                f"{statistics.median(row['extracted_data_slew'] for row in rows):.3f}",
                f"{statistics.median(row['estimate_hold_time'] for row in rows):.3f}",
                f"{statistics.median(row['extracted_hold_time'] for row in rows):.3f}",
                f"{min(row['extracted_without_cells'] for row in with_cells):+.3f}" if with_cells else "-"]
        if "libraries" in others:
            line.append(f"{min(row['signoff_libraries_without_cells'] for row in with_cells):+.3f}"
                        if with_cells else "-")
        lines.append(line)
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    for line in lines:
        print("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(line, widths))))


main()
