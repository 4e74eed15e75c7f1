#!/usr/bin/env bash
# Synthesize a design for the LFE5U-85F: synth.sh TOP OUT_DIR FILE...
set -euo pipefail
top=$1
out=$2
shift 2
mkdir -p "$out"
printf '%s\n' "$@" > "$out/files.f"
export TMPDIR=/tmp
yosys -q -l "$out/yosys.log" -p "
read_slang -D SYNTHESIS --top $top -F $out/files.f
hierarchy -check -top $top
synth_ecp5 -nowidelut -top $top
tee -o $out/stat.txt stat
write_json $out/$top.json
"
grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_DPR16X4|EHXPLLL|CCU2C" "$out/stat.txt" | tail -n 12
