#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import subprocess
import sys

INSERTION_LIMIT_NS = 3.0
SKEW_LIMIT_NS = 0.6
EAST_EDGE_SHARE = 0.05
KINDS = ("register", "read_register", "clock_gate", "sram", "spare")
REGISTER_KINDS = ("register", "read_register")
# the macros' test clocks are tied off with the rest of their test inputs
TIED_CLOCK_PINS = "*_BIST_CLK"
COLUMNS = ["sink", "kind", "macro", "x_um", "y_um", "rise_arrival_ns"]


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

    def info(self, name, detail):
        print(f"INFO {name}: {detail}")


# the slow Liberty files, and the SRAM clock lead window that the clock tree step builds to
def read_settings(path):
    script = f"source {{{path}}}\nputs $sram_clock_lead\nputs [join $slow_libs \\n]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"settings {path}: {result.stderr.strip()}")
    lines = result.stdout.splitlines()
    window = lines[0].split() if lines else []
    try:
        lead = tuple(float(word) for word in window)
    except ValueError:
        lead = ()
    if len(lead) != 2 or not 0.0 <= lead[0] < lead[1]:
        raise CannotRun(f"settings {path}: sram_clock_lead is {' '.join(window)!r}, not a window low high in ns")
    libraries = " ".join(lines[1:]).split()
    if not libraries:
        raise CannotRun(f"settings {path} give no slow Liberty")
    return libraries, lead


def liberty_clock_pins(paths):
    group = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{")
    clock = re.compile(r"^\s*clock\s*:\s*\"?true\"?\s*;")
    pins = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"{path} is missing")
        stack = []
        with open(path) as liberty:
            for line in liberty:
                match = group.match(line)
                if match:
                    stack.append((match.group(1), match.group(2)))
                    if match.group(1) == "cell":
                        pins.setdefault(match.group(2), [])
                elif clock.match(line) and len(stack) >= 2 and stack[-1][0] == "pin":
                    cell = [name for kind, name in stack if kind == "cell"]
                    if cell:
                        pins[cell[-1]].append(stack[-1][1])
                opened = line.count("{") - (1 if match else 0)
                stack.extend([("", "")] * max(opened, 0))
                for _ in range(line.count("}")):
                    if stack:
                        stack.pop()
    if not any(pins.values()):
        raise CannotRun("no clock pin in the Liberty files")
    return pins


