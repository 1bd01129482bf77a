#!/usr/bin/env python3
# Partition port budget check on the routed top

import argparse
import fnmatch
import math
import re
import sys

HEADER = ["group", "port", "instance", "orientation", "mode", "clock", "period_ps", "delay_ps", "percent", "slack_ps"]


def partition_instances(path):
    with open(path) as file:
        return sorted(re.findall(r"^\s*acq_accum\s+\\?(\S+)\s*\(", file.read(), flags=re.M))


def tcl_words(text):
    words = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            return words
        if text[position] in "{[":
            end = closing(text, position)
            words.append(text[position + 1:end] if text[position] == "{" else text[position:end + 1])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end])
            position = end


def closing(text, start):
    pair = {"{": "}", "[": "]"}[text[start]]
    depth = 0
    for position in range(start, len(text)):
        if text[position] == text[start]:
            depth += 1
        elif text[position] == pair:
            depth -= 1
            if depth == 0:
                return position
    raise ValueError(f"unbalanced {text[start]} at character {start}")


def set_value(sdc, name):
    match = re.search(rf"^\s*set\s+{name}\s+", sdc, flags=re.M)
    if not match:
        raise ValueError(f"no 'set {name}'")
    start = match.end()
    if sdc[start] in "{[":
        end = closing(sdc, start)
        return sdc[start + 1:end] if sdc[start] == "{" else sdc[start:end + 1]
    return sdc[start:].split(None, 1)[0]


def port_patterns(command):
    words = tcl_words(command.strip()[1:-1]) if command.strip().startswith("[") else [command]
    if len(words) != 2 or words[0] != "get_ports":
        raise ValueError(f"expected [get_ports PATTERNS], found {command}")
    return tcl_words(words[1])


def read_shares(path):
    with open(path) as file:
        sdc = file.read()
    shares = []

    # Main clock shares, a list of port patterns and shares per direction
    for direction in ("input", "output"):
        pairs = tcl_words(set_value(sdc, f"clk_{direction}_shares"))
        if not pairs or len(pairs) % 2:
            raise ValueError(f"clk_{direction}_shares is not a list of patterns and shares")
        for patterns, share in zip(pairs[0::2], pairs[1::2]):
            shares.append((tcl_words(patterns), direction, "clk", float(share)))

    # Ring clock shares, one for each direction
    for direction, ports in (("input", "ring_inputs"), ("output", "ring_outputs")):
        share = float(set_value(sdc, f"ring_{direction}_share"))
        shares.append((port_patterns(set_value(sdc, ports)), direction, "ring_clk", share))

    # Scan port shares, taken in the clock of each chain
    scan_share = float(set_value(sdc, "scan_share"))
    found = set()
    for match in re.finditer(r"^\s*foreach\s+port\s+(\[get_ports\s+(?:\{[^}]*\}|[^\]]+)\])\s*\{", sdc, flags=re.M):
        body = sdc[match.end() - 1:closing(sdc, match.end() - 1)]
        if "$scan_share" not in body:
            continue
        for direction in ("input", "output"):
            if f"set_{direction}_delay" in body:
                shares.append((port_patterns(match.group(1)), direction, "any", scan_share))
                found.add(direction)
    if found != {"input", "output"}:
        raise ValueError("no scan port loops with $scan_share for both directions")

    for patterns, direction, clock, share in shares:
        if not patterns or not 0 < share < 1:
            raise ValueError(f"share {share} of {' '.join(patterns) or 'no ports'} is not a fraction of the period")
    return shares


