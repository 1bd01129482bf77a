#!/usr/bin/env python3
# Spare cell table from the hand-off
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LEVELS = ("acq_top", "acq_accum")
SPARE = re.compile(r"spare_i(\d\d)_")
TIE = re.compile(r"spare_i\d\d_tie")
ROTATED = {"E", "W", "FE", "FW"}
TIE_NET = re.compile(r"spare_i\d\d_low\d+$")
SCAN_PINS = {"SI", "SE", "CLK"}
OUTPUTS = {"Y", "QN", "Q", "CON", "SN"}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = path.read_text()
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise ValueError(f"no cell sizes in {', '.join(str(path) for path in paths)}")
    return sizes


def read_spares(path):
    text = path.read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    spares = []
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-" or not fields[1].startswith("spare"):
            continue
        name, master = fields[1], fields[2]
        if not SPARE.match(name):
            raise ValueError(f"{path}: {name} is not named spare_iNN_... after its island")
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            raise ValueError(f"{path}: spare cell {name} is not placed")
        spares.append({"name": name, "master": master, "x": int(place.group(1)) / units,
                       "y": int(place.group(2)) / units, "orientation": place.group(3), "used": False})

    # A spare is in use once one of its logic inputs is on a net other than its island's tie nets
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no NETS section")
    by_name = {cell["name"]: cell for cell in spares}
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]*\))*)", section.group(1), re.M):
        net = match.group(1)
        if TIE_NET.match(net):
            continue
        for cell_name, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            cell = by_name.get(cell_name)
            if cell and not TIE.match(cell_name) and pin not in SCAN_PINS and pin not in OUTPUTS:
                cell["used"] = True
    return spares


def cell_type(master):
    # name a kit cell without its suffix, and its threshold unless it is R
    kit = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", master)
    if not kit:
        return master
    return kit.group(1) if kit.group(2) == "R" else f"{kit.group(1)} ({kit.group(2)})"


def counts(cells):
    tally = Counter(cell_type(cell["master"]) for cell in cells)
    if not tally:
        return "none"
    return ", ".join(f"{count} {name}" for name, count in sorted(tally.items(), key=lambda item: (-item[1], item[0])))


WEST_TOLERANCE_UM = 2.0


def island_rows(level, spares, sizes):
    islands = {}
    for cell in spares:
        if cell["master"] not in sizes:
            raise ValueError(f"{level}: no size for {cell['master']} of {cell['name']}")
        width, height = sizes[cell["master"]]
        if cell["orientation"] in ROTATED:
            width, height = height, width
        cell["centre"] = (cell["x"] + width / 2, cell["y"] + height / 2)
        islands.setdefault(SPARE.match(cell["name"]).group(1), []).append(cell)

    rows = []
    previous = None
    for number in sorted(islands):
        cells = islands[number]
        x = sum(cell["centre"][0] for cell in cells) / len(cells)
        y = sum(cell["centre"][1] for cell in cells) / len(cells)
        # Islands are numbered by the centres that the sowing planned, and an island packed on its
        # rows may stand up to a few sites west of the next one where both were planned in one column
        if previous and x < previous[1] - WEST_TOLERANCE_UM:
            raise ValueError(f"{level}: island {number} (x = {x:.1f} um) lies west of island {previous[0]} "
                             f"(x = {previous[1]:.1f} um), but islands are numbered from west to east")
        previous = (number, x)
        ties = [cell for cell in cells if TIE.match(cell["name"])]
        logic = [cell for cell in cells if not TIE.match(cell["name"])]
        used = [cell for cell in logic if cell["used"]]
        rows.append([number, f"({x:.1f}, {y:.1f})", counts(logic), counts(ties),
                     ", ".join(f"{cell['name']} ({cell_type(cell['master'])})" for cell in used) if used else "none"])
    logic = [cell for cell in spares if not TIE.match(cell["name"])]
    ties = [cell for cell in spares if TIE.match(cell["name"])]
    used = [cell for cell in logic if cell["used"]]
    rows.append(["total", f"{len(islands)} islands", counts(logic), counts(ties), f"{len(used)} in use"])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--run", required=True, help="run that made the layouts")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS))
    parser.add_argument("--without-spares", nargs="*", default=[], help="levels whose layouts hold no spare cells")
    parser.add_argument("--lef", nargs="+", required=True, type=Path, help="LEF views of the kit's cells")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    lines = [f".. Generated by flow/handoff/spare_cells.py from the hand-off of run {args.run}; make handoff checks it.", ""]
    try:
        sizes = read_sizes(args.lef)
        for level in args.levels:
            spares = read_spares(args.handoff / level / f"{level}.def")
            lines += [f".. spares-{level}-table-start", ""]
            if level in args.without_spares:
                if spares:
                    raise ValueError(f"{level} is listed without spare cells, but its DEF holds {len(spares)}")
                lines += [f"``{level}`` holds no spare cells.", ""]
                print(f"spare cells: {level} holds none, as listed")
            else:
                if not spares:
                    raise ValueError(f"{level}.def holds no spare cells (spare_iNN_...); "
                                     f"name the level in --without-spares if it has none")
                rows = island_rows(level, spares, sizes)
                lines += [".. list-table::", "   :header-rows: 1", ""]
                for row in [["island", "place (um)", "cells", "tie cells", "in use"]] + rows:
                    lines.append(f"   * - {row[0]}")
                    lines.extend(f"     - {cell}" for cell in row[1:])
                lines.append("")
                print(f"spare cells: {level} holds {len(spares)} in {len(rows) - 1} islands")
            lines += [f".. spares-{level}-table-end", ""]
    except (OSError, ValueError, AttributeError) as error:
        print(f"spare cells: FAIL, {error}")
        return 1

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines).rstrip() + "\n")
    print(f"spare cells: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
