#!/usr/bin/env python3

import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Rewrites a copy of the block's abstract without one full-length shape of its VDD pin, as if the "
                "obstruction hid that strap, and prints the shape's x centre in block coordinates.")
parser.add_argument("--lef", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.lef).read()
size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
height = float(size.group(2))
pin = re.search(r"^  PIN VDD\n(.*?)^  END VDD\n", text, re.M | re.S)
if not pin:
    sys.exit(f"{args.lef}: no pin VDD")

# the first shape that runs over at least nine tenths of the block's height
for rect in re.finditer(r"^\s*RECT\s+([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;\n", pin.group(1), re.M):
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    if y1 - y0 < 0.9 * height:
        continue
    start = pin.start(1) + rect.start()
    end = pin.start(1) + rect.end()
    with open(args.out, "w") as out:
        out.write(text[:start] + text[end:])
    print(f"{(x0 + x1) / 2:.2f}")
    sys.exit(0)

sys.exit(f"{args.lef}: VDD has no full-length shape")
