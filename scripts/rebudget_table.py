#!/usr/bin/env python3
"""Partition port budgets from the flat outside shares that rebudget.tcl wrote."""

import argparse
import csv
import math
import sys

MODES = ("func", "shift")
SIDES = {"max": "SS", "min": "FF"}


def read_tables(paths):
    rows = []
    for path in paths:
        with open(path, newline="") as stream:
            rows.extend(csv.DictReader(stream, delimiter="\t"))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="budget.tsv of each mode and corner")
    parser.add_argument("--instances", required=True, help="partition instances, space separated")
    parser.add_argument("--margin-ss", type=float, required=True, help="margin added to the maxima (ps)")
    parser.add_argument("--margin-ff", type=float, required=True, help="margin taken off the minima (ps)")
    parser.add_argument("--step", type=float, default=5.0, help="budgets are rounded outwards to this step (ps)")
    args = parser.parse_args()

    instances = args.instances.split()
    figures = {}
    worst_pins = {}
    for row in read_tables(args.tables):
        if SIDES.get(row["side"]) != row["corner"]:
            sys.exit(f"rebudget: FAIL {row['mode']} {row['corner']} row with side {row['side']}")
        key = (row["group"], row["direction"], row["mode"], row["side"])
        if row["budget_ps"] == "none":
            continue
        figures.setdefault(key, {})[row["instance"]] = float(row["budget_ps"])
        worst_pins.setdefault(key, {})[row["instance"]] = row["worst_pin"]

    groups = []
    for group, direction, _, _ in figures:
        if (group, direction) not in groups:
            groups.append((group, direction))

    failures = []
    header = ["group", "direction", "mode", "side"] + instances + ["worst", "budget", "at"]
    print("\t".join(header))
    for group, direction in groups:
        for mode in MODES:
            for side in ("max", "min"):
                found = figures.get((group, direction, mode, side), {})
                missing = [name for name in instances if name not in found]
                if not found:
                    print("\t".join([group, direction, mode, side] + ["none"] * len(instances) + ["none", "none", ""]))
                    continue
                if missing:
                    failures.append(f"{group} {direction} {mode} {side}: no figure for {' '.join(missing)}")
                    continue
                if side == "max":
                    worst_instance = max(found, key=found.get)
                    budget = math.ceil((found[worst_instance] + args.margin_ss) / args.step) * args.step
                else:
                    worst_instance = min(found, key=found.get)
                    budget = math.floor((found[worst_instance] - args.margin_ff) / args.step) * args.step
                cells = [f"{found[name]:.1f}" for name in instances]
                pin = worst_pins[(group, direction, mode, side)][worst_instance]
                print("\t".join([group, direction, mode, side] + cells
                                + [f"{found[worst_instance]:.1f}", f"{budget:.0f}", pin]))
    if failures:
        for failure in failures:
            print(f"rebudget: FAIL {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
