#!/usr/bin/env python3

import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Writes a copy of a timing model of the block with the setup arc of one signal input removed, and "
                "prints the input's name.")
parser.add_argument("--lib", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--skip", default="", help="an input to leave alone")
args = parser.parse_args()

text = open(args.lib).read()

# the first scalar input, in the model's order, that has a setup arc and is neither the clock nor the skipped one
for pin in re.finditer(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}\n', text, re.M | re.S):
    name, body = pin.group(1), pin.group(2)
    if name in ("clk", args.skip) or "direction : input;" not in body:
        continue
    arc = re.search(r'^      timing\(\) \{\n        related_pin : "clk";\n        timing_type : setup_rising;\n'
                    r'.*?^      \}\n', body, re.M | re.S)
    if not arc:
        continue
    start = pin.start(2) + arc.start()
    end = pin.start(2) + arc.end()
    with open(args.out, "w") as out:
        out.write(text[:start] + text[end:])
    print(name)
    sys.exit(0)

sys.exit(f"{args.lib}: no signal input with a setup arc")
