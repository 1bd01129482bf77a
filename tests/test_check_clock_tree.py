#!/usr/bin/env python3
# Clock tree check on good and broken arrival lists

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "check_clock_tree.py")
CASES = os.path.join(HERE, "cases", "clocks")

# case, exit code, text that the output must hold
RUNS = [
    ("good.txt", 0, "clock tree: pass, 0 failed"),
    ("skewed.txt", 1, "FAIL clk skew"),
    ("late.txt", 1, "FAIL clk insertion"),
    ("no_ring_clock.txt", 1, "FAIL ring_clk: no port registers"),
    ("unparsed.txt", 1, "expected clock, pin, latest and earliest arrival"),
    ("missing.txt", 1, "No such file"),
]


def main():
    failed = 0
    for name, code, text in RUNS:
        result = subprocess.run([sys.executable, CHECK, "--arrivals", os.path.join(CASES, name),
                                 "--clocks", "clk", "ring_clk", "--max-skew", "30", "--max-insertion", "400"],
                                capture_output=True, text=True)
        ok = result.returncode == code and text in result.stdout
        print(f"test clock tree: {'pass' if ok else 'FAIL'} {name} (exit {result.returncode})")
        if not ok:
            print(result.stdout)
            failed += 1
    print(f"test clock tree: {len(RUNS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
