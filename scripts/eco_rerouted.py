#!/usr/bin/env python3
"""Nets whose wires differ between two routed DEFs, split into those that a change planned and the others."""
import argparse
import hashlib
import sys


def net_wires(path):
    wires = {}
    name = None
    wiring = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                if name is not None:
                    wires[name] = hashlib.sha256("".join(wiring).encode()).hexdigest()
                name = text.split()[1]
                start = text.find("+ ROUTED")
                wiring = [text[start:] if start >= 0 else ""]
            else:
                wiring.append(text)
    if name is not None:
        wires[name] = hashlib.sha256("".join(wiring).encode()).hexdigest()
    if not wires:
        sys.exit(f"eco-rerouted: no NETS section in {path}")
    return wires


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--planned", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

start = net_wires(args.start)
final = net_wires(args.final)
planned = set(open(args.planned).read().split())
changed = sorted(name for name in final if start.get(name) != final[name])
removed = sorted(name for name in start if name not in final)
others = [name for name in changed if name not in planned]
missing = sorted(planned - set(changed))

with open(args.out, "w") as report:
    report.write(f"{len(changed)} nets with new wires, {len(planned)} planned, {len(others)} others, "
                 f"{len(removed)} removed\n")
    for name in others:
        report.write(f"other {name}\n")
    for name in missing:
        report.write(f"planned but unchanged {name}\n")
print(f"eco: {len(changed)} nets with new wires ({len(planned)} planned, {len(others)} reworked by the router), "
      f"{len(removed)} removed, see {args.out}")
