#!/usr/bin/env python3
"""Cells by unit"""

import argparse
import re
import sys

from lef_sizes import read_sizes

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def unit_of(name, depth):
    """The instance path of the unit that holds a cell, down to the given depth."""
    parts = re.split(r"\.(?![^\[]*\])", name.lstrip("\\"))[:-1]
    return ".".join(parts[:depth]) if parts else "(top)"


def main():
    parser = argparse.ArgumentParser(description="Count the cells of each unit of the flat netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--depth", type=int, default=1, help="levels of the instance path that name a unit")
    parser.add_argument("--detail", nargs="*", default=[], help="units whose inner units are counted too")
    parser.add_argument("--walk-slots", default="")
    parser.add_argument("--max-slvt", type=float, default=25.0, help="largest share of SLVT cells in percent")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    with open(args.netlist) as handle:
        text = handle.read()

    # Count cells, flops and SLVT cells by unit
    units = {}
    inner = {}
    total = {"cells": 0, "flops": 0, "slvt": 0, "area": 0.0}
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        top = unit_of(name, args.depth)
        unit = units.setdefault(top, {"cells": 0, "flops": 0, "slvt": 0, "area": 0.0})
        records = [unit, total]
        if top in args.detail:
            records.append(inner.setdefault(unit_of(name, args.depth + 1), {"cells": 0, "flops": 0, "slvt": 0, "area": 0.0}))
        flop = master.startswith(("DFF", "SDF"))
        slvt = master.endswith("_SL")
        area = sizes[master][0] * sizes[master][1] if master in sizes else 0.0
        for record in records:
            record["cells"] += 1
            record["flops"] += flop
            record["slvt"] += slvt
            record["area"] += area

    lines = [f"Cells by unit of {args.netlist}" + (f" (WALK_SLOTS={args.walk_slots})" if args.walk_slots else ""), ""]
    lines.append(f"{'unit':<40} {'cells':>8} {'flops':>8} {'area um2':>10}")
    for name, unit in sorted(units.items(), key=lambda item: -item[1]["cells"]):
        lines.append(f"{name:<40} {unit['cells']:>8} {unit['flops']:>8} {unit['area']:>10.1f}")
    lines.append(f"{'total':<40} {total['cells']:>8} {total['flops']:>8} {total['area']:>10.1f}")
    if inner:
        lines.append("")
        lines.append(f"{'inner unit':<40} {'cells':>8} {'flops':>8} {'area um2':>10}")
        for name, unit in sorted(inner.items(), key=lambda item: -item[1]["cells"]):
            lines.append(f"{name:<40} {unit['cells']:>8} {unit['flops']:>8} {unit['area']:>10.1f}")
    share = 100.0 * total["slvt"] / max(total["cells"], 1)
    lines.append("")
    lines.append(f"SLVT cells: {total['slvt']} of {total['cells']} ({share:.1f}%, at most {args.max_slvt:.0f}%)")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if share > args.max_slvt:
        sys.exit(f"unit_cells: SLVT share {share:.1f}% is over {args.max_slvt:.0f}%")


if __name__ == "__main__":
    main()
