#!/bin/bash
set -euo pipefail
netlist=$1
out=$2
threads=${CHECK_THREADS:-3}
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=${SRAM:-RM_IHPSG13_1P_256x64_c2_bm_bist}
here=$(dirname "$0")/..
mkdir -p "$out"

# CHAINS FROM THE NETLIST
python3 "$here/scripts/scan_chains.py" "$netlist" --plusargs "$out/chains.args" --order "$out/chains.order" \
    | tee "$out/chains.log"

# CELL MODELS
# The cells are modelled from the kit's Liberty. Its flip-flops update by nonblocking assignment,
# after every clock net has settled, so the zero-delay clock tree can't race the shift. The
# Liberty gives the clock gate no model, so scripts/clock_gate_model.v stands in for it.
timeout 300 yosys -q -p "read_liberty -ignore_miss_func $lib/sg13g2_stdcell_typ_1p20V_25C.lib;
    write_verilog -noattr $out/cells.v; design -reset;
    read_liberty -lib $lib/${sram}_typ_1p20V_25C.lib;
    write_verilog -noattr -blackboxes $out/sram.v"

# SHIFT
status=0
timeout 1800 poppy sim --top scan_shift_tb --timescale 1ns/1ps --threads "$threads" \
    "$here/scripts/scan_shift_tb.sv" "$netlist" "$out/cells.v" "$out/sram.v" "$here/scripts/clock_gate_model.v" \
    $(cat "$out/chains.args") > "$out/shift.log" 2>&1 || status=$?
grep '^SCAN' "$out/shift.log" || tail -5 "$out/shift.log"
if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$out/shift.log"; then
    echo "SCAN SHIFT FAIL: simulator exit $status, log $out/shift.log"
    exit 1
fi
