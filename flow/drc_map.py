#!/usr/bin/env python3
"""Router markers by place and kind

Usage: flow/drc_map.py REPORT [--tile UM] [--width UM] [--height UM]
Reads the detailed router's marker report (-output_drc) and prints the
markers by type and layer, then a map of marker counts in tiles, north up.
"""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--tile", type=float, default=10.0)
parser.add_argument("--width", type=float, default=203.472)
parser.add_argument("--height", type=float, default=103.68)
args = parser.parse_args()

# Read each marker's type, layer and box
markers = []
kind = None
box = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
with open(args.report) as report:
    for line in report:
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
            continue
        match = box.search(line)
        if match:
            x0, y0, x1, y1 = map(float, match.groups()[:4])
            markers.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
if not markers:
    sys.exit(f"no marker read from {args.report}")

# Count by type and layer
print(f"{len(markers)} markers")
by_kind = collections.Counter((kind, layer) for kind, layer, _, _ in markers)
for (kind, layer), count in sorted(by_kind.items(), key=lambda item: -item[1])[:15]:
    print(f"  {count:6d}  {kind} on {layer}")

# Map in tiles, north up, as counts (X for 100 or more)
columns = int(args.width / args.tile) + 1
rows = int(args.height / args.tile) + 1
tiles = collections.Counter((int(x / args.tile), int(y / args.tile)) for _, _, x, y in markers)
print(f"markers in tiles of {args.tile:g} um, north up (. none, X 100 or more)")
for row in reversed(range(rows)):
    cells = []
    for column in range(columns):
        count = tiles.get((column, row), 0)
        cells.append("." if count == 0 else "X" if count >= 100 else f"{count // 10}")
    print(f"  {row * args.tile:6.1f} {''.join(cells)}")
print("  (digits are tens of markers)")
