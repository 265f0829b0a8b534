#!/bin/bash
set -euo pipefail
out=$1
shift
threads=${CHECK_THREADS:-3}
here=$(dirname "$0")/..
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram=${SRAM:-RM_IHPSG13_1P_256x64_c2_bm_bist}
mkdir -p "$out"

# The kit's cell and SRAM models run in four states, without their timing.
status=0
id=${CHECK_ID:-4c440001}
timeout 900 poppy sim --top reset_x_tb --timescale 1ns/1ps --threads "$threads" -nospecify +define+FUNCTIONAL \
    "+id=$id" "$here/scripts/reset_x_tb.sv" "$@" \
    "$srams/$sram.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" > "$out/sim.log" 2>&1 || status=$?
grep '^RESET X' "$out/sim.log" || tail -5 "$out/sim.log"
if [ $status -ne 0 ] || ! grep -q '^RESET X PASS' "$out/sim.log"; then
    echo "RESET X FAIL: simulator exit $status, log $out/sim.log"
    exit 1
fi
