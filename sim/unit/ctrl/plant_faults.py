#!/usr/bin/python3
"""Runs the frame sequencer testbench on a repaired copy of the RTL and then on planted faults."""
import pathlib
import re
import shutil
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parents[3]
work = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else root / "build/unit/ctrl/faults")
source = (root / "rtl/top/ght_frame_ctrl.sv").read_text()

faults = [
    ("reader started without waiting for the table",
     "end else if (table_load_done && !table_start && !table_start_last) begin", "end else begin"),
    ("peak search without an idle accumulator", "if (acc_idle) begin", "if (1'b1) begin"),
    ("deadline one cycle early",
     ">= rec_deadline[vote_index]);", ">= rec_deadline[vote_index] - 32'd1);"),
    ("buffer parity ignored", "rec_number[i][0] == next_number[0]", "1'b0"),
    ("memory reset misses the capturing frame",
     "if (capturing && rec_stored[capture_index]) begin", "if (1'b0) begin"),
    ("slot taken from the live registers",
     "assign table_slot          = rec_slot[vote_index];",
     "assign table_slot          = cfg_table_from_trigger ? latch_trigger : {1'b0, cfg_table_select};"),
    ("CONTROL.run ignored",
     "assign writer_frame_start  = frame_start && cfg_run &&", "assign writer_frame_start  = frame_start &&"),
    ("frame stopped by a memory reset not scanned",
     "if (reader_aborted && lanes_idle) begin\n                        vote_state <= VOTE_DRAIN;",
     "if (reader_aborted && lanes_idle) begin\n                        vote_state <= VOTE_WAIT;"),
    ("peaks of a dropped frame kept",
     "result_keep_peaks  <= scanned && !rec_flags[vote_index][FLAG_DROPPED];", "result_keep_peaks  <= scanned;"),
]


def apply(text, changes):
    for name, old, new in changes:
        if text.count(old) != 1:
            sys.exit(f"cannot apply '{name}': pattern found {text.count(old)} times")
        text = text.replace(old, new)
    return text


def run(name, text, runs):
    directory = work / re.sub(r"[^a-z]+", "_", name.lower()).strip("_")
    (directory / "rtl").mkdir(parents=True, exist_ok=True)
    (directory / "rtl/ght_frame_ctrl.sv").write_text(text)
    result = subprocess.run(
        ["make", "-s", f"RTL_DIR={directory / 'rtl'}", f"BUILD={directory / 'build'}", f"RUNS={runs}", "test"],
        cwd=pathlib.Path(__file__).parent, capture_output=True, text=True)
    (directory / "make.log").write_text(result.stdout + result.stderr)
    summary = [line for line in result.stdout.splitlines() if re.fullmatch(r"\d+ passed, \d+ failed", line)]
    errors = [line.strip() for line in result.stdout.splitlines() if line.strip().startswith("ERROR")]
    return result.returncode, summary[-1] if summary else "no summary", errors


shutil.rmtree(work, ignore_errors=True)
repaired = source
status, summary, errors = run("repaired", repaired, "1:1:0 2:1:0 1:0:0")
print(f"repaired copy: {summary}")
for line in errors[:3]:
    print("    " + line)
failed = status != 0

for name, old, new in faults:
    status, summary, errors = run(name, apply(repaired, [(name, old, new)]), "1:1:0 1:0:0")
    if status != 0 and summary.endswith(" failed") and not summary.endswith(" 0 failed"):
        print(f"caught: {name} ({summary})")
        for line in errors[:2]:
            print("    " + line)
    else:
        print(f"MISSED: {name} ({summary})")
        failed = True

sys.exit(1 if failed else 0)
