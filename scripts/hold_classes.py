"""Classes the hold buffers of a routed layout by the endpoint of the worst hold path through each, from the table
that scripts/hold_classes.tcl writes, and prints one row a class."""

import argparse
import collections
import csv
import statistics
import sys

COLUMNS = ["buffer", "master", "corner", "slack", "start", "start_kind", "end", "end_kind", "clock_skew",
           "hold_time", "hold_buffers", "hold_delay", "data_arrival", "required"]


def hold_class(row):
    if row["end_kind"] in ("scan", "scan_enable"):
        return "scan shift"
    if row["start_kind"] == "input":
        return "input ports"
    if row["end_kind"] == "sram":
        return "SRAM inputs"
    if row["end_kind"] == "output":
        return "output ports"
    return "register to register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    args = parser.parse_args()

    with open(args.table) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            sys.exit(f"hold classes: FAIL ({args.table} has columns {reader.fieldnames})")
        rows = list(reader)
    unexplained = [row["buffer"] for row in rows if row["end_kind"] == "-"]
    if unexplained:
        sys.exit(f"hold classes: FAIL ({len(unexplained)} hold cells on no timed path, such as {unexplained[0]})")

    classes = collections.defaultdict(list)
    for row in rows:
        classes[hold_class(row)].append(row)
    print(f"{'class':22s} {'cells':>6s} {'delay':>6s} {'ends':>5s} {'skew':>7s} {'hold':>6s} {'need':>6s}")
    for name, members in sorted(classes.items(), key=lambda item: -len(item[1])):
        ends = {row["end"] for row in members}
        delay_cells = sum(row["master"].startswith("sg13g2_dlygate") for row in members)
        skew = statistics.median(float(row["clock_skew"]) for row in members)
        hold = statistics.median(float(row["hold_time"]) for row in members)
        need = statistics.median(float(row["required"]) - float(row["data_arrival"]) + float(row["hold_delay"])
                                 for row in members)
        print(f"{name:22s} {len(members):6d} {delay_cells:6d} {len(ends):5d} {skew:+7.3f} {hold:+6.3f} {need:+6.3f}")
    print(f"hold classes: {len(rows)} hold cells")


main()
