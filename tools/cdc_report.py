#!/usr/bin/env python3
"""Routed delay of every clock-domain crossing from a nextpnr report, bounded by the faster clock's period."""

import argparse
import json
import re
import sys


def clock_name(edge):
    return re.sub(r"^(posedge|negedge)\s+", "", edge)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="JSON written by nextpnr --report")
    args = parser.parse_args()

    report = json.load(open(args.report))
    if not report.get("critical_paths") or not report.get("fmax"):
        sys.exit("cdc_report: the report has no critical paths or clock figures (a run without routing has none)")
    constraint = {name: entry["constraint"] for name, entry in report["fmax"].items()}

    passed = failed = 0
    ports = []
    print("| from | to | routed delay (ns) | bound (ns) | result |")
    print("| --- | --- | --- | --- | --- |")
    for path in report["critical_paths"]:
        source, target = clock_name(path["from"]), clock_name(path["to"])
        if source == target:
            continue
        # nextpnr names a primary input or output "<async>". Those are port paths,
        # bounded by the interface budgets, not crossings between two clocks.
        if "<async>" in (source, target):
            ports.append((source, target, sum(step["delay"] for step in path["path"])))
            continue
        if source not in constraint or target not in constraint:
            print(f"| {source} | {target} | - | - | unconstrained clock |")
            failed += 1
            continue
        delay = sum(step["delay"] for step in path["path"])
        bound = 1000.0 / max(constraint[source], constraint[target])
        ok = delay < bound
        passed += ok
        failed += not ok
        print(f"| {source} | {target} | {delay:.2f} | {bound:.2f} | {'met' if ok else 'over'} |")
    if ports:
        print()
        print("| port path from | to | routed delay (ns) |")
        print("| --- | --- | --- |")
        for source, target, delay in ports:
            print(f"| {source} | {target} | {delay:.2f} |")
    if passed + failed == 0:
        sys.exit("cdc_report: the report lists no crossing between two clocks")
    print(f"cdc_report: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
