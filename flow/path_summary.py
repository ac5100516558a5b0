#!/usr/bin/env python3
"""Worst paths by unit"""

import argparse
import re

PIN = re.compile(r"^\s+(?:\d+\s+)?(?:[\d.]+\s+)*[\d.-]+\s+[\d.-]+\s+[v^]\s+(\S+)\s+\((\S+)\)")


def unit_of(name):
    """The unit of a pin or register: the first level of its instance path, or the port."""
    name = name.split("/")[0].lstrip("\\")
    parts = re.split(r"\.(?![^\[]*\])", name)
    return parts[0] if len(parts) > 1 else "port"


def paths(text):
    """Yield start, end, group, levels and slack of each path of a timing report."""
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (\S+)", block).group(1)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.MULTILINE)
        arrival = block.split("data arrival time")[0]
        cells = []
        for line in arrival.splitlines():
            match = PIN.match(line)
            if match and "/" in match.group(1):
                instance = match.group(1).rsplit("/", 1)[0]
                if not cells or cells[-1] != instance:
                    cells.append(instance)
        yield start, end, group, max(len(cells) - 2, 0) if "/" in start or "$" in start else max(len(cells) - 1, 0), float(slack.group(1)) if slack else 0.0


MACRO = re.compile(r"u_macro$")


def path_class(start, end, through):
    """The class of a path: its ports, SRAMs, or the ROB broadcasts that it carries."""
    start_instance = start.split("/")[0]
    end_instance = end.split("/")[0]
    if MACRO.search(start_instance):
        return "from SRAM"
    if MACRO.search(end_instance):
        return "into SRAM"
    if any("u_rob_broadcast" in name for name in [start] + through):
        return "ROB fanout"
    if "/" not in start and "$" not in start and "." not in start:
        return "port to reg" if "/" in end or "." in end else "port to port"
    if "/" not in end and "." not in end:
        return "reg to port"
    return "reg to reg"


def classes(text, count):
    """Print the worst path, the number below zero and the levels of each class."""
    rows = {}
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.MULTILINE)
        through = [match.group(1) for match in map(PIN.match, block.split("data arrival time")[0].splitlines()) if match]
        rows.setdefault(path_class(start, end, through), []).append((float(slack.group(1)) if slack else 0.0, start, end))
    print(f"{'class':<12} {'paths':>6} {'below 0':>8} {'worst ps':>9}  worst path")
    for name, members in sorted(rows.items(), key=lambda item: min(item[1])[0]):
        worst = min(members)
        below = sum(1 for slack, _, _ in members if slack < 0)
        print(f"{name:<12} {len(members):>6} {below:>8} {worst[0]:>9.1f}  {worst[1]} -> {worst[2]}")


def main():
    parser = argparse.ArgumentParser(description="Summarize the worst paths of a timing report by unit.")
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--classes", action="store_true", help="also count the paths of each class")
    args = parser.parse_args()

    with open(args.report) as handle:
        text = handle.read()
    if args.classes:
        classes(text, args.count)
        print()
    rows = sorted(paths(text), key=lambda row: row[4])[:args.count]
    print(f"{'slack ps':>9} {'levels':>6}  {'group':<12} {'from unit':<16} {'to unit':<16} start -> end")
    for start, end, group, levels, slack in rows:
        print(f"{slack:>9.1f} {levels:>6}  {group:<12} {unit_of(start):<16} {unit_of(end):<16} {start} -> {end}")


if __name__ == "__main__":
    main()