def read_delays(path):
    rows = []
    with open(path) as file:
        lines = [line.rstrip("\n") for line in file]
    if not lines or lines[0].split("\t") != HEADER:
        raise ValueError(f"line 1: expected the header {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise ValueError(f"line {number}: {line}")
        row = dict(zip(HEADER, fields))
        try:
            for name in ("period_ps", "delay_ps", "percent", "slack_ps"):
                row[name] = float(row[name])
                if not math.isfinite(row[name]):
                    raise ValueError
        except ValueError:
            raise ValueError(f"line {number}: {line}") from None
        if row["period_ps"] <= 0 or not all(row[name] for name in HEADER[:6]):
            raise ValueError(f"line {number}: {line}")
        row["line"] = number
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budgets", required=True, help="budgets.tsv of the routed top")
    parser.add_argument("--sdc", required=True, help="constraints of the partition")
    parser.add_argument("--netlist", required=True, help="final netlist of the top")
    args = parser.parse_args()

    failures = []

    def fail(item, text):
        print(f"budgets: FAIL {item}: {text}")
        failures.append(item)

    # Read the shares, the partitions and the routed delays
    inputs = {}
    for name, path, reader in (("shares", args.sdc, read_shares), ("instances", args.netlist, partition_instances),
                               ("rows", args.budgets, read_delays)):
        try:
            inputs[name] = reader(path)
        except OSError as error:
            fail("missing", str(error))
        except ValueError as error:
            fail("unparsed", f"{path} {error}")
    if failures:
        return finish(failures)
    shares, instances, rows = inputs["shares"], inputs["instances"], inputs["rows"]
    if not instances:
        fail("missing", f"no acq_accum instance in {args.netlist}")
    print(f"budgets: {len(shares)} port groups with shares in {args.sdc}, {len(rows)} routed port delays, "
          f"partitions {', '.join(instances) or 'none'}")

    # Match every measured port to the one share that covers it
    worst = {}
    for row in rows:
        port = row["port"]
        covering = [index for index, (patterns, _, _, _) in enumerate(shares)
                    if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)]
        if len(covering) != 1:
            fail("unmatched", f"line {row['line']} port {port} of {row['group']} matches "
                 f"{len(covering)} shares of {args.sdc}")
            continue
        index = covering[0]
        _, _, clock, share = shares[index]
        if clock != "any" and row["clock"] != clock:
            fail("unmatched", f"line {row['line']} port {port} timed in {row['clock']}, its share is of {clock}")
            continue
        if row["instance"] not in instances:
            fail("unmatched", f"line {row['line']} instance {row['instance']} is not a partition of the netlist")
            continue
        key = (index, row["instance"])
        limit = share * row["period_ps"]
        if row["delay_ps"] > limit:
            fail("over", f"{row['instance']} {row['group']} {port} ({row['mode']}, {row['clock']}) "
                 f"{row['delay_ps']:.1f} ps, {100 * row['delay_ps'] / row['period_ps']:.2f}% of "
                 f"{row['period_ps']:.0f} ps, over its share of {100 * share:g}% ({limit:.1f} ps)")
        if key not in worst or row["delay_ps"] / row["period_ps"] > worst[key]["delay_ps"] / worst[key]["period_ps"]:
            worst[key] = row

    # Report each group in each context
    print(f"budgets: {'context':<12} {'or':<4} {'group':<14} {'mode':<5} {'clock':<8} {'worst_ps':>9} "
          f"{'worst_%':>8} {'share_%':>8} {'margin_%':>9}  port")
    for index, (patterns, direction, clock, share) in enumerate(shares):
        for instance in instances:
            row = worst.get((index, instance))
            if row is None:
                fail("missing", f"{instance} has no routed delay for the {direction}s {' '.join(patterns)}")
                continue
            percent = 100 * row["delay_ps"] / row["period_ps"]
            print(f"budgets: {instance:<12} {row['orientation']:<4} {row['group']:<14} {row['mode']:<5} "
                  f"{row['clock']:<8} {row['delay_ps']:9.1f} {percent:7.2f}% {100 * share:7.2f}% "
                  f"{100 * share - percent:8.2f}%  {row['port']}")
    return finish(failures)


def finish(failures):
    if failures:
        print(f"budgets: FAIL, {len(failures)} failed")
        return 1
    print("budgets: pass, every routed delay lies within its share")
    return 0


if __name__ == "__main__":
    sys.exit(main())
