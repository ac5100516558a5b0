# Routed track use picture

import argparse
import bisect
import os
import re
import subprocess
import sys
import tempfile


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the macros")
    parser.add_argument("--layers", default="M2-M7", help="signal layers, as first-last")
    parser.add_argument("--focus", default="M7", help="layer drawn in a panel of its own")
    parser.add_argument("--tile", type=float, default=2.28, help="tile edge in um")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--out", help="picture to write; without it only the figures are printed")
    return parser.parse_args()


# Routing layers of the technology and the obstructions of the macros
def read_lef(paths):
    layers = {}
    macros = {}
    for path in paths:
        layer = None
        macro = None
        in_obstruction = False
        obstruction_layer = None
        with open(path) as lef:
            for text in lef:
                words = text.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = {"name": words[1], "routing": False}
                    continue
                if layer is not None:
                    if words[0] == "END" and words[1:] == [layer["name"]]:
                        if layer["routing"]:
                            layers[layer["name"]] = layer
                        layer = None
                    elif words[0] == "TYPE":
                        layer["routing"] = words[1] == "ROUTING"
                    elif words[0] == "DIRECTION":
                        layer["direction"] = words[1]
                    elif words[0] in ("WIDTH", "SPACING") and words[0].lower() not in layer and len(words) == 3:
                        layer[words[0].lower()] = float(words[1])
                    continue
                if words[0] == "MACRO":
                    macro = {"name": words[1], "obstructions": []}
                elif macro is not None:
                    if words[0] == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif words[0] == "OBS":
                        in_obstruction = True
                    elif in_obstruction and words[0] == "LAYER":
                        obstruction_layer = words[1]
                    elif in_obstruction and words[0] == "RECT":
                        box = [float(word) for word in words[1:5]]
                        macro["obstructions"].append((obstruction_layer, box))
                    elif in_obstruction and words[0] == "END" and len(words) == 1:
                        in_obstruction = False
                    elif words[0] == "END" and words[1:] == [macro["name"]]:
                        macros[macro["name"]] = macro
                        macro = None
    return layers, macros


# Box of a macro obstruction placed with an orientation, in DEF units
def place_box(box, size, x, y, orientation, units):
    width, height = size
    x1, y1, x2, y2 = box
    if orientation in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orientation in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    if orientation in ("E", "W", "FE", "FW"):
        x1, y1, x2, y2 = y1, x1, y2, x2
    return (x + round(x1 * units), y + round(y1 * units), x + round(x2 * units), y + round(y2 * units))


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
PATCH = re.compile(r"RECT\s*\([^)]*\)")


# Points of a routing statement, with * for the coordinate before
def points_of(text):
    points = []
    for x, y in POINT.findall(PATCH.sub("", text)):
        last_x, last_y = points[-1] if points else (None, None)
        points.append((last_x if x == "*" else int(x), last_y if y == "*" else int(y)))
    return points


