#!/usr/bin/env python3
"""Spare cell islands

Reads the placed standard cells, the macros and the core of a level, and writes island centres
such that every cell and every free bin of the core lies within the reach of one. Islands are picked greedily where they take
in the most cells not yet within reach, then moved to the centre of the cells nearest to them
wherever that keeps every cell within reach, so they sit in the logic that they serve. Last, an
island whose cells the others reach is dropped.

    spare_islands.py --cells CELLS.txt --reach 21 --output ISLANDS.txt
"""

import argparse
import math
import sys

BIN = 2.0


def read_input(path):
    core = None
    macros = []
    cells = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "core" and len(words) == 5:
                core = tuple(float(word) for word in words[1:])
            elif words[0] == "macro" and len(words) == 5:
                macros.append(tuple(float(word) for word in words[1:]))
            elif words[0] == "cell" and len(words) == 3:
                cells.append((float(words[1]), float(words[2])))
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if core is None or not cells:
        raise ValueError(f"{path}: no core or no cells")
    return core, macros, cells


def inside(point, box, margin):
    x, y = point
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def placeable_width(centre, core, macros, halo, window):
    # Width of the row line through the centre, within the packing window, that no macro or its halo covers
    x, y = centre
    left = max(core[0], x - window)
    right = min(core[2], x + window)
    covered = sorted((max(left, box[0] - halo), min(right, box[2] + halo)) for box in macros
                     if box[1] - halo <= y <= box[3] + halo and box[0] - halo < right and box[2] + halo > left)
    free = 0.0
    edge = left
    for start, end in covered:
        if start > edge:
            free += start - edge
        edge = max(edge, end)
    return free + max(0.0, right - edge)


def pick_islands(core, macros, cells, reach, halo, window, min_width):
    x0, y0, x1, y1 = core
    columns = int(math.ceil((x1 - x0) / BIN))
    rows = int(math.ceil((y1 - y0) / BIN))

    # Count the cells in bins, and give every free bin a count of one more, so that the islands
    # also reach the free rows into which later steps may move cells
    counts = {}
    for x, y in cells:
        key = (min(columns - 1, int((x - x0) / BIN)), min(rows - 1, int((y - y0) / BIN)))
        counts[key] = counts.get(key, 0) + 1

    # Candidate centres clear of the macros
    candidates = []
    for column in range(columns):
        for row in range(rows):
            centre = (x0 + (column + 0.5) * BIN, y0 + (row + 0.5) * BIN)
            if not any(inside(centre, box, 0.0) for box in macros):
                counts[(column, row)] = counts.get((column, row), 0) + 1
            # An island is packed on the rows within the window around its centre, so a centre in a
            # channel between macros whose rows cannot hold its widest cell has no room for it
            if not any(inside(centre, box, halo) for box in macros) \
                    and placeable_width(centre, core, macros, halo, window) >= min_width:
                candidates.append((column, row, centre))
    span = int(reach / BIN)
    disk = [(dx, dy) for dx in range(-span, span + 1) for dy in range(-span, span + 1)
            if math.hypot(dx * BIN, dy * BIN) <= reach - BIN * 0.75]

    # Take the candidate that reaches the most uncovered cells, until none is left
    uncovered = dict(counts)
    islands = []
    while uncovered:
        best = None
        best_gain = 0
        for column, row, centre in candidates:
            gain = 0
            for dx, dy in disk:
                gain += uncovered.get((column + dx, row + dy), 0)
            if gain > best_gain:
                best_gain = gain
                best = (column, row, centre)
        if best is None:
            raise ValueError(f"{sum(uncovered.values())} cells lie out of reach of every candidate")
        column, row, centre = best
        islands.append(centre)
        for dx, dy in disk:
            uncovered.pop((column + dx, row + dy), None)
        print(f"spare islands: island {len(islands)} at ({centre[0]:.1f}, {centre[1]:.1f}) takes {best_gain} cells",
              file=sys.stderr)
    return islands


