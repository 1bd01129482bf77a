#!/usr/bin/env python3
"""Give every cell arc of an SDF file an unconditional IOPATH row.

The simulator applies only unconditional IOPATH rows and leaves conditional
ones (COND ... IOPATH) out. Some cells of the library, such as XOR2x2 and
XNOR2x2, have timing arcs only under a condition, so the SDF holds no
unconditional row for them, and the simulator would run those cells with no
delay. For each cell and each pair of ports that has conditional rows only,
this script adds one unconditional row whose every value is the smallest
minimum and the largest maximum over the conditions, the way the timing
engine takes the worst arc of a cell at each corner. Rows that the file
already holds are kept as they are.

Usage: sdf_cond.py IN.sdf OUT.sdf   (OUT may be IN)

It fails on a row that it cannot read, and prints how many rows it added.
"""

import os
import re
import sys

ROW = re.compile(r"\(IOPATH\s+(\S+|\((?:posedge|negedge)\s+\S+\))\s+(\S+)\s+((?:\([^()]*\)\s*)+)\)")
COND_ROW = re.compile(r"\(COND\s+(.*?)\s*\(IOPATH\s+(\S+|\((?:posedge|negedge)\s+\S+\))\s+(\S+)\s+((?:\([^()]*\)\s*)+)\)\)",
                      re.DOTALL)
VALUE = re.compile(r"\(([^()]*)\)")
NUMBER = r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?"
TRIPLE = re.compile(rf"^\s*({NUMBER})?\s*:\s*({NUMBER})?\s*:\s*({NUMBER})?\s*$")
SINGLE = re.compile(rf"^\s*({NUMBER})\s*$")


class SdfError(Exception):
    pass


def parse_value(text, where):
    """Return (min, max) of one delay value, or None where it is empty."""
    if not text.strip():
        return None
    match = TRIPLE.match(text)
    if match:
        numbers = [float(n) for n in match.groups() if n is not None]
        if not numbers:
            return None
        return (float(match.group(1)) if match.group(1) is not None else min(numbers),
                float(match.group(3)) if match.group(3) is not None else max(numbers))
    match = SINGLE.match(text)
    if match:
        value = float(match.group(1))
        return (value, value)
    raise SdfError(f"{where}: cannot read the delay value ({text})")


def format_value(pair):
    if pair is None:
        return "()"
    return f"({pair[0]:.3f}::{pair[1]:.3f})"


def merge_cell(lines, counts, where):
    """Return the lines of one CELL block with the missing unconditional rows added."""
    text = "".join(lines)
    if "(IOPATH" not in text:
        return lines
    conditional = {}
    unconditional = set()
    cond_spans = []
    for match in COND_ROW.finditer(text):
        source, sink, values = match.group(2), match.group(3), match.group(4)
        cond_spans.append(match.span())
        parsed = [parse_value(v, where) for v in VALUE.findall(values)]
        conditional.setdefault((source, sink), []).append(parsed)
    rows_seen = len(cond_spans)
    for match in ROW.finditer(text):
        inside = any(start <= match.start() < end for start, end in cond_spans)
        if not inside:
            unconditional.add((match.group(1), match.group(2)))
            for value in VALUE.findall(match.group(3)):
                parse_value(value, where)
            rows_seen += 1
    if rows_seen != text.count("(IOPATH"):
        raise SdfError(f"{where}: read {rows_seen} of {text.count('(IOPATH')} IOPATH rows")
    counts["conditional"] += len(cond_spans)
    counts["unconditional"] += len(unconditional)
    missing = [pair for pair in conditional if pair not in unconditional]
    if not missing:
        return lines
    # Insert the new rows after the ABSOLUTE line of the DELAY block
    for index, line in enumerate(lines):
        if line.strip() == "(ABSOLUTE":
            break
    else:
        raise SdfError(f"{where}: IOPATH rows outside an ABSOLUTE block")
    indent = " " * (len(lines[index]) - len(lines[index].lstrip()) + 1)
    added = []
    for source, sink in missing:
        rows = conditional[(source, sink)]
        width = max(len(row) for row in rows)
        merged = []
        for position in range(width):
            values = [row[position] for row in rows if position < len(row) and row[position] is not None]
            merged.append((min(v[0] for v in values), max(v[1] for v in values)) if values else None)
        added.append(f"{indent}(IOPATH {source} {sink} {' '.join(format_value(v) for v in merged)})\n")
        counts["added"] += 1
    counts["cells"] += 1
    return lines[:index + 1] + added + lines[index + 1:]


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[0], file=sys.stderr)
        print("usage: sdf_cond.py IN.sdf OUT.sdf", file=sys.stderr)
        return 2
    source, target = argv[1], argv[2]
    counts = {"conditional": 0, "unconditional": 0, "added": 0, "cells": 0, "blocks": 0}
    temporary = target + ".part"
    try:
        with open(source) as infile, open(temporary, "w") as outfile:
            block = None
            depth = 0
            line_number = 0
            for line in infile:
                line_number += 1
                if block is None:
                    if line.strip() == "(CELL":
                        block = [line]
                        start = line_number
                        depth = line.count("(") - line.count(")")
                    else:
                        if "(IOPATH" in line:
                            raise SdfError(f"{source}:{line_number}: IOPATH row outside a CELL block")
                        outfile.write(line)
                    continue
                block.append(line)
                depth += line.count("(") - line.count(")")
                if depth <= 0:
                    counts["blocks"] += 1
                    outfile.writelines(merge_cell(block, counts, f"{source}:{start}"))
                    block = None
            if block is not None:
                raise SdfError(f"{source}:{start}: CELL block not closed")
        if counts["blocks"] == 0:
            raise SdfError(f"{source}: no CELL block")
        os.replace(temporary, target)
    except (OSError, SdfError) as error:
        if os.path.exists(temporary):
            os.remove(temporary)
        print(f"sdf_cond: {error}", file=sys.stderr)
        return 1
    print(f"sdf_cond: {counts['blocks']} cells, {counts['unconditional']} unconditional and "
          f"{counts['conditional']} conditional IOPATH rows read; {counts['added']} unconditional rows added "
          f"in {counts['cells']} cells that had only conditional rows for a pair of ports")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
