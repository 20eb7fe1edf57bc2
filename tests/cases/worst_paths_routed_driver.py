#!/usr/bin/env python3

import sys

source, target = sys.argv[1:3]
with open(source) as table:
    lines = table.read().splitlines()

# the first driver without extracted wire given two loads and a routed wire, as an extraction gap would leave it
for index, line in enumerate(lines):
    if line.startswith("# unannotated_driver "):
        fields = line.split("\t")
        fields[3:6] = ["2", "85.00", "0"]
        lines[index] = "\t".join(fields)
        break
else:
    sys.exit(f"{source}: no unannotated driver line")

with open(target, "w") as table:
    table.write("\n".join(lines) + "\n")
