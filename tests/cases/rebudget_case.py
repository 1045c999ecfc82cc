#!/usr/bin/env python3
"""Writes rebudget.tcl tables for four partition instances whose shares sit
1 ps inside every budget of the partition SDC, except one share that is
OVER ps past its budget, for scripts/rebudget_table.py."""

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--sdc", required=True)
parser.add_argument("--instances", required=True)
parser.add_argument("--over", default="u_chain2 rx input func max", help="instance group direction mode side")
parser.add_argument("--by", type=float, default=5.0)
args = parser.parse_args()

budgets = []
direction = None
for line in Path(args.sdc).read_text().splitlines():
    opening = re.match(r"^set (input|output)_budgets \{", line)
    if opening:
        direction = opening.group(1)
    elif direction and line.strip() == "}":
        direction = None
    elif direction:
        fields = re.match(r"^\s*(\w+)\s+\{[^}]*\}\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", line)
        if fields:
            group = fields.group(1)
            values = [float(value) for value in fields.groups()[1:]]
            budgets.append((group, direction, dict(zip([("func", "max"), ("func", "min"), ("shift", "max"), ("shift", "min")], values))))

over = tuple(args.over.split())
header = "mode\tcorner\tinstance\tgroup\tdirection\tside\tbudget_ps\tpins\ttimed\tworst_pin\n"
for mode in ("func", "shift"):
    for side, corner in (("max", "SS"), ("min", "FF")):
        rows = [header]
        for instance in args.instances.split():
            for group, direction, limits in budgets:
                inward = -1.0 if side == "max" else 1.0
                if (instance, group, direction, mode, side) == over:
                    inward = args.by if side == "max" else -args.by
                share = limits[(mode, side)] + inward
                rows.append(f"{mode}\t{corner}\t{instance}\t{group}\t{direction}\t{side}\t{share:.1f}\t1\t1\t{instance}/{group}_pin\n")
        folder = Path(args.folder) / f"{mode}-{corner}"
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "budget.tsv").write_text("".join(rows))
