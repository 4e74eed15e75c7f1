#!/usr/bin/env python3
"""Line coverage of rtl/ per unit directory, from verilator_coverage --write-info."""
import argparse
import collections
import os
import sys


def read_info(path):
    files = collections.defaultdict(dict)
    current = None
    with open(path) as info:
        for line in info:
            line = line.strip()
            if line.startswith("SF:"):
                current = os.path.realpath(line[3:])
            elif line.startswith("DA:") and current:
                number, hits = line[3:].split(",")[:2]
                number, hits = int(number), int(hits)
                files[current][number] = max(files[current].get(number, 0), hits)
            elif line == "end_of_record":
                current = None
    return files


def uncovered_blocks(lines):
    blocks = []
    start = previous = None
    for number in sorted(lines):
        if lines[number] > 0:
            continue
        if start is not None and number - previous <= 2:
            previous = number
            continue
        if start is not None:
            blocks.append((start, previous))
        start = previous = number
    if start is not None:
        blocks.append((start, previous))
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--info", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("--blocks", type=int, default=12)
    args = parser.parse_args()

    rtl = os.path.realpath(os.path.join(args.root, "rtl")) + os.sep
    files = {name: lines for name, lines in read_info(args.info).items() if name.startswith(rtl)}
    if not files:
        print(f"FAIL coverage: no line of {rtl} in {args.info}")
        print("0 passed, 1 failed")
        return 1

    # Per directory
    totals = collections.defaultdict(lambda: [0, 0])
    for name, lines in files.items():
        unit = os.path.relpath(os.path.dirname(name), os.path.dirname(rtl.rstrip(os.sep)))
        totals[unit][0] += sum(1 for hits in lines.values() if hits > 0)
        totals[unit][1] += len(lines)
    print(f"{'directory':<16} {'covered':>8} {'lines':>7} {'percent':>8}")
    for unit in sorted(totals):
        covered, count = totals[unit]
        print(f"{unit:<16} {covered:>8} {count:>7} {100.0 * covered / count:>7.1f}%")
    covered = sum(value[0] for value in totals.values())
    count = sum(value[1] for value in totals.values())
    percent = 100.0 * covered / count
    print(f"{'rtl':<16} {covered:>8} {count:>7} {percent:>7.1f}%")

    # Largest uncovered blocks, with two covered lines allowed inside a block
    blocks = []
    for name, lines in files.items():
        for start, end in uncovered_blocks(lines):
            missed = sum(1 for number in range(start, end + 1) if lines.get(number, 1) == 0)
            blocks.append((missed, os.path.relpath(name, args.root), start, end))
    blocks.sort(key=lambda block: (-block[0], block[1], block[2]))
    print(f"\nlargest uncovered blocks (lines missed, file, range)")
    for missed, name, start, end in blocks[:args.blocks]:
        print(f"{missed:>4}  {name}:{start}-{end}")

    passed = percent >= args.target
    print(f"\n{'PASS' if passed else 'FAIL'} line coverage: {percent:.1f}% of rtl/ against {args.target:.0f}%")
    print(f"{int(passed)} passed, {int(not passed)} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
