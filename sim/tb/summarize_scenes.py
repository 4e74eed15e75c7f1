#!/usr/bin/python3
"""One line per scene of a scenes20 run, from each scene's run.log."""
import argparse
import re
import sys

COMPARISONS = ("packet", "edge list", "maps")


def summarize(path):
    """Fields of one scene, and the reasons it is a miss (none for a clean run)."""
    fields = {"packet": "MISSING", "edge list": "MISSING", "maps": "MISSING", "others": "PASS",
              "edges": "-", "voted": "-", "flags": "-", "found": "-", "latency": "-",
              "latency_end": "-"}
    misses = []
    try:
        with open(path) as log:
            lines = log.read().splitlines()
    except OSError:
        return fields, ["no run.log"]

    totals = None
    status = None
    for line in lines:
        check = re.match(r"(PASS|FAIL) (.+?): (.*)", line)
        if check:
            verdict, name, detail = check.groups()
            short = name.replace("frame 640x480 ", "")
            if short in COMPARISONS:
                fields[short] = verdict
            elif verdict == "FAIL":
                fields["others"] = "FAIL"
            if verdict == "FAIL":
                misses.append(f"{name}: {detail}")
        match = re.match(r"full: edges found (\d+) .*, voted (\d+), flags (0x[0-9a-f]+)", line)
        if match:
            fields["edges"], fields["voted"], fields["flags"] = match.groups()
        match = re.match(r"full: pixels .* last pixel to result packet ([\d.]+) ms", line)
        if match:
            fields["latency"] = match.group(1)
        match = re.match(r"full: poses found (\d+), last pixel to end of result packet ([\d.]+) ms",
                         line)
        if match:
            fields["found"], fields["latency_end"] = match.groups()
        match = re.match(r"(\d+) passed, (\d+) failed", line)
        if match:
            totals = (int(match.group(1)), int(match.group(2)))
        match = re.match(r"exit status (\d+)", line)
        if match:
            status = int(match.group(1))

    for name in COMPARISONS:
        if fields[name] == "MISSING":
            misses.append(f"no {name} check")
    if totals is None:
        misses.append("no check totals")
    elif totals[1] != 0:
        misses.append(f"{totals[1]} checks failed")
    if status is None:
        misses.append("no simulator exit status")
    elif status != 0:
        misses.append(f"simulator exit status {status}")
    if fields["latency"] == "-" or fields["found"] == "-" or fields["edges"] == "-":
        misses.append("frame figures missing")
    return fields, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("seeds", nargs="+")
    args = parser.parse_args()

    header = (f"{'seed':>7} {'packet':>6} {'list':>6} {'maps':>5} {'others':>6} "
              f"{'found':>6} {'voted':>6} {'flags':>6} {'poses':>5} {'to packet ms':>12} "
              f"{'to end ms':>9}")
    rows = [header]
    missed = []
    for seed in args.seeds:
        fields, misses = summarize(f"{args.dir}/{seed}/run.log")
        rows.append(f"{seed:>7} {fields['packet']:>6} {fields['edge list']:>6} "
                    f"{fields['maps']:>5} {fields['others']:>6} {fields['edges']:>6} "
                    f"{fields['voted']:>6} {fields['flags']:>6} {fields['found']:>5} "
                    f"{fields['latency']:>12} {fields['latency_end']:>9}")
        if misses:
            missed.append(seed)
            rows.extend(f"        miss: {reason}" for reason in misses)
    rows.append(f"{len(args.seeds) - len(missed)} of {len(args.seeds)} scenes equal the model"
                + (f", misses: {' '.join(missed)}" if missed else ""))

    text = "\n".join(rows) + "\n"
    with open(args.out, "w") as out:
        out.write(text)
    sys.stdout.write(text)
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
