#!/usr/bin/env python3
# Damaged copies of a layout for the spare check

import argparse
import re
import sys
from pathlib import Path


def remove_island(text, island):
    # Drop the island's components and their pins from every net
    prefix = re.escape(f"spare_i{island}_")
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    kept = []
    removed = 0
    for line in components.group(2).splitlines(keepends=True):
        if re.match(rf"^\s*- {prefix}\S+ ", line):
            removed += 1
        else:
            kept.append(line)
    if removed == 0:
        raise ValueError(f"no island spare_i{island}")
    body = f"COMPONENTS {int(components.group(1)) - removed} ;\n" + "".join(kept) + "END COMPONENTS"
    text = text[:components.start()] + body + text[components.end():]
    text = re.sub(rf" \( {prefix}\S+ \S+ \)", "", text)
    return text, removed


def float_input(text, cell, pin):
    pattern = f" ( {cell} {pin} )"
    if text.count(pattern) != 1:
        raise ValueError(f"{cell}/{pin} is on {text.count(pattern)} nets")
    return text.replace(pattern, "")


def main():
    parser = argparse.ArgumentParser(description="Writes a layout copy without one spare island, and one with a spare input floating.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--island", default="last", help="two-digit number of the island to remove, or last, the east end's")
    parser.add_argument("--cell", required=True, help="spare cell whose input is left floating")
    parser.add_argument("--pin", default="A")
    parser.add_argument("--output", required=True, help="folder for island_removed.def and input_floating.def")
    args = parser.parse_args()

    text = Path(args.def_path).read_text()
    if args.island == "last":
        numbers = sorted(set(re.findall(r"^\s*- spare_i(\d+)_", text, re.M)))
        if not numbers:
            print("spare cases: FAIL, no spare islands in the layout")
            return 1
        args.island = numbers[-1]
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    try:
        removed_text, removed = remove_island(text, args.island)
        floating_text = float_input(text, args.cell, args.pin)
    except ValueError as error:
        print(f"spare cases: FAIL, {error}")
        return 1
    (output / "island_removed.def").write_text(removed_text)
    (output / "input_floating.def").write_text(floating_text)
    print(f"spare cases: island spare_i{args.island} removed ({removed} cells), {args.cell}/{args.pin} left floating, in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
