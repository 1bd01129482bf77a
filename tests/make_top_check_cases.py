#!/usr/bin/env python3
# Bad copies of the top's flat timing and budget inputs

import argparse
import os
import re
import shutil
import sys

# Each case copies the good folder and changes one file: a line matching the pattern is replaced
# (None deletes it), or the whole file is removed when the pattern is None.
CASES = [
    ("scan_hold_fast", "flat/fast_scan.summary.txt", r"^scan  FF  hold   all .*$",
     "%-5s %-3s %-6s %-12s %-9s %10.1f %12.1f" % ("scan", "FF", "hold", "all", "all", -3.1, -12.4)),
    ("missing_run", "flat/slow_bist.summary.txt", None, None),
    ("unparsed_line", "flat/slow_func.summary.txt", r"^(func  SS  setup  u_accum_ne   entering)\s.*$", r"\1"),
    ("no_figure", "flat/fast_bist.summary.txt", r"^(bist  FF  hold   u_accum_sw   leaving  ) .*$",
     r"\1 %10s" % "none"),
    ("report_over", "budgets_final/budgets.tsv", r"^(report_data\treport_data\[2\]\tu_accum_nw\tR0\tfunc\tclk\t1000)\t.*$",
     "\\1\t612.4\t61.24\t-15.6"),
    ("missing_group", "budgets_final/budgets.tsv", r"^ring_out\t[^\t]*\tu_accum_se\t.*$", None),
    ("unmatched_port", "budgets_final/budgets.tsv", r"^(bist_fail\t)bist_fail(\tu_accum_ne\t.*)$", r"\1debug_out\2"),
    ("unparsed_delay", "budgets_final/budgets.tsv", r"^(config_accept\tconfig_accept\tu_accum_sw\tMX\tfunc\tclk\t1000)\t[^\t]*(\t.*)$",
     r"\1\t\2"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--good", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    shutil.rmtree(args.output, ignore_errors=True)
    shutil.copytree(args.good, os.path.join(args.output, "good"))
    for name, relative, pattern, replacement in CASES:
        folder = os.path.join(args.output, name)
        shutil.copytree(args.good, folder)
        path = os.path.join(folder, relative)

        # Remove the file, or change exactly one line of it
        if pattern is None:
            os.remove(path)
            print(f"top check cases: {name}: {relative} removed")
            continue
        with open(path) as file:
            lines = file.read().splitlines()
        hits = [index for index, line in enumerate(lines) if re.match(pattern, line)]
        if len(hits) != 1:
            print(f"top check cases: {name}: {len(hits)} lines of {relative} match {pattern}, not one")
            return 1
        before = lines[hits[0]]
        if replacement is None:
            del lines[hits[0]]
            after = "deleted"
        else:
            lines[hits[0]] = re.sub(pattern, replacement, before)
            after = lines[hits[0]].replace("\t", " ")
        with open(path, "w") as file:
            file.write("".join(line + "\n" for line in lines))
        print(f"top check cases: {name}: {relative} line {hits[0] + 1} '{before.replace(chr(9), ' ')}' -> '{after}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
