#!/usr/bin/env python3
# Flat timing check of the top

import argparse
import math
import os
import re
import sys

CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
HEADER = ["mode", "at", "check", "part", "paths", "wns_ps", "tns_ps"]
CHECKS = ("setup", "hold")
PARTITION_PATHS = ("inside", "entering", "leaving")
# The timer gives an infinite slack (1e30) to a scene without a timed path
NO_PATH_SLACK = 1e29


def partition_instances(path):
    with open(path) as file:
        return sorted(re.findall(r"^\s*acq_accum\s+\\?(\S+)\s*\(", file.read(), flags=re.M))


def parse_slack_field(text, number, line):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise ValueError(f"line {number}: {line.strip()}")
    return value


def read_summary(path):
    lines = {}
    with open(path) as file:
        rows = [line.rstrip("\n") for line in file]
    if not rows or rows[0].split() != HEADER:
        raise ValueError(f"line 1: expected the header {' '.join(HEADER)}")
    for number, line in enumerate(rows[1:], 2):
        figures, _, note = line.partition(" # ")
        fields = figures.split()
        if len(fields) == 7 and fields[3] == "all" and fields[4] == "all":
            mode, tag, check, part, paths, worst, total = fields
            values = (parse_slack_field(worst, number, line), parse_slack_field(total, number, line))
        elif len(fields) == 6 and fields[3] != "all" and fields[4] in PARTITION_PATHS:
            mode, tag, check, part, paths, worst = fields
            values = None if worst == "none" and not note else (parse_slack_field(worst, number, line), None)
        else:
            raise ValueError(f"line {number}: {line.strip()}")
        if check not in CHECKS:
            raise ValueError(f"line {number}: unknown check {check}")
        key = (check, part, paths)
        if key in lines:
            raise ValueError(f"line {number}: {check} {part} {paths} given twice")
        lines[key] = (mode, tag, values, note.strip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summaries", required=True, help="folder of the flat timing runs")
    parser.add_argument("--runs", nargs="+", required=True, help="corner_mode of each run")
    parser.add_argument("--netlist", required=True, help="final netlist of the top")
    args = parser.parse_args()

    failures = []

    def fail(item, text):
        print(f"flat timing: FAIL {item}: {text}")
        failures.append(item)

    try:
        instances = partition_instances(args.netlist)
    except OSError as error:
        fail("missing", f"netlist, {error}")
        instances = []
    if not instances and os.path.exists(args.netlist):
        fail("missing", f"no acq_accum instance in {args.netlist}")
    print(f"flat timing: partitions {', '.join(instances) or 'none'} in {args.netlist}")

    # Read each run and judge its figures
    worst = {check: None for check in CHECKS}
    for run in args.runs:
        corner, _, mode = run.partition("_")
        tag = CORNER_TAGS.get(corner)
        path = os.path.join(args.summaries, f"{run}.summary.txt")
        if tag is None or not mode:
            fail("unparsed", f"run name {run} is not corner_mode")
            continue
        if not os.path.exists(path):
            fail("missing", f"{run} has no summary {path}")
            continue
        try:
            lines = read_summary(path)
        except (OSError, ValueError) as error:
            fail("unparsed", f"{path} {error}")
            continue

        expected = [(check, "all", "all") for check in CHECKS]
        expected += [(check, inst, paths) for inst in instances for paths in PARTITION_PATHS for check in CHECKS]
        for key in sorted(set(lines) - set(expected)):
            fail("unparsed", f"{run} {' '.join(key)} is not a partition of the netlist")
        run_worst = {}
        for key in expected:
            check, part, paths = key
            label = f"{run} {check} {'whole design' if part == 'all' else part + ' ' + paths}"
            if key not in lines:
                fail("missing", f"{label}, no line")
                continue
            line_mode, line_tag, values, note = lines[key]
            if (line_mode, line_tag) != (mode, tag):
                fail("unparsed", f"{label} given for {line_mode} at {line_tag}")
                continue
            if values is None:
                fail("missing", f"{label}, no timed path")
                continue
            slack, total = values
            if abs(slack) >= NO_PATH_SLACK:
                fail("missing", f"{label}, no timed path (slack {slack:g})")
                continue
            if slack < 0 or (total is not None and total < 0):
                fail("negative", f"{label} slack {slack:.1f} ps" + (f", {note}" if note else ""))
            if part == "all":
                run_worst[check] = slack
            if worst[check] is None or slack < worst[check][0]:
                worst[check] = (slack, label)
        if len(run_worst) == len(CHECKS):
            print(f"flat timing: {run}: setup {run_worst['setup']:+.1f} ps, hold {run_worst['hold']:+.1f} ps, "
                  f"{len(instances)} partitions")

    for check in CHECKS:
        if worst[check] is not None:
            print(f"flat timing: worst {check} {worst[check][0]:+.1f} ps at {worst[check][1]}")
    if failures:
        print(f"flat timing: FAIL, {len(failures)} failed over {len(args.runs)} runs")
        return 1
    print(f"flat timing: pass, {len(args.runs)} runs without negative setup or hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
