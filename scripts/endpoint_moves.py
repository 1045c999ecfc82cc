#!/usr/bin/env python3
"""Slack moves between two endpoint tables of one level (flow/scripts/endpoint_table.tcl):
an earlier reading (a repair's own) and a later one (after routing, or sign-off's extraction)."""

import argparse
import csv
import re
import sys

LIMIT = 60.0


def read(path):
    table = {}
    try:
        with open(path, newline="") as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                table[(row["endpoint"], row["check"])] = float(row["slack_ps"])
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"endpoint_moves: FAIL cannot read {path}: {error}")
    if not table:
        sys.exit(f"endpoint_moves: FAIL {path} has no endpoint")
    return table


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("earlier")
parser.add_argument("later")
parser.add_argument("--margin", type=float, required=True, help="the repair's margin (ps)")
parser.add_argument("--band", type=float, default=5.0, help="endpoints read from margin to margin + band count as repaired (ps)")
parser.add_argument("--ram", default=r"(fakeram|u_ram)", help="pattern of RAM pins")
parser.add_argument("--worst", type=int, default=5, help="worst moves listed per class")
args = parser.parse_args()
earlier, later = read(args.earlier), read(args.later)
ram = re.compile(args.ram)

# An endpoint missing from a table was more than LIMIT from failing there.
print("check\tclass\tendpoints\trepaired\tworst_move_ps\tworst_repaired_move_ps\tnew_below_limit_ps\tat")
for check in ("hold", "setup"):
    for label, is_ram in (("RAM pins", True), ("other", False)):
        names = [name for (name, kind) in earlier if kind == check and bool(ram.search(name)) == is_ram]
        moves = sorted((later.get((name, check), LIMIT) - earlier[(name, check)], name) for name in names)
        repaired = [(move, name) for move, name in moves
                    if args.margin <= earlier[(name, check)] <= args.margin + args.band]
        entered = [slack for (name, kind), slack in later.items()
                   if kind == check and bool(ram.search(name)) == is_ram and (name, kind) not in earlier]
        worst = moves[0] if moves else (0.0, "")
        worst_repaired = repaired[0][0] if repaired else 0.0
        lowest_new = f"{min(entered):.1f}" if entered else "none"
        print(f"{check}\t{label}\t{len(moves)}\t{len(repaired)}\t{worst[0]:.1f}\t{worst_repaired:.1f}\t{lowest_new}\t{worst[1]}")
        for move, name in moves[:args.worst]:
            print(f"#\t{check}\t{label}\t{move:.1f}\t{earlier[(name, check)]:.1f} -> {later.get((name, check), LIMIT):.1f}\t{name}")
