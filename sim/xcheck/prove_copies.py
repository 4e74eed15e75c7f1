#!/usr/bin/env python3
"""Proves every rewritten copy of icarus_compat.py equal to its RTL file with Yosys."""
import argparse
import os
import re
import subprocess
import sys
import time

# Submodules stay black boxes on both sides. opt_merge -share_all merges each one
# with its twin when type, parameters and inputs agree, so the two sides then share
# its outputs and the SAT steps can leave the box itself unmodelled.
SCRIPT = """\
read_slang --no-implicit-memories --top {module} {blackboxes} {packages} {children} {gold}
rename {module} gold
design -stash gold
read_slang --no-implicit-memories --top {module} {blackboxes} {packages} {children} {gate}
rename {module} gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
design -copy-from gold =A:blackbox
proc
opt_clean
tee -o {out}/{module}.boxes_gold select -count gold/t:ght_*
equiv_make {blacklist} gold gate equiv
hierarchy -top equiv
opt_merge -share_all
tee -o {out}/{module}.boxes_equiv select -count equiv/t:ght_*
equiv_simple -ignore-unknown-cells -seq {depth}
equiv_induct -ignore-unknown-cells -seq {depth}
equiv_status -assert
"""


# Signals whose bit layout a rewrite changes are left unmatched and proved through
# their fan-out instead. The tag pipeline of the peak search turns from an unpacked
# array into a packed one, which puts its stages in the opposite order.
UNMATCHED = {"ght_peak_search": ["tag"]}

# Time steps of the proofs. The induction must span the nine stages of that tag
# pipeline, which hold the only state the two sides do not share by name.
DEPTH = {"ght_peak_search": 12}


def closure(module, files):
    """Modules instantiated below module, since slang parses a black box's own body."""
    found, pending = set(), [module]
    while pending:
        with open(files[pending.pop()]) as source:
            text = source.read()
        for word in re.findall(r"^\s*(ght_\w+)\s*(?:#|\w+\s*\()", text, re.M):
            if word in files and word != module and word not in found:
                found.add(word)
                pending.append(word)
    return sorted(found)


def rtl_files(rtl):
    found = {}
    for directory, _, names in os.walk(rtl):
        for name in names:
            if name.endswith(".sv"):
                found[name[:-3]] = os.path.join(directory, name)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--copies", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    args.rtl = os.path.abspath(args.rtl)
    files = rtl_files(args.rtl)
    packages = sorted(path for name, path in files.items() if name.endswith("_pkg"))
    copies = sorted(name for name in os.listdir(args.copies) if name.endswith(".sv"))
    os.makedirs(args.out, exist_ok=True)
    failed = 0
    if not copies:
        print(f"FAIL equivalence: no copies in {args.copies}")
        failed = 1

    for name in copies:
        module = name[:-3]
        started = time.time()
        if module not in files:
            print(f"FAIL equivalence {module}: no RTL file of that name")
            failed += 1
            continue

        # Submodules are read as black boxes of the same name on both sides, so only
        # the module's own text is compared
        children = closure(module, files)
        blacklist = ""
        if module in UNMATCHED:
            blacklist_path = os.path.join(args.out, module + ".unmatched")
            with open(blacklist_path, "w") as handle:
                handle.write("\n".join(UNMATCHED[module]) + "\n")
            blacklist = "-blacklist " + blacklist_path
        script = SCRIPT.format(
            module=module, depth=DEPTH.get(module, args.depth), blacklist=blacklist,
            out=os.path.abspath(args.out),
            blackboxes=" ".join(f"--blackboxed-module {child}" for child in children),
            packages=" ".join(packages), children=" ".join(files[child] for child in children),
            gold=files[module], gate=os.path.join(os.path.abspath(args.copies), name))
        script_path = os.path.join(args.out, module + ".ys")
        log_path = os.path.join(args.out, module + ".log")
        for stale in (log_path, *(os.path.join(args.out, f"{module}.boxes_{side}")
                                  for side in ("gold", "equiv"))):
            if os.path.exists(stale):
                os.remove(stale)
        with open(script_path, "w") as handle:
            handle.write(script)

        try:
            # From the checkout, where the cosine table's path of ght_vote_lane points
            run = subprocess.run([args.yosys, "-q", "-l", log_path, script_path],
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                 timeout=args.timeout, env=dict(os.environ, TMPDIR="/tmp"),
                                 cwd=os.path.dirname(os.path.abspath(args.rtl)))
            status = run.returncode
            output = run.stdout
        except subprocess.TimeoutExpired:
            status, output = -1, f"time-out after {args.timeout} s"

        try:
            with open(log_path) as log:
                summary = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven",
                                     log.read())
        except OSError:
            summary = []

        # Every submodule instance of the copy must have merged with its twin in the
        # original, which needs the same type, parameters and inputs
        boxes = []
        for side in ("gold", "equiv"):
            try:
                with open(os.path.join(args.out, f"{module}.boxes_{side}")) as handle:
                    boxes.append(int(re.search(r"(\d+) objects", handle.read()).group(1)))
            except (OSError, AttributeError):
                boxes.append(-1)
        if status == 0 and (boxes[0] < 0 or boxes[0] != boxes[1]):
            status = 2
            output = f"{boxes[1]} submodule instances after merging, {boxes[0]} in the original"
        seconds = time.time() - started
        if status == 0 and summary and summary[-1][1] == "0" and int(summary[-1][0]) > 0:
            print(f"PASS equivalence {module}: {summary[-1][0]} $equiv cells proven "
                  f"({boxes[0]} submodule instances matched, {seconds:.0f} s)")
        else:
            reason = output.strip().splitlines()[-1] if output.strip() else f"exit {status}"
            counts = (f"{summary[-1][0]} proven, {summary[-1][1]} unproven, " if summary else "")
            print(f"FAIL equivalence {module}: {counts}{reason} (see {log_path})")
            failed += 1

    print(f"{len(copies) - failed if copies else 0} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
