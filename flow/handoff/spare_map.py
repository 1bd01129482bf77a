#!/usr/bin/env python3
"""Spare island map of a layout

Draws a level's die, its macros, its design cells and its spare islands from a DEF as an SVG:
design cells in grey, spare cells in red, and around each island's centre the 25 um reach of the
plan. Islands are numbered from west to east, as in doc/spare_cells.rst. A picture rule turns it into a PNG.

    spare_map.py --def final.def --lef CELLS.lef ... --output spares.svg
"""

import argparse
import re
import sys
from collections import defaultdict

REACH_UM = 25.0
SCALE = 4.0


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
            if size and kind:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    text = open(args.def_path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    width = (die[2] - die[0]) * SCALE
    height = (die[3] - die[1]) * SCALE

    # Sort the components
    blocks = []
    cells = []
    islands = defaultdict(list)
    for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section, re.M):
        if master not in sizes:
            print(f"spare map: FAIL, no LEF for {master}")
            return 1
        w, h, kind = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = (int(x) / units, int(y) / units, w, h)
        spare = re.match(r"^spare_i(\d+)_", name)
        if kind == "BLOCK":
            blocks.append(box)
        elif spare:
            islands[spare.group(1)].append(box)
        elif not re.match(r"^(TAPCELL|FILLER|DECAP)", master):
            cells.append(box)
    if not islands:
        print(f"spare map: FAIL, {args.def_path} holds no spare islands")
        return 1

    # Draw in the level's frame, north up
    def place(x, y):
        return (x - die[0]) * SCALE, height - (y - die[1]) * SCALE

    shapes = [f'<rect x="0" y="0" width="{width:.1f}" height="{height:.1f}" fill="white" stroke="black" stroke-width="2"/>']
    for x, y, w, h in blocks:
        left, top = place(x, y + h)
        shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{w * SCALE:.1f}" height="{h * SCALE:.1f}" fill="#9ab" stroke="#567"/>')
    for x, y, w, h in cells:
        left, top = place(x, y + h)
        shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{max(w * SCALE, 1):.1f}" height="{h * SCALE:.1f}" fill="#ccc"/>')
    for number, boxes in sorted(islands.items()):
        centre_x = sum(x + w / 2 for x, _, w, _ in boxes) / len(boxes)
        centre_y = sum(y + h / 2 for _, y, _, h in boxes) / len(boxes)
        cx, cy = place(centre_x, centre_y)
        shapes.append(f'<circle cx="{cx:.1f}" cy="{cy:.1f}" r="{REACH_UM * SCALE:.1f}" fill="#d22" fill-opacity="0.08" stroke="#d22" stroke-width="2"/>')
        for x, y, w, h in boxes:
            left, top = place(x, y + h)
            shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{w * SCALE:.1f}" height="{h * SCALE:.1f}" fill="#d22"/>')
    with open(args.output, "w") as file:
        file.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}" viewBox="0 0 {width:.1f} {height:.1f}">\n')
        file.write("\n".join(shapes) + "\n</svg>\n")
    print(f"spare map: {len(islands)} islands, {len(cells)} design cells, {len(blocks)} blocks, in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