def farthest(cells, islands):
    return max(min(math.hypot(x - ix, y - iy) for ix, iy in islands) for x, y in cells)


def prune_islands(cells, free, islands, reach):
    # Drop islands whose points the others reach, the island with the fewest nearest cells first
    points = cells + free
    while len(islands) > 1:
        nearest = [0] * len(islands)
        for x, y in cells:
            nearest[min(range(len(islands)), key=lambda index: math.hypot(x - islands[index][0], y - islands[index][1]))] += 1
        dropped = False
        for index in sorted(range(len(islands)), key=lambda index: nearest[index]):
            trial = islands[:index] + islands[index + 1:]
            near = [(x, y) for x, y in points if math.hypot(x - islands[index][0], y - islands[index][1]) <= reach]
            if not near or farthest(near, trial) <= reach:
                print(f"spare islands: island at ({islands[index][0]:.1f}, {islands[index][1]:.1f}) dropped, the others reach its cells",
                      file=sys.stderr)
                islands = trial
                dropped = True
                break
        if not dropped:
            return islands
    return islands


def free_points(core, macros):
    x0, y0, x1, y1 = core
    points = []
    for column in range(int(math.ceil((x1 - x0) / BIN))):
        for row in range(int(math.ceil((y1 - y0) / BIN))):
            point = (min(x1, x0 + (column + 0.5) * BIN), min(y1, y0 + (row + 0.5) * BIN))
            if not any(inside(point, box, 0.0) for box in macros):
                points.append(point)
    return points


def centre_islands(core, macros, cells, free, islands, reach, halo, window, min_width):
    # Move each island to the mean of its nearest cells, where every cell stays within reach
    for _ in range(4):
        groups = [[] for _ in islands]
        for x, y in cells:
            nearest = min(range(len(islands)), key=lambda index: math.hypot(x - islands[index][0], y - islands[index][1]))
            groups[nearest].append((x, y))
        moved = 0
        for index, group in enumerate(groups):
            if not group:
                continue
            mean = (sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group))
            if any(inside(mean, box, halo) for box in macros) \
                    or placeable_width(mean, core, macros, halo, window) < min_width:
                continue
            trial = list(islands)
            trial[index] = mean
            near = [(x, y) for x, y in cells + free if math.hypot(x - mean[0], y - mean[1]) < 2 * reach
                    or math.hypot(x - islands[index][0], y - islands[index][1]) < 2 * reach]
            if farthest(near, trial) <= reach:
                islands = trial
                moved += 1
        if moved == 0:
            break
    return islands


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cells", required=True, help="core, macro and cell lines in um")
    parser.add_argument("--reach", type=float, required=True, help="greatest distance from a cell to its island, um")
    parser.add_argument("--halo", type=float, default=1.5, help="clearance of an island centre from a macro, um")
    parser.add_argument("--window", type=float, default=4.0, help="half width of the rows on which an island is packed, um")
    parser.add_argument("--min-width", type=float, default=0.0,
                        help="free row width that an island centre needs within the window, um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    core, macros, cells = read_input(args.cells)
    islands = pick_islands(core, macros, cells, args.reach, args.halo, args.window, args.min_width)
    free = free_points(core, macros)
    islands = centre_islands(core, macros, cells, free, islands, args.reach, args.halo, args.window, args.min_width)
    islands = prune_islands(cells, free, islands, args.reach)
    islands.sort()
    worst = max(farthest(cells, islands), farthest(free, islands))
    with open(args.output, "w") as file:
        for x, y in islands:
            file.write(f"{x:.3f} {y:.3f}\n")
    print(f"spare islands: {len(islands)} islands, every one of {len(cells)} cells and every free bin within {worst:.1f} um (reach {args.reach} um)")
    return 0 if worst <= args.reach else 1


if __name__ == "__main__":
    sys.exit(main())
