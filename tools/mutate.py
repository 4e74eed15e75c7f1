#!/usr/bin/env python3
"""Planted faults: draws rows into tests/mutations/table.csv and checks that CI catches each."""

import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "tests/mutations/table.csv"
FIELDS = ["id", "file", "anchor", "occurrence", "operator", "check", "status"]

# Fault operators: name -> (pattern, replacement)
OPERATORS = {
    "eq-to-ne": (r"==", "!="),
    "ne-to-eq": (r"!=", "=="),
    "and-to-or": (r"&&", "||"),
    "or-to-and": (r"\|\|", "&&"),
    "ge-to-gt": (r">=", ">"),
    "lt-to-le": (r"(?<![<=])<(?![<=])", "<="),
    "plus-one": (r"\+ *1'b1|\+ *1\b", "+ 2"),
    "drop-not": (r"!(?=[a-z_(])", ""),
    "io-standard": (r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
    "ball-swap": (r'SITE "([A-Z]+)(\d+)"', None),
    "frequency": (r"FREQUENCY PORT \"(\w+)\" (\d+) MHZ", None),
}

RTL_OPERATORS = ["eq-to-ne", "ne-to-eq", "and-to-or", "or-to-and", "ge-to-gt", "lt-to-le",
                 "plus-one", "drop-not"]


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def code_lines(path):
    lines = open(path).read().split("\n")
    usable = []
    for number, line in enumerate(lines):
        stripped = line.strip()
        if not stripped or stripped.startswith("//") or stripped.startswith("#"):
            continue
        usable.append((number, line))
    return usable


def anchor_of(lines, number):
    # The anchor is the line's text without leading space, so the fault follows
    # the line when it moves; occurrence picks among identical lines.
    text = lines[number].strip()
    occurrence = sum(1 for i in range(number) if lines[i].strip() == text)
    return text, occurrence


def apply(source, row):
    lines = source.split("\n")
    hits = [i for i, line in enumerate(lines) if line.strip() == row["anchor"]]
    occurrence = int(row["occurrence"])
    if occurrence >= len(hits):
        raise LookupError(f"{row['id']}: anchor not found in {row['file']}")
    index = hits[occurrence]
    line = lines[index]
    operator = row["operator"]
    pattern, replacement = OPERATORS[operator]
    if operator == "ball-swap":
        mutated = re.sub(pattern, lambda m: f'SITE "{m.group(1)}{int(m.group(2)) + 1}"', line, count=1)
    elif operator == "frequency":
        mutated = re.sub(pattern, lambda m: f'FREQUENCY PORT "{m.group(1)}" {int(m.group(2)) // 2} MHZ',
                         line, count=1)
    else:
        mutated = re.sub(pattern, replacement, line, count=1)
    if mutated == line:
        raise LookupError(f"{row['id']}: operator {operator} does not apply to its line")
    lines[index] = mutated
    return "\n".join(lines), line.strip(), mutated.strip()


def draw(args):
    rows = read_table()
    generator = random.Random(args.seed)
    next_id = len(rows) + 1
    for path, operators, check in args.spec:
        candidates = []
        lines = open(path).read().split("\n")
        for number, line in code_lines(path):
            for operator in operators:
                pattern, _ = OPERATORS[operator]
                if re.search(pattern, line):
                    candidates.append((number, operator))
        if not candidates:
            sys.exit(f"mutate: no line of {path} fits its operators")
        number, operator = generator.choice(candidates)
        anchor, occurrence = anchor_of(lines, number)
        rows.append({"id": f"M{next_id:02d}", "file": path, "anchor": anchor,
                     "occurrence": occurrence, "operator": operator, "check": check,
                     "status": "live"})
        next_id += 1
    write_table(rows)


def run(args):
    rows = read_table()
    if not rows:
        print("mutate: the table is empty")
        return 1
    caught = 0
    missed = []
    equivalent = 0
    for row in rows:
        if args.only and row["id"] not in args.only:
            continue
        # A fault argued equivalent stays in the table with its reason and is not run
        if row.get("status", "live") != "live":
            equivalent += 1
            print(f"mutate: {row['id']} not run: {row['status']}")
            continue
        work = os.path.join(args.work, row["id"])
        shutil.rmtree(work, ignore_errors=True)
        tracked = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True)
        for path in tracked.stdout.split():
            target = os.path.join(work, path)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            if os.path.isfile(path):
                shutil.copy2(path, target)
        target = os.path.join(work, row["file"])
        mutated, before, after = apply(open(target).read(), row)
        with open(target, "w") as handle:
            handle.write(mutated)
        print(f"mutate: {row['id']} {row['file']}: {before}  ->  {after}")
        setup = subprocess.run(["make", "-C", "model", "lib", "tools"], cwd=work,
                               capture_output=True, text=True, timeout=args.timeout)
        if setup.returncode != 0:
            print(setup.stdout[-2000:] + setup.stderr[-2000:])
            raise RuntimeError(f"{row['id']}: the model library did not build in the copy")
        result = subprocess.run(["bash", "-c", row["check"]], cwd=work,
                                capture_output=True, text=True, timeout=args.timeout)
        output = result.stdout + result.stderr
        with open(os.path.join(args.work, row["id"] + ".log"), "w") as handle:
            handle.write(output)
        # A mutant counts as caught only when a check ran and reported a failure,
        # never when the copy failed to build.
        reported = re.search(r"\b[1-9]\d* failed|\bFAIL\b|\b[1-9]\d* errors", output)
        if result.returncode != 0 and reported:
            caught += 1
            print(f"mutate: {row['id']} caught by `{row['check']}`: {reported.group(0)}")
        else:
            missed.append(row["id"])
            state = "exit 0" if result.returncode == 0 else "failed without a test failure"
            print(f"mutate: {row['id']} MISSED by `{row['check']}` ({state})")
            print(output[-2000:])
    print(f"mutate: {equivalent} listed as equivalent")
    print(f"mutate: {caught} passed, {len(missed)} failed")
    return 0 if not missed else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw", help="append rows drawn at random")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--rtl", nargs=2, action="append", default=[], metavar=("FILE", "CHECK"))
    draw_parser.add_argument("--constraints", nargs=2, action="append", default=[],
                             metavar=("FILE", "CHECK"))
    run_parser = sub.add_parser("run", help="plant each fault in a copy and expect its check to fail")
    run_parser.add_argument("--work", default="build/mutants")
    run_parser.add_argument("--timeout", type=int, default=900)
    run_parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    if args.command == "draw":
        args.spec = [(f, RTL_OPERATORS, c) for f, c in args.rtl]
        args.spec += [(f, ["io-standard", "ball-swap", "frequency"], c) for f, c in args.constraints]
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
