#!/usr/bin/env python3
"""Run-record excerpt from a nextpnr report: resources against the device, and every clock against its target."""

import argparse
import json
import sys

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL",
             "TRELLIS_IO", "IOLOGIC", "DCCA"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="JSON written by nextpnr --report")
    args = parser.parse_args()

    report = json.load(open(args.report))
    for section in ("utilization", "fmax"):
        if not report.get(section):
            sys.exit(f"pnr_summary: the report has no {section} figures (a run without routing has none)")

    print("| Resource | Used | Available |")
    print("| --- | --- | --- |")
    for name in RESOURCES:
        entry = report["utilization"].get(name)
        if entry:
            print(f"| {name} | {entry['used']:,} | {entry['available']:,} |")

    print()
    print("| Clock | Achieved (MHz) | Target (MHz) | Result |")
    print("| --- | --- | --- | --- |")
    failed = 0
    for clock, entry in sorted(report["fmax"].items()):
        ok = entry["achieved"] >= entry["constraint"]
        failed += not ok
        print(f"| {clock} | {entry['achieved']:.1f} | {entry['constraint']:.1f} | {'met' if ok else 'missed'} |")
    print(f"pnr_summary: {len(report['fmax']) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
