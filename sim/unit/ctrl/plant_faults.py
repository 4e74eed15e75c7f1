#!/usr/bin/python3
"""Runs the frame sequencer testbench on a copy of the RTL, then on copies with one planted fault each."""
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
    ("frame taken before the accumulator is cleared after reset",
     "!rec_voted[vote_index] && !latch_pending && acc_idle) begin", "!rec_voted[vote_index] && !latch_pending) begin"),
    ("deadline one cycle early",
     ">= rec_deadline[vote_index]);", ">= rec_deadline[vote_index] - 32'd1);"),
    ("buffer parity ignored", "rec_number[i][0] == next_number[0]", "1'b0"),
    ("memory reset misses the writer's frame",
     "if (((capturing && capture_index == writer_index) || writer_busy)",
     "if (1'b0 && ((capturing && capture_index == writer_index) || writer_busy)"),
    ("slot taken from the live registers",
     "assign table_slot          = rec_slot[vote_index];",
     "assign table_slot          = cfg_table_from_trigger ? latch_trigger : {1'b0, cfg_table_select};"),
    ("CONTROL.run ignored",
     "assign writer_frame_start  = frame_start && start_run &&", "assign writer_frame_start  = frame_start &&"),
    ("frame stopped by a memory reset not scanned",
     "if (reader_aborted && lanes_idle) begin\n                        vote_state <= VOTE_DRAIN;",
     "if (reader_aborted && lanes_idle) begin\n                        vote_state <= VOTE_WAIT;"),
    ("stored frame passed over by the vote side",
     "if (rec_stored[vote_index] && !rec_flags[vote_index][FLAG_DROPPED]) begin",
     "if (rec_stored[vote_index] && !rec_flags[vote_index][FLAG_DROPPED] && !rec_flags[vote_index][FLAG_NO_EXPOSE]) begin"),
    ("result peaks of the voting frame",
     "result_peak_yc     <= rec_peak_yc[refine_index];", "result_peak_yc     <= rec_peak_yc[vote_index];"),
    ("dropped frame refined",
     "&& !rec_flags[refine_index][FLAG_DROPPED]\n", "\n"),
    ("bad-table frame refined",
     "assign refine_wanted = rec_stored[refine_index] && rec_scanned[refine_index]\n"
     "                           && !rec_flags[refine_index][FLAG_DROPPED]\n"
     "                           && !rec_flags[refine_index][FLAG_BAD_TABLE];",
     "assign refine_wanted = !rec_flags[refine_index][FLAG_DROPPED];"),
    ("result sent before the refinement is done",
     "end else if (refine_done && !refine_start) begin", "end else if (!refine_start) begin"),
    ("refinement time-out ignored",
     "if (mem_reset_event || (refine_done && refine_timed_out && !refine_start)) begin",
     "if (mem_reset_event) begin"),
    ("memory reset during refinement ignored",
     "if (mem_reset_event || (refine_done && refine_timed_out && !refine_start)) begin",
     "if (refine_done && refine_timed_out && !refine_start) begin"),
    ("wrong parity to the refinement",
     "assign refine_parity           = rec_number[refine_index][0];",
     "assign refine_parity           = rec_number[vote_index][0];"),
    ("refinement width from the live register",
     "assign refine_width            = rec_width[refine_index];", "assign refine_width            = cfg_width;"),
    ("refinement threshold from the live register",
     "assign refine_detect_threshold = rec_detect[refine_index];",
     "assign refine_detect_threshold = cfg_detect_threshold;"),
    ("refinement peaks of the voting frame",
     "assign refine_peak_xc          = rec_peak_xc[refine_index];",
     "assign refine_peak_xc          = rec_peak_xc[vote_index];"),
    ("buffers freed at the scan instead of at the result",
     "if (rec_busy[i] && rec_stored[i] && rec_number[i][0] == next_number[0])",
     "if (rec_busy[i] && rec_stored[i] && !rec_voted[i] && rec_number[i][0] == next_number[0])"),
    ("refine side takes a frame before its vote ends",
     "if (rec_busy[refine_index] && rec_voted[refine_index]) begin", "if (rec_busy[refine_index]) begin"),
    ("frame of a full ring not dropped",
     "rec_flags[overflow_number[1:0]]     <= 16'h0001;", "rec_flags[overflow_number[1:0]]     <= 16'h0000;"),
    ("frame of a full ring never queued", "overflow_waiting <= 1'b1;\n", "\n"),
    ("waiting frames counted in eight bits",
     "if (overflow_number + 32'd1 == next_number) overflow_waiting <= 1'b0;",
     "if (overflow_number[7:0] + 8'd1 == next_number[7:0]) overflow_waiting <= 1'b0;"),
    ("refinement geometry from the frame-start clock",
     "rec_width[start_index]     <= geometry_held[9:0];", "rec_width[start_index]     <= cfg_width;"),
    ("last completed frame offered while its buffers are rewritten",
     "if (writer_start_parity == last_done_parity) last_done_valid <= 1'b0;", ""),
    ("frame of a full ring given the wrong number",
     "rec_number[overflow_number[1:0]]    <= overflow_number;",
     "rec_number[overflow_number[1:0]]    <= overflow_number + 32'd1;"),
    ("frame of a full ring takes its record as a frame starts",
     "&& !rec_busy[overflow_number[1:0]] && !frame_start;", "&& !rec_busy[overflow_number[1:0]];"),
    ("frame start sees a record that freed in the clock before",
     [("        start_full    <= ring_full;\n", ""),
      ("assign writer_start_parity = next_number[0];",
       "assign writer_start_parity = next_number[0];\n    assign start_full = ring_full;")]),
    ("frame start sees buffers that freed in the clock before",
     [("        start_shared  <= parity_in_use;\n", ""),
      ("assign writer_start_parity = next_number[0];",
       "assign writer_start_parity = next_number[0];\n    assign start_shared = parity_in_use;")]),
    ("frame started while the writer is busy",
     "assign start_refused = start_shared || start_writing;", "assign start_refused = start_shared;"),
    ("result formed before the writer's last word",
     "(rec_final[vote_index] && !(writer_busy && vote_index == writer_index))", "rec_final[vote_index]"),
    ("overrun after the capture ignored",
     "if (writer_overrun && rec_busy[writer_index] && rec_stored[writer_index])\n"
     "                rec_flags[writer_index][FLAG_DROPPED] <= 1'b1;", ""),
    ("memory reset misses the writer after the capture",
     "if (((capturing && capture_index == writer_index) || writer_busy)",
     "if (((capturing && capture_index == writer_index))"),
    ("result not held for the formatter", "if (result_ready) result_valid <= 1'b0;", "result_valid <= 1'b0;"),
    ("result replaced while it waits", "default: if (!result_valid) begin", "default: begin"),
    ("refinement started under a waiting result",
     "end else if (!mem_reset_event && !result_valid) begin", "end else if (!mem_reset_event) begin"),
]


def apply(text, fault):
    name, *changes = fault
    if len(changes) == 2:
        changes = [changes]
    else:
        changes = changes[0]
    for old, new in changes:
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
status, summary, errors = run("unchanged", source, "1:1:0 2:1:0 1:0:0 1:1:1 3:1:1:300")
print(f"unchanged copy: {summary}")
for line in errors[:3]:
    print("    " + line)
failed = status != 0

for fault in faults:
    name = fault[0]
    status, summary, errors = run(name, apply(source, fault), "1:1:0 1:0:0 1:1:1 3:1:1:300")
    if status != 0 and summary.endswith(" failed") and not summary.endswith(" 0 failed"):
        print(f"caught: {name} ({summary})")
        for line in errors[:2]:
            print("    " + line)
    else:
        print(f"MISSED: {name} ({summary})")
        failed = True

sys.exit(1 if failed else 0)
