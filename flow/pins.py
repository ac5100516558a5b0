#!/usr/bin/env python3
"""Pin sides"""

import argparse
import json

# Interface groups in the order of the top's port list, with their side
GROUPS = [
    ("rob", "top", ["rob_commit_valid", "rob_commit_tag*", "rob_squash_valid", "rob_squash_tag*",
                    "rob_switch_valid", "rob_switch_asid*", "rob_switch_vmid*", "rob_switch_guest_root*",
                    "rob_switch_host_root*", "rob_switch_two_stage"]),
    ("core_reset", "top", ["rst_n"]),
    ("lookup0", "top", ["lookup0_*"]),
    ("lookup1", "top", ["lookup1_*"]),
    ("l2", "bottom", ["l2_*"]),
    ("l2tlb", "right", ["l2tlb_*"]),
    ("inv", "right", ["inv_*"]),
    ("apb", "left", ["psel", "penable", "pwrite", "paddr*", "pwdata*", "pstrb*", "pprot*",
                     "prdata*", "pready", "pslverr", "pclk", "presetn"]),
    ("scan", "left", ["scan_en", "scan_in*", "scan_out*"]),
]


def span(low, high):
    return [round(low, 3), round(high, 3)]


def main():
    parser = argparse.ArgumentParser(description="Work out the pin regions of each interface.")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    with open(args.floorplan) as handle:
        plan = json.load(handle)
    with open(args.macros) as handle:
        macros = json.load(handle)
    width, height = plan["die"][2], plan["die"][3]
    core_x, core_y, core_right, core_top = plan["core"]
    staging_x, staging_end = macros["staging_x"]
    log_w, log_h = macros["sizes"]["log"]
    cache_h = macros["sizes"]["walk_cache"][1]
    log_top = max(y for _, y, _ in macros["places"]["log"]) + log_h
    log_end = max(x for x, _, _ in macros["places"]["log"]) + log_w
    cache_x = min(x for x, _, _ in macros["places"]["walk_cache"])
    cache_top = max(y for _, y, _ in macros["places"]["walk_cache"]) + cache_h
    middle = round(width / 2, 3)

    # North: the broadcasts over the commit logic, the clock in the middle, the lookups over the staging rows
    regions = {
        "rob": ("top", span(core_x + 0.1 * width, middle - 4)),
        "core_reset": ("top", span(middle - 3, middle - 1)),
        "lookup0": ("top", span(middle + 2, (staging_x + staging_end) / 2)),
        "lookup1": ("top", span((staging_x + staging_end) / 2 + 1, core_right - 2)),
        # South: the L2 port between the log pair and the walk cache
        "l2": ("bottom", span(log_end + 4, cache_x - 4)),
        # East: the L2 TLB beside the staging rows, invalidations below
        "l2tlb": ("right", span(height / 2, core_top - 2)),
        "inv": ("right", span(cache_top + 2, height / 2 - 1)),
        # West: the APB port above the keep-out, scan below it
        "apb": ("left", span(height / 2, core_top - 2)),
        "scan": ("left", span(log_top + 2, height / 2 - 2)),
    }

    with open(args.tcl, "w") as handle:
        handle.write("# Pin regions by interface\n")
        handle.write(f"set clock_pin {{{middle} {height}}}\n")
        handle.write("set pin_groups {\n")
        for name, side, patterns in GROUPS:
            edge, (low, high) = regions[name]
            handle.write(f"    {{{name} {edge} {low} {high} {{{' '.join(patterns)}}}}}\n")
        handle.write("}\n")

    print(f"pins: clk at ({middle}, {height})")
    for name, side, _ in GROUPS:
        edge, (low, high) = regions[name]
        print(f"pins: {name} on the {edge} edge from {low} to {high} um")


if __name__ == "__main__":
    main()
