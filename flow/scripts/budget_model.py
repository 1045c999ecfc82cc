#!/usr/bin/env python3
"""Writes the partition's budget model for the top's implementation: its
Liberty view without the setup and hold checks at the inputs, whose timing
the top's budget constraints take over. Pins, capacitances, the clock pin
and the clock-to-output arcs (the outputs' drive) stay as written."""

import argparse
import re
import sys

CHECK = re.compile(r"^\s*timing_type\s*:\s*\"?(setup|hold|recovery|removal)_(rising|falling)\"?\s*;")


def blocks(lines):
    """Yields (start, end) line ranges of every timing group."""
    index = 0
    while index < len(lines):
        if re.match(r"^\s*timing\s*\(\s*\)\s*\{", lines[index]):
            depth = 0
            start = index
            while True:
                depth += lines[index].count("{") - lines[index].count("}")
                if depth == 0:
                    break
                index += 1
                if index == len(lines):
                    sys.exit("budget_model: unbalanced timing group")
            yield start, index
        index += 1


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("view")
parser.add_argument("model")
args = parser.parse_args()

with open(args.view) as stream:
    lines = stream.read().split("\n")

dropped = set()
kept = 0
for start, end in blocks(lines):
    if any(CHECK.match(line) for line in lines[start:end + 1]):
        dropped.update(range(start, end + 1))
    else:
        kept += 1
if not dropped:
    sys.exit(f"budget_model: {args.view} has no check arcs to take out")

out = [line for index, line in enumerate(lines) if index not in dropped]
text = "\n".join(out)
text, renamed = re.subn(r"^library\s*\(\s*(\w+)\s*\)", r"library (\1_budget)", text, count=1, flags=re.M)
if renamed != 1:
    sys.exit(f"budget_model: {args.view} has no library group")
with open(args.model, "w") as stream:
    stream.write(text)
print(f"budget_model: {args.model}, {kept} timing groups kept, check arcs taken out ({len(dropped)} lines)")
