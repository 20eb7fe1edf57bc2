#!/usr/bin/env python3

import sys

LATE_ARRIVAL_NS = "3.2000"

source, target = sys.argv[1:3]
with open(source) as table:
    lines = table.read().splitlines()

# the first plain register clocked at 3.2 ns, which also stretches the register skew past 0.6 ns
for index, line in enumerate(lines):
    fields = line.split("\t")
    if len(fields) == 6 and fields[1] == "register":
        fields[5] = LATE_ARRIVAL_NS
        lines[index] = "\t".join(fields)
        break
else:
    sys.exit(f"{source}: no register row")

# and the first spare flop given a clock arrival, as if it hung on a leaf net
for index, line in enumerate(lines):
    fields = line.split("\t")
    if len(fields) == 6 and fields[1] == "spare":
        fields[5] = "1.5000"
        lines[index] = "\t".join(fields)
        break
else:
    sys.exit(f"{source}: no spare row")

with open(target, "w") as table:
    table.write("\n".join(lines) + "\n")
