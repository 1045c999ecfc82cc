#!/usr/bin/env python3
"""Power section of the flat hand-off reports, read from sign-off's power of both levels."""

import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path

MARKER = "[RAM estimate]"


def fail(message):
    print(f"flat_power: FAIL {message}")
    sys.exit(1)


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"cannot read {path}")
    rows = []
    with path.open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                powers = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            except (KeyError, TypeError, ValueError):
                fail(f"unreadable line in {path}: {row}")
            rows.append((row["instance"], row["cell"], *powers))
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_figures(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"cannot read {path}")
    report = json.loads(path.read_text())
    try:
        power = report["checks"]["power"]
        figures = power["figures"]
        return {
            "total": figures["power_mw"]["value"],
            "macro": figures["macro_power_mw"]["value"],
            "run": next(item["text"] for item in power["items"] if item["name"] == "total"),
        }
    except (KeyError, StopIteration, TypeError):
        fail(f"{path} has no power figures")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", type=Path, required=True, help="sign-off output of cpe_top")
    parser.add_argument("--partition", type=Path, required=True, help="sign-off output of the partition")
    parser.add_argument("--partition-name", default="cpe_chain")
    parser.add_argument("--limits", type=Path, required=True, help="the partition's limits, for power.macro_mw")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    top_rows = read_instances(args.top)
    partition_rows = read_instances(args.partition)
    top = read_figures(args.top)
    partition = read_figures(args.partition)
    try:
        added = tomllib.loads(args.limits.read_text())["power"]["macro_mw"]
    except (OSError, KeyError, tomllib.TOMLDecodeError):
        fail(f"no power.macro_mw in {args.limits}")

    rams = [row for row in partition_rows if row[1].startswith("fakeram")]
    if not rams:
        fail(f"no RAM in the power of {args.partition_name}")
    unknown = sorted({row[1] for row in rams} - set(added))
    if unknown:
        fail(f"no power.macro_mw for {', '.join(unknown)}")

    # Sign-off counts each RAM at its Liberty power plus power.macro_mw, and
    # each partition instance of the top at its own run's total. The report
    # is written only when its sums give sign-off's figures back.
    ram_total = sum(row[5] + added[row[1]] for row in rams)
    if abs(ram_total - partition["macro"]) > 0.01:
        fail(f"RAMs of {args.partition_name} add up to {ram_total:.3f} mW, sign-off has {partition['macro']:.3f}")
    spine = sum(row[5] for row in top_rows if row[0] not in args.instances)
    placed = [row[0] for row in top_rows if row[0] in args.instances]
    if sorted(placed) != sorted(args.instances):
        fail(f"the power of cpe_top lists partitions {placed}, not {args.instances}")
    count = len(args.instances)
    if abs(spine + count * partition["total"] - top["total"]) > 0.05:
        fail(f"spine and partitions add up to {spine + count * partition['total']:.3f} mW, sign-off has {top['total']:.3f}")

    lines = [
        f"# Power of cpe_top with {', '.join(args.instances)} from sign-off's power of both levels",
        f"# Figures marked {MARKER} rest on the typical-only Liberty of the RAMs and on the fixed power that"
        " sign-off adds for each (power.macro_mw), because no characterised power model of the RAMs exists.",
        f"# cpe_top: {top['run']}. {args.partition_name}: {partition['run']}.",
        "",
        "## Summary (mW)",
        f"{'part':<28} {'total':>8} {'RAMs':>8}",
        f"{'cpe_top':<28} {top['total']:8.2f} {count * ram_total:8.2f} {MARKER}",
        f"{'spine cells':<28} {spine:8.2f} {0:8.2f}",
        f"{args.partition_name + ', each of ' + str(count):<28} {partition['total']:8.2f} {ram_total:8.2f} {MARKER}",
        "",
        f"## RAMs of one {args.partition_name} (mW)",
        f"{'instance':<36} {'cell':<16} {'internal':>9} {'switching':>9} {'leakage':>9} {'Liberty':>9} {'added':>9} {'total':>9}",
    ]
    for name, cell, internal, switching, leakage, total in sorted(rams):
        lines.append(f"{name:<36} {cell:<16} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {total:9.3f}"
                     f" {added[cell]:9.3f} {total + added[cell]:9.3f} {MARKER}")
    lines.append("# end of report")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"flat_power: {len(rams)} RAMs a partition, {count * ram_total:.2f} mW of {top['total']:.2f} in {args.out}")


if __name__ == "__main__":
    main()
