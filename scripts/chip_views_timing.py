#!/usr/bin/env python3

import argparse
import math
import re
import sys

GROUPS = ["composite_inputs", "composite_outputs", "packet_inputs", "packet_outputs", "status_outputs",
          "test_inputs", "test_outputs"]
# figure: (pin direction, column, worst is the least)
FIGURES = {
    "input setup slack": ("input", "setup", True),
    "input hold slack": ("input", "hold", True),
    "output setup slack": ("output", "setup", True),
    "output hold slack": ("output", "hold", True),
    "clock-to-output late": ("output", "late", False),
    "clock-to-output early": ("output", "early", True),
}
COLUMNS = ["setup", "hold", "late", "early"]


class CannotRun(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CannotRun(f"{where}: '{text}' is no number")
    # the timer gives a huge value, or none, where nothing is checked
    return value if math.isfinite(value) and abs(value) < 1e6 else None


def read_table(path, kind):
    rows = {}
    reference = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(str(error))
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        where = f"{path}:{line_number}"
        if fields[0] == "reference" and len(fields) == 4:
            reference = (fields[1], number(fields[2], where), number(fields[3], where))
        elif fields[0] == kind == "port" and len(fields) == 7:
            rows[fields[1]] = {"group": None, "direction": fields[2],
                               **{column: number(text, where) for column, text in zip(COLUMNS, fields[3:])}}
        elif fields[0] == kind == "pin" and len(fields) == 8:
            rows[fields[1]] = {"group": fields[2], "direction": fields[3],
                               **{column: number(text, where) for column, text in zip(COLUMNS, fields[4:])}}
        else:
            raise CannotRun(f"{where}: unexpected line '{line}'")
    if not rows:
        raise CannotRun(f"{path} lists no {kind}")
    return rows, reference


def read_period(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(str(error))
    match = re.search(r"create_clock -name clk -period ([0-9.]+)", text)
    if not match:
        raise CannotRun(f"{path} has no clock clk")
    return float(match.group(1))


def worst(values, least):
    values = [value for value in values if value is not None]
    if not values:
        return None
    return min(values) if least else max(values)


def main():
    parser = argparse.ArgumentParser(
        description="The block's timing model in the chip against the block's own timing, by port group. "
                    "Exit status 1 on a miss, 2 if it cannot run.")
    parser.add_argument("--chip", required=True, help="figures at the block's pins in the chip")
    parser.add_argument("--block", required=True, help="figures at the block's ports in its own timing")
    parser.add_argument("--sdc", required=True, help="the block's constraints view, for the period")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--share", type=float, default=0.05,
                        help="largest difference allowed, as a share of the period")
    args = parser.parse_args()
    label = f"timing {args.corner}"

    try:
        chip, _ = read_table(args.chip, "pin")
        block, reference = read_table(args.block, "port")
        period = read_period(args.sdc)
        if reference is None or None in reference[1:]:
            raise CannotRun(f"{args.block} gives no clock arrival at a reference register")
    except CannotRun as error:
        print(f"{label}: FAIL (could not run: {error})")
        return 2
    allowed = args.share * period
    problems = []

    # every block pin timed in the chip, with a budget and both checks
    block.pop("clk", None)
    missing = sorted(set(block) - set(chip))
    extra = sorted(set(chip) - set(block))
    if missing:
        problems.append(f"{len(missing)} ports of the block have no pin in the chip ({', '.join(missing[:4])})")
    if extra:
        problems.append(f"{len(extra)} pins in the chip are no port of the block ({', '.join(extra[:4])})")
    ungrouped = sorted(name for name, row in chip.items() if row["group"] not in GROUPS)
    if ungrouped:
        problems.append(f"{len(ungrouped)} pins in no port group ({', '.join(ungrouped[:4])})")
    # scan_mode is held at 0 in the models, so it alone is a static pin without checks
    for column, check in (("setup", "setup"), ("hold", "hold")):
        unchecked = sorted(name for name, row in chip.items() if row[column] is None and name != "scan_mode")
        if unchecked:
            problems.append(f"no {check} check at {len(unchecked)} pins ({', '.join(unchecked[:4])})")
        negative = sorted((row[column], name) for name, row in chip.items()
                          if row[column] is not None and row[column] < 0)
        if negative:
            problems.append(f"{check} slack below zero at {len(negative)} pins, worst {negative[0][1]} "
                            f"{negative[0][0]:+.3f} ns")

    # worst figure of each group, model against the block's own
    print(f"{label}: clock arrival at {reference[0]}: late {reference[1]:.3f} ns, early {reference[2]:.3f} ns, "
          f"budgets from {(reference[1] + reference[2]) / 2:.3f} ns")
    print(f"{label}: {'group':<18} {'figure':<22} {'model':>8} {'block':>8} {'diff':>8}")
    largest = (0.0, "")
    for group in GROUPS:
        names = [name for name, row in chip.items() if row["group"] == group and name in block]
        if not names:
            continue
        for figure, (direction, column, least) in FIGURES.items():
            if not all(chip[name]["direction"] == direction for name in names):
                continue
            model = worst([chip[name][column] for name in names], least)
            own = worst([block[name][column] for name in names], least)
            if model is None or own is None:
                difference = None
            else:
                difference = model - own
                if abs(difference) > abs(largest[0]):
                    largest = (difference, f"{group} {figure}")
            text = [f"{value:+8.3f}" if value is not None else f"{'none':>8}" for value in (model, own, difference)]
            flag = "  over 5% of the period" if difference is not None and abs(difference) > allowed else ""
            print(f"{label}: {group:<18} {figure:<22} {' '.join(text)}{flag}")
            if own is None:
                problems.append(f"the block's own timing has no {figure} for {group}")
            elif difference is not None and abs(difference) > allowed:
                problems.append(f"{group} {figure} differs by {difference:+.3f} ns, over {allowed:.3f} ns")

    setup = worst([row["setup"] for row in chip.values()], True)
    hold = worst([row["hold"] for row in chip.values()], True)
    checked = sum(1 for row in chip.values() if row["setup"] is not None and row["hold"] is not None)
    summary = f"{checked} of {len(chip)} pins with setup and hold checks"
    if setup is not None and hold is not None:
        summary += (f", worst setup {setup:+.3f} ns, hold {hold:+.3f} ns; largest difference from the block's own "
                    f"timing {largest[0]:+.3f} ns ({largest[1]}) of {allowed:.3f} ns allowed")
    if problems:
        print(f"{label}: FAIL ({'; '.join(problems)}; {summary})")
        return 1
    print(f"{label}: PASS ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
