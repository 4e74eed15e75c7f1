#!/usr/bin/env bash
# Place and route on the LFE5U-85F CABGA756 grade 8: pnr.sh NETLIST LPF OUT_DIR SEED [extra nextpnr options]
set -euo pipefail
netlist=$1
lpf=$2
out=$3
seed=$4
shift 4
mkdir -p "$out"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$netlist" --lpf "$lpf" \
    --placer static --seed "$seed" \
    --pre-place "$(dirname "$0")/floorplan.py" \
    --report "$out/report.json" --detailed-timing-report \
    --write "$out/routed.json" --textcfg "$out/routed.config" \
    --log "$out/nextpnr.log" -q "$@"
