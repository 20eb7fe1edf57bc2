#!/usr/bin/env python3

import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Writes a copy of the block's abstract with its first signal input pin moved 100 um inside the "
                "block, under the obstruction, and prints the pin's name.")
parser.add_argument("--lef", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.lef).read()
size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
width, height = float(size.group(1)), float(size.group(2))

for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
    name, body = pin.group(1), pin.group(2)
    if name == "clk" or "DIRECTION INPUT" not in body or "USE SIGNAL" not in body:
        continue
    rects = list(re.finditer(r"RECT\s+([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;", body))
    if len(rects) != 1:
        continue
    x0, y0, x1, y1 = (float(value) for value in rects[0].groups())

    # inwards from the edge that the pin lies on
    step_x = 100.0 if x0 <= 0.0 else -100.0 if x1 >= width else 0.0
    step_y = 100.0 if y0 <= 0.0 else -100.0 if y1 >= height else 0.0
    if step_x and step_y:
        step_y = 0.0
    moved = f"RECT  {x0 + step_x:g} {y0 + step_y:g} {x1 + step_x:g} {y1 + step_y:g} ;"
    start = pin.start(2) + rects[0].start()
    end = pin.start(2) + rects[0].end()
    with open(args.out, "w") as out:
        out.write(text[:start] + moved + text[end:])
    print(name)
    sys.exit(0)

sys.exit(f"{args.lef}: no signal input pin with one shape")
