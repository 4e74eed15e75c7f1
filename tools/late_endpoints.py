#!/usr/bin/env python3
"""Late clk_sys endpoints of a routed run, grouped by unit, from nextpnr's --detailed-timing-report."""

import argparse
import collections
import json
import sys


def unit_of(cell, depth):
    parts = cell.split(".")
    return ".".join(parts[:depth]) if len(parts) > depth else parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="JSON written by nextpnr --report --detailed-timing-report")
    parser.add_argument("--clock", default="clk_sys")
    parser.add_argument("--period", type=float, default=1000.0 / 90.0, help="ns")
    parser.add_argument("--depth", type=int, default=1, help="name levels that make a unit")
    args = parser.parse_args()

    report = json.load(open(args.report))
    nets = report.get("detailed_net_timings")
    if not nets:
        sys.exit("late_endpoints: the report has no detailed net timings (run with --detailed-timing-report)")

    # Arrival at each endpoint pin, the latest over the nets that reach it
    arrival = {}
    for net in nets:
        if args.clock not in net.get("event", ""):
            continue
        for end in net["endpoints"]:
            if args.clock not in end.get("event", ""):
                continue
            key = (end["cell"], end["port"])
            arrival[key] = max(arrival.get(key, 0.0), end["delay"][1])
    if not arrival:
        sys.exit(f"late_endpoints: no endpoint of {args.clock} in the report")

    late = {key: value for key, value in arrival.items() if value > args.period}
    units = collections.defaultdict(list)
    for (cell, port), value in late.items():
        units[unit_of(cell, args.depth)].append(value)

    print(f"{len(late)} of {len(arrival)} {args.clock} endpoints arrive after {args.period:.2f} ns")
    print()
    print("| Unit | Late endpoints | Latest arrival (ns) |")
    print("| --- | --- | --- |")
    for unit, values in sorted(units.items(), key=lambda item: -len(item[1])):
        print(f"| {unit} | {len(values)} | {max(values):.2f} |")


if __name__ == "__main__":
    main()
