#!/usr/bin/env python3
"""Build the testbench against RTL with one planted fault and expect it to fail."""
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = pathlib.Path(os.environ.get("BUILD", ROOT / "build/unit/net")) / "mutants"
JOBS = os.environ.get("JOBS", "3")

# name: (file, original text, faulty text)
MUTANTS = {
    "fcs_ignored": ("ght_mac_rx.sv", "(crc == CRC_RESIDUE)", "1'b1"),
    "options_taken": ("ght_net_rx.sv", "word[15:8] != 8'h45", "word[15:12] != 4'h4"),
    "ip_checksum_ignored": ("ght_net_rx.sv", "sum_folded == 16'hFFFF", "1'b1"),
    "slot_free_at_end": ("ght_net_rx.sv", "&& slot_taken;", "&& !slot_full[tail];"),
    "arp_first": ("ght_net_tx.sv", "if (result_valid) begin", "if (result_valid && !arp_valid) begin"),
    "short_padding": ("ght_mac_tx.sv", "(length < 6'd59) ? PAD : FCS", "(length < 6'd55) ? PAD : FCS"),
    "write_unchecked": ("ght_cmd.sv", "resume <= CHECK_ADDRESS;\n                                state  <= FETCH;",
                        "resume <= WRITE_ADDRESS;\n                                state  <= FETCH;"),
    "short_gap": ("ght_mac_tx.sv", "if (count == 4'd11) state <= IDLE;", "if (count == 4'd8) state <= IDLE;"),
    "found_flag_missing": ("ght_result.sv", "flags | ((detected != 4'd0) ? 16'h0100 : 16'h0000)", "flags"),
    "found_without_valid": ("ght_result.sv", "detected[peak] = peak_valid[peak] && pose_found[peak];",
                            "detected[peak] = pose_found[peak];"),
    "refined_bit_missing": ("ght_result.sv", "{5'd0, pose.found, 2'b11, 6'd0, pose.scale}",
                            "{5'd0, pose.found, 2'b01, 6'd0, pose.scale}"),
    "pose_y_halves": ("ght_result.sv", "4'd7:    pose_word = pose.y[15:0];", "4'd7:    pose_word = pose.y[31:16];"),
    "score_from_votes": ("ght_result.sv", "4'd10:   pose_word = pose.score;", "4'd10:   pose_word = {4'd0, pose.count};"),
    "pose_read_live": ("ght_result.sv", "4'd4:    pose_word = pose.x[31:16];",
                       "4'd4:    pose_word = pose_x[pose_index][31:16];"),
    "invalid_record_kept": ("ght_result.sv", "if (!pose.valid) pose_word = 16'd0;", ""),
    "trigger_sampled_late": ("ght_trigger.sv", "edge_trigger <= history[7];", "edge_trigger <= trig_sync;"),
    "width_reset": ("ght_regs.sv", "FRAME_WIDTH:      return 32'd640;", "FRAME_WIDTH:      return 32'd641;"),
    "mdio_read_opcode": ("ght_mdio.sv", "command[30] ? 2'b10 : 2'b01", "command[30] ? 2'b11 : 2'b01"),
    "half_mark_kept": ("ght_net_tx.sv", "if (rst_tx || !fifo_valid) half <= 1'b0;", "if (rst_tx) half <= 1'b0;"),
    "line_before_result": ("ght_net_tx.sv", "if (result_valid) begin", "if (result_valid && !line_valid) begin"),
    "readback_fast_refill": ("ght_readback.sv", "REFILL_CYCLES = 18", "REFILL_CYCLES = 17"),
    "readback_busy_ignored": ("ght_readback.sv", "if (state != IDLE || !last_done_valid)", "if (!last_done_valid)"),
    "readback_parity_base": ("ght_readback.sv", "2'b01:   buffer_base = 19'h1A000;", "2'b01:   buffer_base = 19'h00000;"),
    "readback_no_restart": ("ght_readback.sv", "if (restart) begin", "if (1'b0) begin"),
    "result_pose_stuck": ("ght_result.sv", "pose_index <= pose_index + 2'd1;", "pose_index <= pose_index;"),
    "result_ready_queue_full": ("ght_result.sv", "used_next != 3'd4", "1'b1"),
    "readback_short_line": ("ght_readback.sv", "LAST_PIXEL  = 10'd643", "LAST_PIXEL  = 10'd642"),
    "mac_high_live": ("ght_regs.sv", "LOCAL_MAC_HI:     local_mac_high   <= value[15:0];",
                      "LOCAL_MAC_HI:     local_mac[47:32] <= value[15:0];"),
    "mac_taken_in_frame": ("ght_net.sv", ".dst_enable (rx_between_frames),", ".dst_enable (1'b1),"),
    "mac_taken_in_reset": ("ght_cdc_word.sv", "if (!dst_rst && dst_enable && ", "if (dst_enable && "),
}

