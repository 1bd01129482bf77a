#!/usr/bin/env python3
"""Test sdf_cond.py on small SDF files: a sound one, and three that it must refuse."""

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "sdf_cond.py")

HEADER = """(DELAYFILE
 (SDFVERSION "3.0")
 (DESIGN "t")
 (DIVIDER /)
 (TIMESCALE 1ps)
"""

XOR = """ (CELL
  (CELLTYPE "XOR2x2_ASAP7_75t_R")
  (INSTANCE u_xor)
  (DELAY
   (ABSOLUTE
    (COND B
     (IOPATH A Y (51.600::54.225) (41.826::43.616)))
    (COND ~B
     (IOPATH A Y (35.538::38.043) (43.111::45.246)))
    (COND A
     (IOPATH B Y (58.274::60.963) (46.150::47.916)))
    (COND ~A
     (IOPATH B Y (40.645::43.207) (47.608::49.755)))
   )
  )
 )
"""

ICG = """ (CELL
  (CELLTYPE "ICGx1_ASAP7_75t_L")
  (INSTANCE u_icg)
  (DELAY
   (ABSOLUTE
    (IOPATH CLK GCLK (65.769::87.176) (52.138::68.859))
    (COND (~ENA & ~SE)
     (IOPATH CLK GCLK () (52.628::69.345)))
    (COND (ENA) | (~ENA & SE)
     (IOPATH CLK GCLK () (52.138::68.859)))
   )
  )
  (TIMINGCHECK
    (SETUP (posedge ENA) (posedge CLK) (41.191::42.596))
  )
 )
"""

AND = """ (CELL
  (CELLTYPE "AND2x2_ASAP7_75t_R")
  (INSTANCE u_and)
  (DELAY
   (ABSOLUTE
    (IOPATH A Y (20.000::30.000) (21.000::31.000))
   )
  )
 )
"""

FOOTER = ")\n"


def run(text):
    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, "in.sdf")
        target = os.path.join(folder, "out.sdf")
        with open(source, "w") as handle:
            handle.write(text)
        result = subprocess.run([sys.executable, SCRIPT, source, target], capture_output=True, text=True)
        output = open(target).read() if os.path.exists(target) else None
        return result.returncode, result.stdout + result.stderr, output


def main():
    failures = 0

    def expect(ok, what):
        nonlocal failures
        print(f"{'ok' if ok else 'FAIL'}: {what}")
        if not ok:
            failures += 1

    # Sound file: the XOR gets two unconditional rows, the others stay as they are
    status, log, output = run(HEADER + XOR + ICG + AND + FOOTER)
    expect(status == 0, f"sound file accepted (exit {status}: {log.strip()})")
    if output is not None:
        expect("(IOPATH A Y (35.538::54.225) (41.826::45.246))" in output, "XOR A to Y: smallest minimum, largest maximum")
        expect("(IOPATH B Y (40.645::60.963) (46.150::49.755))" in output, "XOR B to Y: smallest minimum, largest maximum")
        expect(output.count("(IOPATH CLK GCLK") == 3, "clock gate keeps its unconditional row and gets no new one")
        expect(output.count("(IOPATH") == 10, "ten rows in all, two of them new")
        expect("2 unconditional rows added in 1 cells" in log, "summary counts two rows in one cell")

    # Bad files: an unreadable value, an unclosed block, a row outside a cell
    bad = {
        "unreadable value": HEADER + XOR.replace("(51.600::54.225)", "(51.6x::54.225)") + FOOTER,
        "unclosed block": HEADER + XOR.rsplit(" )\n", 1)[0],
        "row outside a cell": HEADER + "  (IOPATH A Y (1::2) (1::2))\n" + FOOTER,
        "no cell": HEADER + FOOTER,
    }
    for name, text in bad.items():
        status, log, output = run(text)
        expect(status != 0 and output is None, f"{name} refused (exit {status}: {log.strip()})")

    print(f"sdf_cond test: {'PASS' if failures == 0 else 'FAIL'}, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
