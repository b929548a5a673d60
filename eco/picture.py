#!/usr/bin/env python3
"""Picture of the ECO area: placed cells, the cells that the patch added and the wires of the nets it touched."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import pictures

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--patch", required=True, help="the patch description that lists the added cells and nets")
parser.add_argument("--margin", type=float, default=40.0, help="um around the added cells")
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--out", required=True)
args = parser.parse_args()

patch = json.load(open(args.patch))
added = {cell["name"] for cell in patch["cells"]}
touched = {net for cell in patch["cells"] for connection in cell["pins"].values() for net in connection.values()}

# NET NUMBERS
# The picture module numbers nets in DEF order; the touched ones are found by name in the same order.
numbers = set()
index = -1
in_nets = False
for line in open(args.def_path):
    tokens = line.split()
    if not tokens:
        continue
    if tokens[0] == "NETS":
        in_nets = True
    elif tokens[0] == "END" and len(tokens) > 1 and tokens[1] == "NETS":
        break
    elif in_nets and tokens[0] == "-":
        index += 1
        if tokens[1].replace("\\", "") in touched:
            numbers.add(index)

sizes, blocks = pictures.read_lefs(args.lef)
design = pictures.read_def(args.def_path, sizes, blocks)
micron = design.micron

# ADDED CELLS AND WINDOW
places = {}
for line in open(args.def_path):
    match = re.match(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
    if match and match.group(1) in added:
        places[match.group(1)] = (int(match.group(3)) / micron, int(match.group(4)) / micron, sizes[match.group(2)])
if set(places) != added:
    raise SystemExit(f"picture: added cells not placed in the DEF: {sorted(added - set(places))}")
margin = args.margin
x1 = min(x for x, _, _ in places.values()) - margin
y1 = min(y for _, y, _ in places.values()) - margin
x2 = max(x + size[0] for x, _, size in places.values()) + margin
y2 = max(y + size[1] for _, y, size in places.values()) + margin
scale = args.width / (x2 - x1)
height = int((y2 - y1) * scale) + 1
canvas = pictures.Canvas(args.width, height + 40)

def pixel_box(x, y, width, height_db):
    return int((x - x1) * scale), int(height - (y + height_db - y1) * scale), max(1, int(width * scale)), max(1, int(height_db * scale))

# CELLS, PALE BY UNIT
for unit, x, y, width, cell_height in design.cells:
    x, y = x / micron, y / micron
    if x + width < x1 or x > x2 or y + cell_height < y1 or y > y2:
        continue
    colour = pictures.UNITS[unit][1]
    pale = tuple(int(255 - (255 - channel) * 0.25) for channel in colour)
    px, py, pw, ph = pixel_box(x, y, width, cell_height)
    canvas.box(px, py, pw, ph, pale)

# WIRES OF THE TOUCHED NETS
for layer in pictures.SIGNAL_LAYERS:
    segments = design.segments[layer]
    nets = design.segment_net[layer]
    for number in range(len(nets)):
        if nets[number] not in numbers:
            continue
        sx1, sy1, sx2, sy2 = (value / micron for value in segments[4 * number:4 * number + 4])
        left, right = max(sorted((sx1, sx2))[0], x1), min(sorted((sx1, sx2))[1], x2)
        bottom, top = max(sorted((sy1, sy2))[0], y1), min(sorted((sy1, sy2))[1], y2)
        if left > right or bottom > top:
            continue
        px, py, pw, ph = pixel_box(left, bottom, right - left, top - bottom)
        canvas.box(px - 1, py - 1, pw + 2, ph + 2, pictures.LAYER_COLOURS[layer])

# ADDED CELLS
for name, (x, y, size) in sorted(places.items()):
    px, py, pw, ph = pixel_box(x, y, size[0], size[1])
    canvas.box(px, py, pw, ph, (0, 0, 0))
    canvas.text(px, py - 16, name, 12)

at = 10 + canvas.text(10, height + 12, "ECO cells black, wires of their nets on", 14)
for layer in pictures.SIGNAL_LAYERS:
    at += 12 + canvas.text(at + 12, height + 12, layer, 14, pictures.LAYER_COLOURS[layer])
canvas.write(args.out)
print(f"picture: {len(places)} added cells, {len(numbers)} nets, {args.out}")