# Die, tracks, macros, blockages, supply shapes and signal wires of a DEF
def read_def(path, macros):
    design = {"tracks": {}, "macros": [], "blockages": [], "supply": [], "wires": []}
    section = None
    component = ""
    with open(path) as def_file:
        for text in def_file:
            words = text.split()
            if not words:
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(word) for word in words if word.lstrip("-").isdigit()]
                elif words[0] == "TRACKS":
                    start, count, step = int(words[2]), int(words[4]), int(words[6])
                    for layer in words[8:words.index(";")]:
                        entry = design["tracks"].setdefault(layer, {"X": set(), "Y": set()})
                        entry[words[1]].update(range(start, start + count * step, step))
                elif words[0] in ("COMPONENTS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if section == "COMPONENTS":
                component = text if words[0] == "-" else component + text
                if not component.rstrip().endswith(";"):
                    continue
                parts = component.split()
                component = ""
                if parts[2] not in macros:
                    continue
                place = re.search(r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", " ".join(parts))
                design["macros"].append((parts[1], parts[2], int(place.group(1)), int(place.group(2)), place.group(3)))
            elif section == "BLOCKAGES":
                if words[:2] == ["-", "LAYER"]:
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    design["blockages"].append((words[2], numbers[-4:]))
            elif section == "SPECIALNETS":
                routed = re.match(r"\s*(?:\+\s*ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(.*)", text)
                if routed and int(routed.group(2)) > 0:
                    points = points_of(routed.group(3))
                    half = int(routed.group(2)) // 2
                    for (x1, y1), (x2, y2) in zip(points, points[1:]):
                        design["supply"].append((routed.group(1), (min(x1, x2) - (half if x1 == x2 else 0), min(y1, y2) - (half if y1 == y2 else 0),
                                                                  max(x1, x2) + (half if x1 == x2 else 0), max(y1, y2) + (half if y1 == y2 else 0))))
            elif section == "NETS":
                routed = re.match(r"\s*(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+(\S+)\s+(.*)", text)
                if routed:
                    points = points_of(routed.group(2))
                    for (x1, y1), (x2, y2) in zip(points, points[1:]):
                        design["wires"].append((routed.group(1), x1, y1, x2, y2))
    return design


# Split a span along one axis over the tiles that it crosses
def spread(low, high, tile, count):
    first = max(0, low // tile)
    last = min(count - 1, (high - 1) // tile) if high > low else first
    for index in range(first, last + 1):
        share = min(high, (index + 1) * tile) - max(low, index * tile)
        if share > 0:
            yield index, share


# Merge overlapping intervals
def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


# Free track length and wire length of each tile and layer, in um
def measure(design, layers, macros, names, tile_um):
    units = design["units"]
    die = design["die"]
    tile = round(tile_um * units)
    columns = -(-(die[2] - die[0]) // tile)
    rows = -(-(die[3] - die[1]) // tile)
    blockers = {name: [] for name in names}
    for name, box in design["blockages"] + design["supply"]:
        if name in blockers:
            blockers[name].append(box)
    for instance, master, x, y, orientation in design["macros"]:
        macro = macros[master]
        for name, box in macro["obstructions"]:
            if name in blockers:
                blockers[name].append(place_box(box, macro["size"], x, y, orientation, units))
    free = {}
    for name in names:
        layer = layers[name]
        vertical = layer["direction"] == "VERTICAL"
        tracks = sorted(design["tracks"][name]["X" if vertical else "Y"])
        clearance = round((layer["spacing"] + layer["width"] / 2) * units)
        blocked = {}
        for x1, y1, x2, y2 in blockers[name]:
            across_low, across_high, along_low, along_high = (x1, x2, y1, y2) if vertical else (y1, y2, x1, x2)
            first = bisect.bisect_right(tracks, across_low - clearance)
            last = bisect.bisect_left(tracks, across_high + clearance)
            for track in tracks[first:last]:
                blocked.setdefault(track, []).append((along_low - clearance, along_high + clearance))
        grid = [[0.0] * columns for _ in range(rows)]
        along_count, along_low, along_high = (rows, die[1], die[3]) if vertical else (columns, die[0], die[2])
        for track in tracks:
            across_index = min((track - (die[0] if vertical else die[1])) // tile, (columns if vertical else rows) - 1)
            lengths = [0] * along_count
            for index, share in spread(along_low, along_high, tile, along_count):
                lengths[index] += share
            for low, high in merge(blocked.get(track, [])):
                for index, share in spread(max(low, along_low), min(high, along_high), tile, along_count):
                    lengths[index] -= share
            for index, length in enumerate(lengths):
                row, column = (index, across_index) if vertical else (across_index, index)
                grid[row][column] += length / units
        free[name] = grid
    wire = {name: [[0.0] * columns for _ in range(rows)] for name in names}
    for name, x1, y1, x2, y2 in design["wires"]:
        if name not in wire:
            continue
        grid = wire[name]
        if y1 == y2:
            row = min(max(0, y1 // tile), rows - 1)
            for column, share in spread(min(x1, x2), max(x1, x2), tile, columns):
                grid[row][column] += share / units
        else:
            column = min(max(0, x1 // tile), columns - 1)
            for row, share in spread(min(y1, y2), max(y1, y2), tile, rows):
                grid[row][column] += share / units
    return free, wire, rows, columns


# Colour of a use fraction: dark blue, blue, green, yellow, red, then white above full
RAMP = [(0.0, (10, 10, 40)), (0.25, (30, 70, 200)), (0.5, (30, 170, 90)), (0.75, (240, 220, 40)), (1.0, (220, 30, 30))]
NO_TRACK = (110, 110, 110)


def colour(use):
    if use is None:
        return NO_TRACK
    if use > 1.0:
        return (255, 255, 255)
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if use <= high:
            part = (use - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


# Use of each tile over a set of layers; None where less than one track's length is free
def use_grid(free, wire, names, rows, columns, tile_um):
    grid = []
    for row in range(rows):
        line = []
        for column in range(columns):
            capacity = sum(free[name][row][column] for name in names)
            length = sum(wire[name][row][column] for name in names)
            line.append(length / capacity if capacity > tile_um else None)
        grid.append(line)
    return grid


# Write the picture: one panel for all signal layers, one for the focus layer, and a legend
def draw(path, panels, design, macros, rows, columns, tile_um, width):
    units = design["units"]
    die = design["die"]
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    scale = width / die_width
    panel_height = round(die_height * scale)
    heading = 24
    legend = 48
    height = len(panels) * (panel_height + heading) + legend
    pixels = bytearray(bytes((0, 0, 0)) * (width * height))

    def paint(x, y, rgb):
        if 0 <= x < width and 0 <= y < height:
            offset = 3 * (y * width + x)
            pixels[offset:offset + 3] = bytes(rgb)

    outlines = []
    for instance, master, x, y, orientation in design["macros"]:
        w, h = macros[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            w, h = h, w
        outlines.append(((x - die[0]) / units, (y - die[1]) / units, (x - die[0]) / units + w, (y - die[1]) / units + h))
    for name, box in design["blockages"]:
        outlines.append(tuple((value - die[index % 2]) / units for index, value in enumerate(box)))
    outlines = sorted(set(outlines))

    texts = []
    for number, (label, grid) in enumerate(panels):
        top = number * (panel_height + heading) + heading
        texts.append((6, top - 6, label))
        for y in range(panel_height):
            row = min(int((die_height - (y + 0.5) / scale) / tile_um), rows - 1)
            for x in range(width):
                column = min(int((x + 0.5) / scale / tile_um), columns - 1)
                paint(x, top + y, colour(grid[row][column]))
        for x1, y1, x2, y2 in outlines:
            left, right = round(x1 * scale), round(x2 * scale) - 1
            upper, lower = top + round((die_height - y2) * scale), top + round((die_height - y1) * scale) - 1
            for x in range(left, right + 1):
                paint(x, upper, (255, 255, 255))
                paint(x, lower, (255, 255, 255))
            for y in range(upper, lower + 1):
                paint(left, y, (255, 255, 255))
                paint(right, y, (255, 255, 255))

    legend_top = len(panels) * (panel_height + heading) + 10
    bar_left, bar_width, bar_height = 60, 400, 14
    for x in range(bar_width + bar_width // 8):
        use = x / bar_width
        for y in range(bar_height):
            paint(bar_left + x, legend_top + y, colour(use))
    for y in range(bar_height):
        for x in range(24):
            paint(bar_left + bar_width + bar_width // 8 + 40 + x, legend_top + y, NO_TRACK)
    for percent in (0, 25, 50, 75, 100):
        texts.append((bar_left + round(percent / 100 * bar_width) - 14, legend_top + bar_height + 16, f"{percent}%"))
    texts.append((bar_left + bar_width + 30, legend_top + bar_height + 16, "over"))
    texts.append((bar_left + bar_width + bar_width // 8 + 70, legend_top + 12, "no free track"))

    with tempfile.NamedTemporaryFile(suffix=".ppm", delete=False) as raw:
        raw.write(b"P6 %d %d 255\n" % (width, height))
        raw.write(pixels)
    command = ["convert", raw.name, "-font", "DejaVu-Sans", "-pointsize", "13", "-fill", "white"]
    for x, y, text in texts:
        command += ["-annotate", f"+{x}+{y}", text]
    command += ["-colors", "64", "PNG8:" + path]
    try:
        subprocess.run(command, check=True)
    finally:
        os.unlink(raw.name)


def main():
    arguments = parse_arguments()
    layers, macros = read_lef(arguments.lef)
    order = sorted(layers, key=lambda name: int(re.sub(r"\D", "", name) or 0))
    first, last = arguments.layers.split("-")
    names = order[order.index(first):order.index(last) + 1]
    design = read_def(arguments.def_file, macros)

    # Refuse a layout without signal wires, whose picture would read as empty
    if not any(name in names for name, *_ in design["wires"]):
        print(f"error: {arguments.def_file} holds no signal wires on {arguments.layers}", file=sys.stderr)
        return 1
    free, wire, rows, columns = measure(design, layers, macros, names, arguments.tile)

    # Print the figures of each layer and of all of them
    print(f"routed track use of {arguments.def_file}, tiles of {arguments.tile} um, {columns} x {rows}")
    for name in names + ["all"]:
        group = names if name == "all" else [name]
        length = sum(sum(map(sum, wire[layer])) for layer in group)
        capacity = sum(sum(map(sum, free[layer])) for layer in group)
        grid = use_grid(free, wire, group, rows, columns, arguments.tile)
        uses = [use for line in grid for use in line if use is not None]
        over = sum(1 for use in uses if use > 0.8)
        full = sum(1 for use in uses if use > 1.0)
        print(f"{name:4s} {length:10.0f} um of wire on {capacity:10.0f} um of free track, {100 * length / capacity:5.1f}% used, "
              f"tiles over 80% {over}, over 100% {full}, most {100 * max(uses):5.1f}%")

    # Draw the panels
    if arguments.out:
        panels = [(f"Routed track use, {names[0]} to {names[-1]}", use_grid(free, wire, names, rows, columns, arguments.tile)),
                  (f"Routed track use, {arguments.focus}", use_grid(free, wire, [arguments.focus], rows, columns, arguments.tile))]
        draw(arguments.out, panels, design, macros, rows, columns, arguments.tile, arguments.width)


if __name__ == "__main__":
    sys.exit(main())
