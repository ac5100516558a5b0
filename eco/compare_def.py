#!/usr/bin/env python3
"""Supply straps and macro places of two layouts"""

import argparse
import re
import sys
from pathlib import Path


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"compare_def: no {name} section")
    return match.group(1)


def supply_shapes(text, nets, layers):
    """Every wire and via of the supply nets on the layers named, one string each."""
    shapes = {}
    for statement in section(text, "SPECIALNETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match or match.group(1) not in nets:
            continue
        net = match.group(1)
        wiring = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+", statement, maxsplit=1)
        if len(wiring) < 2:
            continue
        for segment in re.split(r"\s+NEW\s+", wiring[1]):
            segment = " ".join(segment.split())
            layer = segment.split(" ", 1)[0]
            if layer in layers:
                shapes.setdefault((net, layer), set()).add(segment)
    return shapes


def macro_places(text, masters):
    """Master, status, place and orientation of each macro."""
    places = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match or match.group(2) not in masters:
            continue
        place = re.search(r"\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        places[match.group(1)] = (match.group(2),) + (place.groups() if place else ("UNPLACED",))
    return places


def components(text):
    """Master and place of every cell."""
    cells = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        cells[match.group(1)] = (match.group(2), place.groups() if place else None)
    return cells


def signal_wiring(text):
    """The routed wiring of each signal net, as one string."""
    wiring = {}
    for statement in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        routed = re.split(r"\+\s+ROUTED\s+", statement, maxsplit=1)
        wiring[match.group(1)] = " ".join(routed[1].split()) if len(routed) > 1 else ""
    return wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the layout before the change")
    parser.add_argument("final", help="DEF of the layout after the change")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--layers", nargs="+", required=True, help="layers whose supply wiring must not change")
    parser.add_argument("--macros", nargs="+", required=True, help="masters of the macros that must not move")
    parser.add_argument("--fill", nargs="*", default=[], help="masters of fill, left out of the cell counts")
    parser.add_argument("--max-changed", type=int, help="most cells of the start that may move or change size")
    args = parser.parse_args()

    start = Path(args.start).read_text()
    final = Path(args.final).read_text()
    failed = 0

    # Compare the supply wiring layer by layer
    before = supply_shapes(start, args.nets, args.layers)
    after = supply_shapes(final, args.nets, args.layers)
    for key in sorted(set(before) | set(after)):
        old = before.get(key, set())
        new = after.get(key, set())
        lost = old - new
        gained = new - old
        status = "same" if not lost and not gained else "CHANGED"
        print(f"compare: {key[0]} on {key[1]}: {len(old)} shapes before, {len(new)} after, "
              f"{len(lost)} lost, {len(gained)} new, {status}")
        for shape in sorted(lost)[:3]:
            print(f"compare:   lost {shape}")
        for shape in sorted(gained)[:3]:
            print(f"compare:   new {shape}")
        failed += bool(lost or gained)
    if not before:
        print("compare: no supply wiring found on the layers named")
        failed += 1

    # Compare the macros one by one
    old_places = macro_places(start, args.macros)
    new_places = macro_places(final, args.macros)
    for name in sorted(set(old_places) | set(new_places)):
        if old_places.get(name) != new_places.get(name):
            print(f"compare: macro {name} was {old_places.get(name)}, is {new_places.get(name)}")
            failed += 1
    if not old_places:
        print("compare: no macros found")
        failed += 1
    print(f"compare: {len(old_places)} macros, {len(new_places)} after, "
          f"{sum(old_places.get(name) == new_places.get(name) for name in old_places)} in place")

    # Count the cells added, removed, moved and resized, fill aside, and the signal nets rerouted
    if args.max_changed is not None:
        old_cells = {name: cell for name, cell in components(start).items() if cell[0] not in args.fill}
        new_cells = {name: cell for name, cell in components(final).items() if cell[0] not in args.fill}
        kept = set(old_cells) & set(new_cells)
        moved = sum(old_cells[name][1] != new_cells[name][1] for name in kept)
        resized = sum(old_cells[name][0] != new_cells[name][0] for name in kept)
        old_wiring = signal_wiring(start)
        new_wiring = signal_wiring(final)
        rerouted = sum(old_wiring.get(name) != wiring for name, wiring in new_wiring.items())
        print(f"compare: cells added {len(set(new_cells) - kept)}, removed {len(set(old_cells) - kept)}, "
              f"moved {moved}, resized {resized}; signal nets rerouted or new {rerouted}")
        if moved + resized > args.max_changed:
            print(f"compare: {moved + resized} cells moved or resized, over {args.max_changed}")
            failed += 1

    print(f"compare: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
