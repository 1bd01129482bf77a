#!/usr/bin/env python3
# Floorplan check on good and broken layouts

import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "check_floorplan.py")
MAKE_CASES = os.path.join(HERE, "cases", "floorplan", "make_floorplan_cases.py")

# case, level, checks that must fail (every other check must pass)
CASES = [
    ("accum_good", "acq_accum", set()),
    ("accum_pin_north", "acq_accum", {"pin sides"}),
    ("accum_macro_turned", "acq_accum", {"macro orientation"}),
    ("accum_no_keepout", "acq_accum", {"macro keep-out"}),
    ("accum_low_utilization", "acq_accum", {"utilization"}),
    ("accum_aspect", "acq_accum", {"die aspect"}),
    ("accum_long_chain", "acq_accum", {"scan chain length"}),
    ("accum_mixed_clock", "acq_accum", {"scan chain clocks"}),
    ("accum_scan_out_north", "acq_accum", {"pin sides", "scan chain ends"}),
    ("accum_wrong_count", "acq_accum", {"scan flops listed", "scan chain nets"}),
    ("accum_routed_m6", "acq_accum", {"routing layers"}),
    ("accum_slvt", "acq_accum", {"threshold share"}),
    ("top_good", "acq_top", set()),
    ("top_pin_north", "acq_top", {"pin sides"}),
    ("top_macro_rotated", "acq_top", {"macro orientation"}),
    ("top_wide_channel", "acq_top", {"partition channel"}),
    ("top_partition_turned", "acq_top", {"partition orientation"}),
    ("top_aspect", "acq_top", {"die aspect"}),
]


def run_case(folder, name, level):
    command = [sys.executable, CHECK, "--level", level, "--def", os.path.join(folder, f"{name}.def"),
               "--lef", os.path.join(folder, "cells.lef"), "--chains", os.path.join(folder, f"{name}.chains"),
               "--settings", os.path.join(folder, f"{name}.settings.tcl")]
    if level == "acq_accum":
        command += ["--floorplan-def", os.path.join(folder, f"{name}.def")]
    run = subprocess.run(command, capture_output=True, text=True)
    verdicts = {}
    for line in run.stdout.splitlines():
        match = re.match(r"^(PASS|FAIL)  (.+?)\s{2,}", line)
        if match:
            verdicts[match.group(2).strip()] = match.group(1)
    return run.returncode, verdicts, run.stdout


def main():
    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, MAKE_CASES, folder], check=True)
        for name, level, expected in CASES:
            code, verdicts, output = run_case(folder, name, level)
            failing = {check for check, verdict in verdicts.items() if verdict == "FAIL"}
            ok = bool(verdicts) and failing == expected and (code != 0) == bool(expected)
            if ok:
                passed += 1
                print(f"pass: {name}: " + (f"fails {', '.join(sorted(failing))} as it should" if failing else f"all {len(verdicts)} checks pass"))
            else:
                failed += 1
                print(f"FAIL: {name}: exit {code}, failed {sorted(failing) or 'nothing'}, expected {sorted(expected) or 'nothing'}")
                print(output)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
