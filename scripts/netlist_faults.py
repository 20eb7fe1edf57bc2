#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)


def find_instance(text, name):
    matches = []
    for match in INSTANCE.finditer(text):
        instance = match.group(2).lstrip("\\")
        if instance == name or instance.startswith(name + "$"):
            matches.append(match)
    if len(matches) != 1:
        sys.exit(f"netlist_faults: {len(matches)} instances match {name}, one is needed")
    return matches[0]


def rewire(text, match, pin, net):
    start, end = match.span(3)
    body = text[start:end]
    pattern = re.compile(r"\." + re.escape(pin) + r"\s*\((?:[^()]|\([^()]*\))*\)")
    body, count = pattern.subn(f".{pin}({net})", body, count=1)
    if count != 1:
        sys.exit(f"netlist_faults: {match.group(2)} has no pin {pin}")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("case")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # case lines: "cut REGISTER" ties its scan data low, "connect INSTANCE PIN NET" rewires a pin,
    # with names as the RTL gives them
    with open(args.case) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "cut" and len(words) == 2:
                text = rewire(text, find_instance(text, words[1]), "SCD", "1'b0")
            elif words[0] == "connect" and len(words) == 4:
                text = rewire(text, find_instance(text, words[1]), words[2], words[3])
            else:
                sys.exit(f"netlist_faults: {args.case}:{number}: cannot read '{line.strip()}'")
            print(f"fault: {' '.join(words)}")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
