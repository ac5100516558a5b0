#!/usr/bin/env python3
"""Picture of the region that the ECO changed"""

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
KEPT_FILL = (214, 214, 214)
KEPT_EDGE = (168, 168, 168)
MACRO_FILL = (226, 232, 240)
MACRO_EDGE = (110, 125, 145)
ROOM_EDGE = (16, 128, 64)
VIEW_EDGE = (40, 40, 40)

# Colour of each kind of change: fill, then edge
KINDS = {
    "added": ((224, 40, 32), (120, 10, 10)),
    "moved": ((32, 96, 224), (10, 40, 120)),
    "resized": ((240, 160, 0), (130, 80, 0)),
    "moved and resized": ((170, 40, 190), (80, 10, 90)),
}


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the layout before the ECO")
    parser.add_argument("--final", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--cells", required=True, help="the ECO stage's list, whose room line gives the region")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--fill", nargs="*", default=[], help="masters of fill, left out")
    parser.add_argument("--margin", type=float, default=4.0, help="microns shown around the room")
    parser.add_argument("--row-pixels", type=int, default=6, help="least height of a cell row in pixels")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--out", required=True, help="PNG to write")
    return parser.parse_args()


# Read the size and class of every cell in the LEF files
def read_lef(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        for text in Path(path).read_text().splitlines():
            words = text.split("#")[0].split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
            elif macro and words[0] == "SIZE" and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "END" and words[1:] == [macro]:
                macro = None
    return sizes, blocks


# Read the die and the placed cells of a DEF
def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        raise SystemExit(f"region_image: {path} lacks its units, die area or components")
    scale = float(units.group(1))
    cells = {}
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        if place:
            cells[match.group(1)] = (match.group(2), int(place.group(1)) / scale, int(place.group(2)) / scale,
                                     place.group(3))
    return [int(value) / scale for value in die.groups()], cells


# Read the room from the ECO stage's list
def read_room(path):
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "room":
            return [float(value) for value in fields[1:5]]
    raise SystemExit(f"region_image: {path} names no room")


# Find a placed cell's box in microns. The DEF place is the lower left corner
# whatever the orientation.
def box_of(cell, sizes):
    master, x, y, orientation = cell
    if master not in sizes:
        raise SystemExit(f"region_image: no LEF size for {master}")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# Sort the cells of the final layout against the start
def classify(start, final):
    kinds = {}
    for name, cell in final.items():
        old = start.get(name)
        if old is None:
            kinds[name] = "added"
            continue
        moved = old[1:3] != cell[1:3]
        resized = old[0] != cell[0]
        if moved and resized:
            kinds[name] = "moved and resized"
        elif moved:
            kinds[name] = "moved"
        elif resized:
            kinds[name] = "resized"
    return kinds


# Test two boxes for an overlap
def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Draw boxes into a pixel buffer, and write it with its texts as a PNG
class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(WHITE) * (width * height))
        self.texts = []

    def fill(self, left, top, right, bottom, rgb):
        left, right = max(left, 0), min(right, self.width - 1)
        top, bottom = max(top, 0), min(bottom, self.height - 1)
        if left > right or top > bottom:
            return
        run = bytes(rgb) * (right - left + 1)
        for y in range(top, bottom + 1):
            offset = 3 * (y * self.width + left)
            self.pixels[offset:offset + len(run)] = run

    def frame(self, left, top, right, bottom, rgb, thickness=1):
        for step in range(thickness):
            self.fill(left + step, top + step, right - step, top + step, rgb)
            self.fill(left + step, bottom - step, right - step, bottom - step, rgb)
            self.fill(left + step, top + step, left + step, bottom - step, rgb)
            self.fill(right - step, top + step, right - step, bottom - step, rgb)

    def text(self, x, y, words, size=14):
        self.texts.append((x, y, words, size))

    def save(self, path):
        with tempfile.NamedTemporaryFile(suffix=".ppm", delete=False) as raw:
            raw.write(b"P6 %d %d 255\n" % (self.width, self.height))
            raw.write(self.pixels)
        command = ["convert", raw.name, "-font", "DejaVu-Sans", "-fill", "black"]
        for x, y, words, size in self.texts:
            command += ["-pointsize", str(size), "-annotate", f"+{x}+{y}", words]
        command += ["-strip", "-colors", "64", "PNG8:" + path]
        try:
            subprocess.run(command, check=True)
        finally:
            os.unlink(raw.name)


# Map a box in microns onto a panel, with y upwards
class Panel:
    def __init__(self, canvas, left, top, window, scale):
        self.canvas = canvas
        self.left = left
        self.top = top
        self.window = window
        self.scale = scale
        self.width = round((window[2] - window[0]) * scale)
        self.height = round((window[3] - window[1]) * scale)

    def pixels(self, box):
        x0 = max(box[0], self.window[0])
        x1 = min(box[2], self.window[2])
        y0 = max(box[1], self.window[1])
        y1 = min(box[3], self.window[3])
        left = self.left + round((x0 - self.window[0]) * self.scale)
        right = self.left + max(round((x1 - self.window[0]) * self.scale) - 1, left - self.left)
        top = self.top + round((self.window[3] - y1) * self.scale)
        bottom = self.top + max(round((self.window[3] - y0) * self.scale) - 1, top - self.top)
        return left, top, min(right, self.left + self.width - 1), min(bottom, self.top + self.height - 1)

    def cell(self, box, fill, edge):
        left, top, right, bottom = self.pixels(box)
        self.canvas.fill(left, top, right, bottom, edge)
        if right - left >= 2 and bottom - top >= 2:
            self.canvas.fill(left + 1, top + 1, right - 1, bottom - 1, fill)

    def outline(self, box, rgb, thickness=1):
        if overlap(box, self.window):
            self.canvas.frame(*self.pixels(box), rgb, thickness)

    def dot(self, box, rgb, radius=2):
        x = self.left + round(((box[0] + box[2]) / 2 - self.window[0]) * self.scale)
        y = self.top + round((self.window[3] - (box[1] + box[3]) / 2) * self.scale)
        self.canvas.fill(x - radius, y - radius, x + radius, y + radius, rgb)


def main():
    arguments = parse_arguments()
    sizes, blocks = read_lef(arguments.lef)
    die, start = read_def(arguments.start)
    _, final = read_def(arguments.final)
    room = read_room(arguments.cells)
    fill = set(arguments.fill)
    start = {name: cell for name, cell in start.items() if cell[0] not in fill}
    final = {name: cell for name, cell in final.items() if cell[0] not in fill}
    print(f"region_image: {len(start)} cells before and {len(final)} after, fill aside; room {room}")

    # Sort the changes
    kinds = classify(start, final)
    counts = {kind: sum(value == kind for value in kinds.values()) for kind in KINDS}
    if counts["added"] == 0:
        raise SystemExit("region_image: the final layout adds no cell to the start, so the inputs do not show an ECO")
    boxes = {name: box_of(cell, sizes) for name, cell in final.items()}
    macros = [boxes[name] for name, cell in final.items() if cell[0] in blocks]

    # Show the room and a margin, cut into strips so that a cell row gets its least height
    margin = arguments.margin
    window = [max(room[0] - margin, die[0]), max(room[1] - margin, die[1]),
              min(room[2] + margin, die[2]), min(room[3] + margin, die[3])]
    row = min(sizes[cell[0]][1] for cell in final.values() if cell[0] not in blocks)
    least_scale = arguments.row_pixels / row
    strips = max(1, math.ceil((window[2] - window[0]) * least_scale / arguments.width))
    strip_width = (window[2] - window[0]) / strips
    scale = arguments.width / strip_width
    heading = 26
    strip_height = round((window[3] - window[1]) * scale)
    overview_width = arguments.width // 2
    overview_scale = overview_width / (die[2] - die[0])
    overview_height = round((die[3] - die[1]) * overview_scale)
    top_height = 34
    height = top_height + strips * (strip_height + heading) + heading + overview_height + 12
    canvas = Canvas(arguments.width, height)
    canvas.text(8, 22, f"B0 ECO in the fill-buffer room ({room[0]:.1f}, {room[1]:.1f}) to "
                       f"({room[2]:.1f}, {room[3]:.1f}) um, {scale:.0f} pixels per um, in {strips} strip{'s' * (strips > 1)}", 16)

    # Draw each strip: macros, A0's cells dimmed, the old places of moved cells, the changes, the room
    in_view = {kind: 0 for kind in KINDS}
    for strip in range(strips):
        part = [window[0] + strip * strip_width, window[1], window[0] + (strip + 1) * strip_width, window[3]]
        top = top_height + strip * (strip_height + heading) + heading
        canvas.text(8, top - 7, f"x {part[0]:.1f} to {part[2]:.1f} um")
        panel = Panel(canvas, 0, top, part, scale)
        for box in macros:
            if overlap(box, part):
                panel.cell(box, MACRO_FILL, MACRO_EDGE)
        changed = []
        for name, cell in final.items():
            box = boxes[name]
            if cell[0] in blocks or not overlap(box, part):
                continue
            if name in kinds:
                changed.append((name, box))
            else:
                panel.cell(box, KEPT_FILL, KEPT_EDGE)
        for name, box in changed:
            if kinds[name] in ("moved", "moved and resized"):
                panel.outline(box_of(start[name], sizes), KINDS[kinds[name]][0])
        for name, box in changed:
            panel.cell(box, *KINDS[kinds[name]])
            if box[0] >= part[0] or strip == 0:
                in_view[kinds[name]] += 1
        panel.outline(room, ROOM_EDGE, 2)
        canvas.frame(0, top, panel.width - 1, top + panel.height - 1, VIEW_EDGE)

    # Draw the whole block beneath, with every change as a dot and the view framed
    top = top_height + strips * (strip_height + heading) + heading
    canvas.text(8, top - 7, f"whole block, {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um")
    overview = Panel(canvas, 0, top, die, overview_scale)
    for box in macros:
        overview.cell(box, MACRO_FILL, MACRO_EDGE)
    for kind in KINDS:
        for name, value in kinds.items():
            if value == kind:
                overview.dot(boxes[name], KINDS[kind][0])
    overview.outline(room, ROOM_EDGE, 2)
    overview.outline(window, VIEW_EDGE)
    canvas.frame(0, top, overview.width - 1, top + overview.height - 1, VIEW_EDGE)

    # Write the legend beside the whole block
    left = overview_width + 30
    line = top + 10
    entries = [(KEPT_FILL, KEPT_EDGE, "A0 cell, unchanged")]
    for kind, (colour, edge) in KINDS.items():
        entries.append((colour, edge, f"{kind}: {counts[kind]}, {in_view[kind]} in the strips"))
    entries.append((MACRO_FILL, MACRO_EDGE, "SRAM macro"))
    for colour, edge, words in entries:
        canvas.fill(left, line, left + 21, line + 15, edge)
        canvas.fill(left + 1, line + 1, left + 20, line + 14, colour)
        canvas.text(left + 32, line + 13, words)
        line += 28
    canvas.frame(left, line, left + 21, line + 15, KINDS["moved"][0])
    canvas.text(left + 32, line + 13, "place in A0 of a moved cell")
    line += 28
    canvas.frame(left, line, left + 21, line + 15, ROOM_EDGE, 2)
    canvas.text(left + 32, line + 13, "B0 room of the fill buffer")
    line += 28
    canvas.frame(left, line, left + 21, line + 15, VIEW_EDGE)
    canvas.text(left + 32, line + 13, "area shown in the strips above")
    line += 40
    canvas.text(left, line, "Cells are drawn from the DEFs, fill aside; routing is left out.")

    canvas.save(arguments.out)
    summary = ", ".join(f"{kind} {counts[kind]}" for kind in KINDS)
    print(f"region_image: wrote {arguments.out}, {strips} strip{'s' * (strips > 1)} at {scale:.1f} pixels per um; {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
