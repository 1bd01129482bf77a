#!/usr/bin/env python3
# Clock tree check at the port registers

import argparse
import sys


def read_arrivals(path):
    arrivals = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: expected clock, pin, latest and earliest arrival: {line}")
            clock, pin, latest, earliest = fields
            arrivals.setdefault(clock, []).append((pin, float(latest), float(earliest)))
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--max-skew", type=float, required=True, help="ps from the mean of the latest arrivals")
    parser.add_argument("--max-insertion", type=float, required=True, help="ps, latest arrival")
    args = parser.parse_args()

    try:
        arrivals = read_arrivals(args.arrivals)
    except (OSError, ValueError) as error:
        print(f"clock tree: FAIL, {error}")
        return 1

    failed = 0
    for clock in args.clocks:
        registers = arrivals.get(clock, [])
        if not registers:
            print(f"clock tree: FAIL {clock}: no port registers")
            failed += 1
            continue
        latest = [arrival for _, arrival, _ in registers]
        mean = sum(latest) / len(latest)
        pin, worst, _ = max(registers, key=lambda register: abs(register[1] - mean))
        skew = abs(worst - mean)
        insertion = max(latest)
        earliest = min(arrival for _, _, arrival in registers)
        skew_ok = skew <= args.max_skew
        insertion_ok = insertion <= args.max_insertion
        print(f"clock tree: {clock}: {len(registers)} port registers, mean {mean:.1f} ps, "
              f"earliest {earliest:.1f} ps, latest {insertion:.1f} ps")
        print(f"clock tree: {'pass' if skew_ok else 'FAIL'} {clock} skew {skew:.1f} ps from the mean "
              f"(limit {args.max_skew:.1f}) at {pin}")
        print(f"clock tree: {'pass' if insertion_ok else 'FAIL'} {clock} insertion {insertion:.1f} ps "
              f"(limit {args.max_insertion:.1f})")
        failed += (not skew_ok) + (not insertion_ok)
    for clock in sorted(set(arrivals) - set(args.clocks)):
        print(f"clock tree: FAIL {clock}: not a clock of this level")
        failed += 1
    print(f"clock tree: {'FAIL' if failed else 'pass'}, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