def def_components(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    components = {}
    inside = False
    statement = ""
    with open(path) as source:
        for line in source:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if len(words) >= 3 and words[0] == "-":
                components[words[1]] = words[2]
    if not components:
        raise CannotRun(f"{path}: no components")
    return components


def read_table(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    core, annotation, end, rows = None, None, None, []
    with open(path) as table:
        lines = table.read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split()
        where = f"{path}, line {number}"
        if end is not None:
            raise CannotRun(f"{where}: a line after the end mark")
        if line.startswith("# core_um ") and len(words) == 6:
            core = tuple(float(word) for word in words[2:])
        elif line.startswith("# unannotated_drivers ") and len(words) == 7:
            annotation = {"unannotated": int(words[2]), "found": int(words[4]), "clock": int(words[6])}
        elif line.startswith("# end ") and len(words) == 4:
            end = int(words[2])
        elif line.split("\t") == COLUMNS:
            if rows:
                raise CannotRun(f"{where}: a second column header")
        else:
            fields = line.split("\t")
            if len(fields) != len(COLUMNS) or fields[1] not in KINDS:
                raise CannotRun(f"{where} is not read: {line[:120]!r}")
            sink, kind, macro, x, y, arrival = fields
            if arrival not in ("none", "tied"):
                arrival = float(arrival)
            rows.append({"sink": sink, "kind": kind, "macro": macro, "x": float(x), "y": float(y),
                         "arrival": arrival})
    if core is None or annotation is None:
        raise CannotRun(f"{path} has no core or annotation line")
    if end is None:
        raise CannotRun(f"{path} has no end mark, so it is cut short")
    if end != len(rows):
        raise CannotRun(f"{path} ends with {end} sinks but holds {len(rows)}")
    if not rows:
        raise CannotRun(f"{path} holds no sink")
    return core, annotation, rows


def check_sinks(report, rows, components, clock_pins):
    expected = set()
    clocked = {}
    for name, master in components.items():
        for pin in clock_pins.get(master, []):
            expected.add(f"{name}/{pin}")
            clocked[master] = clocked.get(master, 0) + 1
    listed = [row["sink"] for row in rows]
    missing = sorted(expected - set(listed))
    extra = sorted(set(listed) - expected)
    twice = len(listed) - len(set(listed))
    problems = []
    if missing:
        problems.append(f"{len(missing)} clock pins of the netlist not measured, such as {missing[0]}")
    if extra:
        problems.append(f"{len(extra)} measured pins that are no clock pin of the netlist, such as {extra[0]}")
    if twice:
        problems.append(f"{twice} pins listed twice")
    cells = sum(1 for master in components.values() if clock_pins.get(master))
    kinds = {kind: sum(1 for row in rows if row["kind"] == kind) for kind in KINDS}
    report.check("sinks", not problems, "; ".join(problems) or
                 f"{len(listed)} clock pins on the netlist's {cells} clocked cells "
                 f"({kinds['register']} registers, {kinds['read_register']} SRAM read registers, "
                 f"{kinds['clock_gate']} clock gates, {kinds['sram']} SRAM clock pins, {kinds['spare']} spare flops)")


def check_clocked(report, rows, annotation):
    problems = []
    if annotation["clock"]:
        problems.append(f"{annotation['clock']} clock drivers without extracted wires")
    if annotation["found"] != annotation["unannotated"]:
        problems.append(f"{annotation['unannotated'] - annotation['found']} drivers without extracted wires "
                        "could not be looked up")
    unclocked = [row["sink"] for row in rows if row["arrival"] == "none"]
    if unclocked:
        problems.append(f"{len(unclocked)} sinks without a clk arrival, such as {unclocked[0]}")
    # spare flops keep their clock tied low until a fix joins it to a leaf net
    tied = [row for row in rows if row["arrival"] == "tied" and row["kind"] != "spare"]
    wrong = [row["sink"] for row in tied
             if row["kind"] != "sram" or not fnmatch.fnmatchcase(row["sink"].rsplit("/", 1)[-1], TIED_CLOCK_PINS)]
    if wrong:
        problems.append(f"{len(wrong)} clock pins tied to a constant, such as {wrong[0]}")
    spares = [row for row in rows if row["kind"] == "spare"]
    clocked_spares = [row["sink"] for row in spares if row["arrival"] != "tied"]
    if clocked_spares:
        problems.append(f"{len(clocked_spares)} spare flops not tied off, such as {clocked_spares[0]}")
    report.check("clocked", not problems, "; ".join(problems) or
                 f"every sink has a clk arrival on extracted wires, but {len(tied)} SRAM test clock pins "
                 f"({TIED_CLOCK_PINS}) and {len(spares)} spare flops' clock pins, which are tied off and left out "
                 f"below")


def spread(rows):
    ranked = sorted(rows, key=lambda row: row["arrival"])
    return ranked[0], ranked[-1], ranked[-1]["arrival"] - ranked[0]["arrival"]


def check_insertion(report, timed):
    earliest, latest, width = spread(timed)
    late = sorted((row for row in timed if row["arrival"] > INSERTION_LIMIT_NS), key=lambda row: -row["arrival"])
    report.check("insertion", not late,
                 (f"{len(late)} of {len(timed)} sinks over {INSERTION_LIMIT_NS} ns, such as {late[0]['sink']} "
                  f"({late[0]['kind']}) at {late[0]['arrival']:.3f} ns" if late else
                  f"{earliest['arrival']:.3f} to {latest['arrival']:.3f} ns over {len(timed)} sinks "
                  f"(limit {INSERTION_LIMIT_NS} ns), latest {latest['sink']} ({latest['kind']})"))
    report.info("spread", f"{width:.3f} ns over every timed sink, {earliest['sink']} ({earliest['kind']}) "
                          f"to {latest['sink']} ({latest['kind']}), for information only")
    return earliest["arrival"], latest["arrival"]


def check_skew(report, timed):
    registers = [row for row in timed if row["kind"] in REGISTER_KINDS]
    if not registers:
        raise CannotRun("no register clock pin")
    earliest, latest, skew = spread(registers)
    report.check("register skew", skew <= SKEW_LIMIT_NS,
                 f"{skew:.3f} ns over {len(registers)} register clock pins (limit {SKEW_LIMIT_NS} ns), "
                 f"{earliest['sink']} at {earliest['arrival']:.3f} ns to {latest['sink']} at {latest['arrival']:.3f} ns")
    plain = [row for row in registers if row["kind"] == "register"]
    if plain:
        report.info("skew without the read registers",
                    f"{spread(plain)[2]:.3f} ns over {len(plain)} register clock pins, the SRAM read registers "
                    "left out")
    return skew


def check_sram_leads(report, timed, window):
    macros = sorted({row["macro"] for row in timed if row["kind"] == "sram"})
    leads, outside, unmeasured = [], [], []
    for macro in macros:
        pins = [row["arrival"] for row in timed if row["kind"] == "sram" and row["macro"] == macro]
        registers = [row["arrival"] for row in timed if row["kind"] == "read_register" and row["macro"] == macro]
        if not registers:
            unmeasured.append(macro)
            continue
        latest_pin = max(pins)
        mean = sum(registers) / len(registers)
        lead = mean - latest_pin
        least = min(registers) - latest_pin
        within = window[0] <= lead <= window[1]
        leads.append(lead)
        if not within:
            outside.append(macro)
        report.info("SRAM clock", f"{macro}: {len(pins)} clock pins at {min(pins):.3f} to {latest_pin:.3f} ns, "
                                  f"{len(registers)} read registers at {min(registers):.3f} to {max(registers):.3f} ns "
                                  f"(mean {mean:.3f}), lead {lead:.3f} ns on the mean and {least:.3f} ns on the "
                                  f"earliest, {'within' if within else 'outside'} the flow's "
                                  f"{window[0]} to {window[1]} ns")
    report.check("SRAM leads measured", not unmeasured and macros,
                 f"no read register found for {', '.join(unmeasured)}" if unmeasured else
                 f"{len(macros)} SRAMs, lead {min(leads):.3f} to {max(leads):.3f} ns, "
                 f"{len(macros) - len(outside)} within the flow's {window[0]} to {window[1]} ns"
                 + (f", outside: {', '.join(outside)}" if outside else "")
                 + "; the lead is reported, and the read paths' setup slack is judged by sign-off")
    return leads


def check_east_edge(report, timed, core):
    x0, _, x1, _ = core
    edge = x1 - EAST_EDGE_SHARE * (x1 - x0)
    registers = [row for row in timed if row["kind"] in REGISTER_KINDS and row["x"] >= edge]
    if not registers:
        report.check("east edge", False, f"no register clock pin east of x = {edge:.1f} um")
        return None
    worst = max(registers, key=lambda row: row["arrival"])
    report.check("east edge", worst["arrival"] <= INSERTION_LIMIT_NS,
                 f"{len(registers)} register clock pins east of x = {edge:.1f} um (the easternmost "
                 f"{EAST_EDGE_SHARE:.0%} of the core), latest {worst['arrival']:.3f} ns at {worst['sink']} "
                 f"(limit {INSERTION_LIMIT_NS} ns)")
    return worst["arrival"]


def main():
    parser = argparse.ArgumentParser(
        description="Clock insertion and skew on the routed layout. Exit status 1 on a miss, 2 if it cannot run.")
    parser.add_argument("--table", required=True, help="clock arrival at every clock pin, from clock_insertion.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF, for the netlist's clock pins")
    parser.add_argument("--settings", required=True,
                        help="the flow's settings, for the slow Liberty and the SRAM clock lead window")
    args = parser.parse_args()
    try:
        for path in (args.table, args.def_file, args.settings):
            if not os.path.isfile(path):
                raise CannotRun(f"{path} is missing")
        libraries, window = read_settings(args.settings)
        clock_pins = liberty_clock_pins(libraries)
        components = def_components(args.def_file)
        core, annotation, rows = read_table(args.table)
        print(f"clock arrival: late rising edge of clk at the slow corner, mode func, with the SDC's derates and "
              f"extracted wires, from {args.table}")
        print("skew: the latest less the earliest arrival over the register clock pins, read registers included; "
              "SRAM clock pins are left out because their lead is designed in, and clock gates are no registers")
        report = Report()
        check_sinks(report, rows, components, clock_pins)
        check_clocked(report, rows, annotation)
        timed = [row for row in rows if isinstance(row["arrival"], float)]
        if not timed:
            raise CannotRun("no sink has an arrival")
        earliest, latest = check_insertion(report, timed)
        skew = check_skew(report, timed)
        leads = check_sram_leads(report, timed, window)
        east = check_east_edge(report, timed, core)
    except (CannotRun, OSError, ValueError, IndexError) as error:
        print(f"FAIL check_clock_insertion could not run: {error}")
        print(f"clock-insertion: FAIL (could not run: {error})")
        return 2
    figures = (f"insertion {earliest:.3f} to {latest:.3f} ns, limit {INSERTION_LIMIT_NS}; register skew {skew:.3f} ns, "
               f"limit {SKEW_LIMIT_NS}; SRAM leads "
               + (f"{min(leads):.3f} to {max(leads):.3f} ns" if leads else "not measured")
               + "; east edge " + (f"{east:.3f} ns" if east is not None else "not measured")
               + f"; {len(rows)} sinks")
    if report.failed:
        print(f"clock-insertion: FAIL ({', '.join(report.failures)}: {figures})")
        return 1
    print(f"clock-insertion: PASS ({figures})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
