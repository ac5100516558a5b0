#!/usr/bin/env python3
"""Power by unit and cell kind, from the sign-off power check's instance table"""

import argparse
import collections
import csv
import re
import sys


def kind(instance, cell):
    if cell.startswith(("fakeram", "FILLER", "TAPCELL", "DECAP")):
        return "macro" if cell.startswith("fakeram") else "physical"
    if cell.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL")):
        return "flop"
    if cell.startswith("ICG"):
        return "clock gate"
    if instance.startswith(("clkbuf", "clkload", "clkinv")) or "clknet" in instance:
        return "clock buffer"
    if instance.startswith("hold") or instance.startswith("holdbuf"):
        return "hold buffer"
    return "logic"


def unit(instance):
    name = instance.lstrip("\\")
    parts = re.sub(r"\[\d+\]", "", name).split(".")
    if len(parts) == 1:
        return "(top)"
    if parts[0] == "u_walk_engine" and len(parts) > 2 and parts[1].startswith(("u_", "g_")):
        return parts[0] + "." + parts[1]
    return parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--idle-uw", type=float, default=0.3, help="a flop under this is counted as idle")
    parser.add_argument("--units", type=int, default=12, help="units listed by flop power")
    args = parser.parse_args()

    # Sum each kind, and the flops by unit
    by_kind = collections.defaultdict(lambda: [0, 0.0])
    flops = collections.defaultdict(lambda: [0, 0.0, 0])
    rows = 0
    with open(args.table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows += 1
            total = float(row["total_w"]) * 1e3
            what = kind(row["instance"], row["cell"])
            by_kind[what][0] += 1
            by_kind[what][1] += total
            if what == "flop":
                entry = flops[unit(row["instance"])]
                entry[0] += 1
                entry[1] += total
                if total * 1e3 < args.idle_uw:
                    entry[2] += 1
    if rows == 0:
        sys.exit(f"power_groups: {args.table} holds no instances")

    # Report
    print(f"power_groups: {rows} instances in {args.table}")
    print(f"{'kind':<14} {'cells':>8} {'mW':>8}")
    for what, (count, power) in sorted(by_kind.items(), key=lambda item: -item[1][1]):
        print(f"{what:<14} {count:>8} {power:>8.2f}")
    print()
    print(f"{'unit (flops)':<32} {'flops':>7} {'idle':>7} {'mW':>8}")
    for name, (count, power, idle) in sorted(flops.items(), key=lambda item: -item[1][1])[:args.units]:
        print(f"{name:<32} {count:>7} {idle:>7} {power:>8.2f}")


if __name__ == "__main__":
    main()