# Timing of the MDIO master, caught by its own testbench
MDIO_MUTANTS = {
    "mdc_fast": ("ght_mdio.sv", "parameter int HALF_PERIOD = 19", "parameter int HALF_PERIOD = 18"),
    "mdc_short_high": ("ght_mdio.sv", "if (phase == 8'(HALF_PERIOD) && !bit_index[6])",
                       "if (phase == 8'(HALF_PERIOD + 5) && !bit_index[6])"),
    "mdio_driven_after_read": ("ght_mdio.sv", "if (bit_index == (reading ? 7'd64 : 7'd63)) busy <= 1'b0;",
                               "if (bit_index == 7'd63) busy <= 1'b0;"),
}

common = [ROOT / "rtl/common/ght_sync.sv", ROOT / "rtl/common/ght_cdc_fifo.sv",
          ROOT / "rtl/common/ght_cdc_word.sv"]
model = pathlib.Path(os.environ.get("MODEL", ROOT / "build/model/libghtmodel.a"))
here = pathlib.Path(__file__).resolve().parent
chosen = set(sys.argv[1:])
undetected = []


def run_mutant(name, file, original, faulty, bench):
    work = BUILD / name
    shutil.rmtree(work, ignore_errors=True)
    (work / "rtl").mkdir(parents=True)
    for source in [*common, *(ROOT / "rtl/net").glob("*.sv"), *(ROOT / "rtl/readback").glob("*.sv")]:
        text = source.read_text()
        if source.name == file:
            if original not in text:
                sys.exit(f"{name}: text to replace not found in {file}")
            text = text.replace(original, faulty, 1)
        (work / "rtl" / source.name).write_text(text)
    if bench == "tb_net":
        command = ["verilator", "--cc", "--exe", "--build", "-j", JOBS, "-O2", "--no-timing",
                   "-Wno-fatal", "--top-module", "tb_net", "-Mdir", str(work / "obj"),
                   "-CFLAGS", f"-O2 -std=c++20 -I{ROOT / 'model/include'}",
                   str(ROOT / "sim/ecp5/ecp5_sim.sv"),
                   *sorted(str(p) for p in (work / "rtl").glob("*.sv")),
                   str(here / "tb_net.sv"), str(here / "tb_net.cpp"), str(model)]
        binary = work / "obj/Vtb_net"
    else:
        command = ["verilator", "--cc", "--exe", "--build", "-j", JOBS, "-O2", "--top-module", "ght_mdio",
                   "-Mdir", str(work / "obj"), "-CFLAGS", "-O2 -std=c++20",
                   str(work / "rtl/ght_sync.sv"), str(work / "rtl/ght_mdio.sv"), str(here / "tb_mdio.cpp")]
        binary = work / "obj/Vght_mdio"
    built = subprocess.run(command, capture_output=True, text=True)
    if built.returncode != 0:
        sys.exit(f"{name}: build failed\n{built.stdout[-2000:]}{built.stderr[-2000:]}")
    try:
        run = subprocess.run([str(binary)], capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        print(f"mutant {name}: detected, testbench timed out")
        return
    failed = [line for line in run.stdout.splitlines() if line.startswith("FAIL")]
    if run.returncode == 0:
        undetected.append(name)
        print(f"mutant {name}: NOT detected")
    else:
        print(f"mutant {name}: detected, {len(failed)} failing checks, first: {failed[0] if failed else run.stdout[-200:]}")


for mutants, bench in ((MUTANTS, "tb_net"), (MDIO_MUTANTS, "tb_mdio")):
    for name, (file, original, faulty) in mutants.items():
        if not chosen or name in chosen:
            run_mutant(name, file, original, faulty, bench)

sys.exit(1 if undetected else 0)
