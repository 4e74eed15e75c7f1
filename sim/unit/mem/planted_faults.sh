#!/usr/bin/env bash
# Build each testbench with one planted RTL fault and require it to fail: planted_faults.sh [NAME]
# A fault may name its read return delay in ps and the delay cell's tap size (middle of the budget
# when absent).
set -uo pipefail
cd "$(dirname "$0")"
root=../../..
out=$root/build/unit/mem/faults
flags=(--binary --timing -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD)
model=($root/sim/ecp5/ecp5_sim.sv zbt_sram_model.sv sram_system.sv)
missed=0
only=${1:-}

plant() {
    local name=$1 test=$2 file=$3 from=$4 to=$5 return_ps=${6:-4240} tap_ps=${7:-25}
    if [ -n "$only" ] && [ "$only" != "$name" ]; then return; fi
    local dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp $root/rtl/common/ght_sync.sv $root/rtl/common/ght_cdc_fifo.sv $root/rtl/mem/*.sv "$dir/rtl/"
    python3 - "$dir/rtl/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"fault text found {text.count(old)} times in {path}")
open(path, "w").write(text.replace(old, new))
PY
    verilator "${flags[@]}" -DRETURN_PS=$return_ps --Mdir "$dir/obj" --top-module "tb_$test" \
        "$dir"/rtl/*.sv "${model[@]}" "tb_$test.sv" > "$dir/build.log" 2>&1 || { echo "$name: build failed"; missed=1; return; }
    if "$dir/obj/Vtb_$test" +seed=1 +delay_tap_ps=$tap_ps > "$dir/run.log" 2>&1; then
        echo "$name: NOT CAUGHT"
        missed=1
    else
        echo "$name: caught, $(grep -m1 -v '^\s*$' "$dir/run.log" | sed 's/^ *//')"
    fi
}

plant no_read_gap sram_ctrl ght_sram_ctrl.sv \
    "eligible[p] = waiting[p] && (request[p][55] ? !last_read : !last_write);" "eligible[p] = waiting[p];"
plant early_write_data sram_ctrl ght_sram_ctrl.sv \
    ".D0(wdata_stage3[i]), .D1(wdata_stage2[i])" ".D0(wdata_stage2[i]), .D1(wdata_stage1[i])"
plant drive_a_clock_early sram_ctrl ght_sram_ctrl.sv \
    "assign dq_oe = write_data_now || drive_fall;" "assign dq_oe = write_data_next || drive_fall;"
plant short_read_latency sram_ctrl ght_sram_ctrl.sv \
    "localparam int READ_LATENCY = 6;" "localparam int READ_LATENCY = 5;"
# One tap outside the budget's range of 8 to 22, at the end of the window it breaks
plant clock_delay_short sram_ctrl ght_sram_clock_delay.sv ".DEL_VALUE(17)" ".DEL_VALUE(7)" 2100 20
plant clock_delay_long sram_ctrl ght_sram_clock_delay.sv ".DEL_VALUE(17)" ".DEL_VALUE(23)" 6370 30
plant credits_kept sram_ctrl ght_sram_ctrl.sv \
    "if (rst || mem_reset_sys) begin
                credits <=" "if (rst) begin
                credits <="
plant column_stride frame_writer ght_frame_writer.sv \
    "column_address <= column_address + 19'd14;" "column_address <= column_address + 19'd15;"
plant row_tail_lost frame_writer ght_frame_writer.sv \
    "end else if (frame_end && row_open) begin
            row_push = 1'b1;" "end else if (frame_end && row_open) begin
            row_push = 1'b0;"
plant busy_before_last_write frame_writer ght_frame_writer.sv \
    "                     || request_valid || tag_write != tag_read;" "                     || request_valid;"
plant dx_unsigned table_store ght_table_store.sv \
    "2'd2:    half = {{4{record[20]}}, record[20:9]};" "2'd2:    half = {4'd0, record[20:9]};"
plant copy_not_restarted table_store ght_table_store.sv \
    "                index <= '0;
                state <= COPY_READ;
            end else if" "                state <= COPY_READ;
            end else if"

exit $missed
