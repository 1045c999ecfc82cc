#!/usr/bin/env python3
"""Outside shares at the partition pins, from rebudget.tcl's tables, held to the partition's budgets."""

import argparse
import csv
import math
import re
import sys

MODES = ("func", "shift")
SIDES = {"max": "SS", "min": "FF"}
BUDGET_ROW = re.compile(r"^\s*(\w+)\s+\{[^}]*\}\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*$")


def fail(message):
    sys.exit(f"rebudget: FAIL {message}")


def read_tables(paths):
    rows = []
    for path in paths:
        try:
            with open(path, newline="") as stream:
                rows.extend(csv.DictReader(stream, delimiter="\t"))
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
    return rows


# Budget tables of the partition SDC: {(group, direction): {(mode, side): ps}}
def read_budgets(path):
    budgets = {}
    direction = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines:
        opening = re.match(r"^set (input|output)_budgets \{\s*$", line)
        if opening:
            direction = opening.group(1)
            continue
        if direction is None:
            continue
        if line.strip() == "}":
            direction = None
            continue
        match = BUDGET_ROW.match(line)
        if not match:
            fail(f"{path}: unreadable budget row: {line.strip()}")
        group = match.group(1)
        func_max, func_min, shift_max, shift_min = (float(value) for value in match.groups()[1:])
        budgets[(group, direction)] = {("func", "max"): func_max, ("func", "min"): func_min,
                                       ("shift", "max"): shift_max, ("shift", "min"): shift_min}
    if not budgets:
        fail(f"{path} holds no input or output budget table")
    return budgets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="budget.tsv of each mode and corner")
    parser.add_argument("--instances", required=True, help="partition instances, space separated")
    parser.add_argument("--sdc", required=True, help="partition SDC with the budget tables")
    parser.add_argument("--margin-ss", type=float, required=True, help="margin for a new maximum (ps)")
    parser.add_argument("--margin-ff", type=float, required=True, help="margin for a new minimum (ps)")
    parser.add_argument("--step", type=float, default=1.0, help="new budgets are rounded outwards to this step (ps)")
    args = parser.parse_args()

    instances = args.instances.split()
    budgets = read_budgets(args.sdc)
    figures = {}
    worst_pins = {}
    for row in read_tables(args.tables):
        if SIDES.get(row["side"]) != row["corner"]:
            fail(f"{row['mode']} {row['corner']} row with side {row['side']}")
        key = (row["group"], row["direction"], row["mode"], row["side"])
        if row["budget_ps"] == "none":
            continue
        figures.setdefault(key, {})[row["instance"]] = float(row["budget_ps"])
        worst_pins.setdefault(key, {})[row["instance"]] = row["worst_pin"]

    failures = []
    measured = {(group, direction) for group, direction, _, _ in figures}
    for group, direction in sorted(measured - set(budgets)):
        failures.append(f"{group} {direction}: measured, but the SDC has no budget for it")
    for group, direction in sorted(set(budgets) - measured):
        failures.append(f"{group} {direction}: budgeted, but no pin of it was timed in any mode")

    header = ["group", "direction", "mode", "side"] + instances + ["worst", "budget", "room", "status", "new", "at"]
    print("\t".join(header))
    for group, direction in sorted(set(budgets) & measured):
        for mode in MODES:
            for side in ("max", "min"):
                budget = budgets[(group, direction)][(mode, side)]
                found = figures.get((group, direction, mode, side), {})
                if not found:
                    print("\t".join([group, direction, mode, side] + ["none"] * len(instances)
                                    + ["none", f"{budget:.0f}", "none", "untimed", "none", ""]))
                    continue
                missing = [name for name in instances if name not in found]
                if missing:
                    failures.append(f"{group} {direction} {mode} {side}: no figure for {' '.join(missing)}")
                    continue
                if side == "max":
                    worst_instance = max(found, key=found.get)
                    room = budget - found[worst_instance]
                    new = math.ceil((found[worst_instance] + args.margin_ss) / args.step) * args.step
                else:
                    worst_instance = min(found, key=found.get)
                    room = found[worst_instance] - budget
                    new = math.floor((found[worst_instance] - args.margin_ff) / args.step) * args.step
                status = "ok" if room >= 0 else "over"
                pin = worst_pins[(group, direction, mode, side)][worst_instance]
                cells = [f"{found[name]:.1f}" for name in instances]
                print("\t".join([group, direction, mode, side] + cells
                                + [f"{found[worst_instance]:.1f}", f"{budget:.0f}", f"{room:.1f}", status,
                                   f"{new:.0f}", pin]))
                if room < 0:
                    failures.append(f"{group} {direction} {mode} {side}: {found[worst_instance]:.1f} ps at {pin}"
                                    f" against a budget of {budget:.0f} ps ({-room:.1f} ps over)")
    if failures:
        for failure in failures:
            print(f"rebudget: FAIL {failure}", file=sys.stderr)
        sys.exit(1)
    print("rebudget: every measured share within its budget", file=sys.stderr)


if __name__ == "__main__":
    main()
