#!/usr/bin/env python3
"""Macro places"""

import argparse
import json
import sys

from lef_sizes import read_sizes

ROW = 0.270
SITE = 0.054
PIN_PITCH = 0.048


def on_grid(core_y, y, upward):
    """Nearest y on a row boundary whose macro pins land on the pin layer's tracks."""
    rows = round((y - core_y) / ROW)
    for step in range(0, 64):
        for candidate in ((rows + step, rows - step) if upward else (rows - step, rows + step)):
            value = round(core_y + candidate * ROW, 3)
            if (value >= y - 1e-6) != upward and abs(value - y) > 1e-6:
                continue
            if abs(round(value / PIN_PITCH) * PIN_PITCH - value) < 1e-6:
                return value
    sys.exit(f"macros: no grid point near y = {y}")


def site_x(core_x, x, upward):
    sites = (x - core_x) / SITE
    sites = int(-(-sites // 1)) if upward else int(sites // 1)
    return round(core_x + sites * SITE, 3)


def pair(left_x, y, width, channel):
    """A mirrored pair whose pin edges face a shared channel."""
    right_x = round(left_x + width + channel, 3)
    return [(left_x, y, "MY"), (right_x, y, "R0")], [round(left_x + width, 3), y, right_x]


def main():
    parser = argparse.ArgumentParser(description="Work out the macro places from the data flow.")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--staging", default="fakeram7_128x64")
    parser.add_argument("--walk-cache", default="fakeram_32x46")
    parser.add_argument("--staging-channel", type=float, default=16.0, help="between the pin edges of a staging pair")
    parser.add_argument("--walk-cache-channel", type=float, default=8.0)
    parser.add_argument("--row-channel", type=float, default=20.0, help="between the two staging rows")
    parser.add_argument("--west-gap", type=float, default=8.0, help="from the keep-out halo to the staging array")
    parser.add_argument("--channel-density", type=float, default=60, help="percent allowed in the pair channels")
    parser.add_argument("--b0-density", type=float, default=50, help="percent allowed between the staging rows")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    with open(args.floorplan) as handle:
        plan = json.load(handle)
    sizes = read_sizes(args.lef)
    core_x, core_y, core_right, core_top = plan["core"]
    halo = plan["macro_halo"]
    staging_w, staging_h, _ = sizes[args.staging]
    cache_w, cache_h, _ = sizes[args.walk_cache]
    blockages = []

    # Staging: four mirrored pairs in two rows east of the keep-out
    start_x = site_x(core_x, plan["keepout_halo"][2] + args.west_gap, True)
    row_a_y = on_grid(core_y, core_top - staging_h, False)
    row_b_y = on_grid(core_y, row_a_y - args.row_channel - staging_h, False)
    staging = []
    for row_y in (row_a_y, row_b_y):
        left_x = start_x
        for _ in range(2):
            places, channel = pair(left_x, row_y, staging_w, args.staging_channel)
            staging += places
            blockages.append([channel[0], row_y, channel[2], round(row_y + staging_h, 3), args.channel_density])
            left_x = site_x(core_x, places[1][0] + staging_w + 2 * halo, True)
    row_end = round(staging[3][0] + staging_w, 3)
    if row_end + halo > core_right:
        sys.exit(f"macros: the staging rows end at {row_end}, past the core at {core_right}")

    # Design-in room between the staging rows, held at lower density
    b0_region = [start_x, round(row_b_y + staging_h + halo, 3), row_end, round(row_a_y - halo, 3)]
    blockages.append(b0_region + [args.b0_density])

    # Walk cache: mirrored pairs along the south edge, from the south-east corner westwards
    cache_y = on_grid(core_y, core_y, True)
    walk_cache = []
    right_x = core_right
    for _ in range(4):
        left_x = site_x(core_x, right_x - 2 * cache_w - args.walk_cache_channel, False)
        places, channel = pair(left_x, cache_y, cache_w, args.walk_cache_channel)
        walk_cache = places + walk_cache
        blockages.append([channel[0], cache_y, channel[2], round(cache_y + cache_h, 3), args.channel_density])
        right_x = round(left_x - 2 * halo, 3)

    # Log: one mirrored pair in the south-west corner
    log, channel = pair(site_x(core_x, core_x, True), cache_y, staging_w, args.staging_channel)
    blockages.append([channel[0], cache_y, channel[2], round(cache_y + staging_h, 3), args.channel_density])

    places = {"staging": staging, "walk_cache": walk_cache, "log": log}
    with open(args.json, "w") as handle:
        json.dump({"places": places, "blockages": blockages, "b0_region": b0_region,
                   "sizes": {"staging": [staging_w, staging_h], "walk_cache": [cache_w, cache_h], "log": [staging_w, staging_h]},
                   "staging_rows": [row_a_y, row_b_y], "staging_x": [start_x, row_end]}, handle, indent=2)

    with open(args.tcl, "w") as handle:
        handle.write("# Macro places from the data flow\n")
        for role, slots in places.items():
            handle.write(f"set macro_places({role}) {{\n")
            for x, y, orient in slots:
                handle.write(f"    {{{x} {y} {orient}}}\n")
            handle.write("}\n")
        handle.write("set channel_blockages {\n")
        for box in blockages:
            handle.write(f"    {{{' '.join(str(v) for v in box)}}}\n")
        handle.write("}\n")
        handle.write(f"set b0_region {{{' '.join(str(v) for v in b0_region)}}}\n")

    for role, slots in places.items():
        print(f"macros: {role}: " + ", ".join(f"{orient} at ({x}, {y})" for x, y, orient in slots))
    print(f"macros: staging rows at y {row_a_y} and {row_b_y}, x {start_x} to {row_end}; design-in room {b0_region}")


if __name__ == "__main__":
    main()
