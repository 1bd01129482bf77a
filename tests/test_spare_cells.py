#!/usr/bin/env python3
# Spare cell table test
import argparse
import re
import subprocess
import sys
from pathlib import Path

WRITER = Path(__file__).resolve().parent.parent / "flow" / "handoff" / "spare_cells.py"
LEVEL = "acq_accum"

# Islands added to the copy: lower left corner of every cell in um, and the cells
GATES = [("nand2_0", "NAND2x1"), ("nand2_1", "NAND2x1"), ("nand2_2", "NAND2x1"), ("nor2_0", "NOR2x1"),
         ("nor2_1", "NOR2x1"), ("dff_0", "DFFHQNx1"), ("dff_1", "DFFHQNx1")]
TIES = [("tiehi_0", "TIEHIx1"), ("tielo_0", "TIELOx1")]
ISLANDS = {"01": (20.0, 10.8, "R"), "02": (130.0, 24.3, "R"), "03": (240.0, 40.5, "SL")}
EXPECTED = {
    "01": ("3 NAND2x1, 2 DFFHQNx1, 2 NOR2x1", "1 TIEHIx1, 1 TIELOx1"),
    "02": ("3 NAND2x1, 2 DFFHQNx1, 2 NOR2x1", "1 TIEHIx1, 1 TIELOx1"),
    "03": ("3 NAND2x1, 2 DFFHQNx1 (SL), 2 NOR2x1", "1 TIEHIx1, 1 TIELOx1"),
    "total": ("9 NAND2x1, 6 NOR2x1, 4 DFFHQNx1, 2 DFFHQNx1 (SL)", "3 TIEHIx1, 3 TIELOx1"),
}


def say(text):
    print(f"test-spare-cells: {text}", flush=True)


def spare_components(islands, extra=()):
    lines = []
    for number, (x, y, flop_vt) in islands.items():
        for suffix, cell in GATES + TIES:
            vt = flop_vt if cell.startswith("DFF") else "R"
            lines.append(f"    - spare_i{number}_{suffix} {cell}_ASAP7_75t_{vt} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;")
    lines.extend(extra)
    return lines


def strip_spares(text):
    # Drop the layout's own spare cells, so that the copies hold only the islands of this test
    header = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    end = text.index("END COMPONENTS")
    lines = text[header.end():end].splitlines(keepends=True)
    kept = [line for line in lines if not re.match(r"^\s*- spare_\S+ ", line)]
    count = int(header.group(1)) - (len(lines) - len(kept))
    return text[:header.start()] + f"COMPONENTS {count} ;\n" + "".join(kept) + text[end:]


def write_copy(source, folder, components):
    text = strip_spares(source.read_text())
    header = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    end = text.index("END COMPONENTS")
    text = (text[:header.start()] + f"COMPONENTS {int(header.group(1)) + len(components)} ;\n"
            + text[header.end():end] + "\n".join(components) + "\n" + text[end:])
    target = folder / LEVEL / f"{LEVEL}.def"
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    return folder


def run_writer(handoff, lefs, output, without=()):
    command = [sys.executable, str(WRITER), "--handoff", str(handoff), "--run", "test", "--levels", LEVEL,
               "--lef", *map(str, lefs), "--output", str(output), "--without-spares", *without]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def table_rows(path):
    rows = []
    for block in path.read_text().split("   * - ")[2:]:
        rows.append([cell.strip() for cell in block.split("\n\n")[0].split("     - ")])
    return rows


def expect_failure(name, code, output, message):
    if code == 0 or message not in output:
        say(f"{name}: FAIL, expected an error with '{message}', got exit {code}: {output.strip()}")
        return False
    say(f"{name}: refused as expected ({output.strip().splitlines()[-1]})")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, type=Path, help="hand-off DEF of the partition")
    parser.add_argument("--lef", nargs="+", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()
    work = args.work
    passed = True

    # Copy the layout without its spares, and with three islands of this test
    plain = write_copy(args.layout, work / "plain", [])
    spares = write_copy(args.layout, work / "spares", spare_components(ISLANDS))
    say(f"copied {args.layout} with {len(ISLANDS)} islands of {len(GATES) + len(TIES)} cells into {spares}")

    # Table of the copy with spares
    output = work / "spares.rst"
    code, text = run_writer(spares, args.lef, output)
    if code != 0:
        say(f"islands: FAIL, the writer stopped: {text.strip()}")
        return 1
    rows = {row[0]: row for row in table_rows(output)}
    for number, (cells, ties) in EXPECTED.items():
        row = rows.get(number)
        if not row or row[2] != cells or row[3] != ties:
            say(f"island {number}: FAIL, expected {cells} and {ties}, got {row}")
            passed = False
            continue
        if number in ISLANDS:
            x, y = map(float, re.fullmatch(r"\(([\d.]+), ([\d.]+)\)", row[1]).groups())
            if abs(x - ISLANDS[number][0]) > 1 or abs(y - ISLANDS[number][1]) > 1:
                say(f"island {number}: FAIL, centroid {row[1]} is not within 1 um of {ISLANDS[number][:2]}")
                passed = False
                continue
        say(f"island {number}: {row[1]}, {row[2]}; {row[3]}")
    if rows.get("total", [None, None])[1] != f"{len(ISLANDS)} islands":
        say(f"total: FAIL, {rows.get('total')}")
        passed = False

    # A layout without spares fails unless it is listed so
    code, text = run_writer(plain, args.lef, work / "plain.rst")
    passed &= expect_failure("plain layout", code, text, "holds no spare cells")
    code, text = run_writer(plain, args.lef, work / "plain.rst", without=[LEVEL])
    if code != 0 or f"``{LEVEL}`` holds no spare cells." not in (work / "plain.rst").read_text():
        say(f"plain layout listed without spares: FAIL, exit {code}: {text.strip()}")
        passed = False
    else:
        say("plain layout listed without spares: the table says it holds none")
    code, text = run_writer(spares, args.lef, work / "listed.rst", without=[LEVEL])
    passed &= expect_failure("layout with spares listed without", code, text, "listed without spare cells")

    # Islands numbered east to west, and a spare cell named after no island
    swapped = {"01": ISLANDS["03"], "02": ISLANDS["02"], "03": ISLANDS["01"]}
    folder = write_copy(args.layout, work / "swapped", spare_components(swapped))
    code, text = run_writer(folder, args.lef, work / "swapped.rst")
    passed &= expect_failure("islands east to west", code, text, "numbered from west to east")
    stray = "    - spare_nand2_9 NAND2x1_ASAP7_75t_R + PLACED ( 50000 5400 ) N ;"
    folder = write_copy(args.layout, work / "stray", spare_components(ISLANDS, [stray]))
    code, text = run_writer(folder, args.lef, work / "stray.rst")
    passed &= expect_failure("spare cell without island", code, text, "is not named spare_iNN_")

    say("pass" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
