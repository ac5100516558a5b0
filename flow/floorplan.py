#!/usr/bin/env python3
"""Block outline"""

import argparse
import json
import math
import sys

from lef_sizes import netlist_cells, read_sizes

ROW = 0.270
SITE = 0.054


def main():
    parser = argparse.ArgumentParser(description="Lay the core and keep-out into the fixed die, and report the utilization.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--die-width", type=float, required=True)
    parser.add_argument("--die-height", type=float, required=True)
    parser.add_argument("--utilization", type=float, default=0.62, help="target, reported against")
    parser.add_argument("--growth", type=float, default=0.14, help="cell area added for scan, clock tree and repair")
    parser.add_argument("--macro-halo", type=float, default=1.0)
    parser.add_argument("--keepout", type=float, default=15.0)
    parser.add_argument("--keepout-halo", type=float, default=2.0)
    parser.add_argument("--keepout-x", type=float, default=0.35, help="keep-out centre as a share of the die width")
    parser.add_argument("--margin-x", type=float, default=1.296, help="core to die edge, east and west")
    parser.add_argument("--margin-y", type=float, default=2.16, help="core to die edge, north and south")
    parser.add_argument("--tap", default="TAPCELL_ASAP7_75t_L")
    parser.add_argument("--tap-distance", type=float, default=25.0)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    cells = netlist_cells(args.netlist)
    missing = sorted(master for master in cells if master not in sizes)
    if missing:
        sys.exit(f"floorplan: no LEF size for {', '.join(missing[:5])}")

    # Sum the standard cells and the macros with their halos
    cell_area = 0.0
    cell_count = 0
    macro_area = 0.0
    halo_area = 0.0
    macros = {}
    for master, count in cells.items():
        width, height, kind = sizes[master]
        if kind == "BLOCK":
            macros[master] = count
            macro_area += count * width * height
            halo_area += count * ((width + 2 * args.macro_halo) * (height + 2 * args.macro_halo) - width * height)
        else:
            cell_area += count * width * height
            cell_count += count
    keepout_area = (args.keepout + 2 * args.keepout_halo) ** 2
    grown_area = cell_area * (1 + args.growth)
    tap_width, tap_height, _ = sizes[args.tap]

    # Fit whole rows and sites into the die inside the margins
    die_width, die_height = args.die_width, args.die_height
    margin_x, margin_y = args.margin_x, args.margin_y
    core_rows = math.floor(round((die_height - 2 * margin_y) / ROW, 6))
    core_height = round(core_rows * ROW, 3)
    core_sites = math.floor(round((die_width - 2 * margin_x) / SITE, 6))
    core_width = round(core_sites * SITE, 3)
    core = [margin_x, margin_y, round(margin_x + core_width, 3), round(margin_y + core_height, 3)]

    # Centre the keep-out at its share of the width and at mid-height
    centre_x = round(args.keepout_x * die_width, 3)
    centre_y = round(die_height / 2, 3)
    half = args.keepout / 2
    keepout = [round(centre_x - half, 3), round(centre_y - half, 3), round(centre_x + half, 3), round(centre_y + half, 3)]
    reach = half + args.keepout_halo
    keepout_halo = [round(centre_x - reach, 3), round(centre_y - reach, 3), round(centre_x + reach, 3), round(centre_y + reach, 3)]

    # Report the utilization of the synthesized and the grown cells with the taps
    taps = core_rows * (core_width / args.tap_distance + 2)
    tap_area = taps * tap_width * tap_height
    free = core_width * core_height - macro_area - halo_area - keepout_area
    figures = {
        "cell_count": cell_count,
        "cell_area_um2": round(cell_area, 1),
        "grown_cell_area_um2": round(grown_area, 1),
        "tap_estimate": round(taps),
        "tap_area_um2": round(tap_area, 1),
        "macros": macros,
        "macro_area_um2": round(macro_area, 1),
        "macro_halo_area_um2": round(halo_area, 1),
        "keepout_area_um2": round(keepout_area, 1),
        "free_area_um2": round(free, 1),
        "utilization_target_pct": round(100 * args.utilization, 2),
        "utilization_grown_pct": round(100 * (grown_area + tap_area) / free, 2),
        "utilization_synthesized_pct": round(100 * (cell_area + tap_area) / free, 2),
        "die": [0.0, 0.0, die_width, die_height],
        "core": core,
        "core_rows": core_rows,
        "core_sites": core_sites,
        "keepout": keepout,
        "keepout_halo": keepout_halo,
        "macro_halo": args.macro_halo,
    }
    with open(args.json, "w") as handle:
        json.dump(figures, handle, indent=2)

    with open(args.tcl, "w") as handle:
        handle.write("# Fixed outline\n")
        handle.write(f"set die_area {{{' '.join(str(v) for v in figures['die'])}}}\n")
        handle.write(f"set core_area {{{' '.join(str(v) for v in core)}}}\n")
        handle.write(f"set keepout {{{' '.join(str(v) for v in keepout)}}}\n")
        handle.write(f"set keepout_halo {{{' '.join(str(v) for v in keepout_halo)}}}\n")

    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um (fixed), core {core_width:.3f} x {core_height:.3f} um ({core_rows} rows, {core_sites} sites)")
    print(f"floorplan: {cell_count} cells, {cell_area:.0f} um2, grown {args.growth:.0%} to {grown_area:.0f} um2, about {taps:.0f} taps ({tap_area:.0f} um2)")
    print(f"floorplan: macros {macro_area:.0f} um2, halos {halo_area:.0f} um2, keep-out with halo {keepout_area:.0f} um2, free {free:.0f} um2")
    print(f"floorplan: utilization {figures['utilization_grown_pct']:.1f}% grown, {figures['utilization_synthesized_pct']:.1f}% as synthesized (target {100 * args.utilization:.0f}%)")
    print(f"floorplan: keep-out {keepout} centred at ({centre_x}, {centre_y})")


if __name__ == "__main__":
    main()
