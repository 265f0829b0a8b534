#!/usr/bin/env bash
# Runs the workload on an RTL folder with scripts/load_rates.sv bound into the testbench.
set -uo pipefail
design=$1
out=$2
sram=${SRAM:-RM_IHPSG13_1P_256x64_c2_bm_bist}
mkdir -p "$out"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
python3 - "$design" "$out" "$kit" "$sram" <<'PY'
import json, sys
design_file, out, kit, sram = sys.argv[1:]
design = json.load(open(design_file))
bench = design["bench"]
lines = ["+define+FUNCTIONAL", "--timescale " + bench.get("timescale", "1ns/1ps")]
lines += design["files"]
lines += [f"{kit}/sg13g2_sram/verilog/{sram}.v",
          f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          f"-v {kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
          f"-v {kit}/sg13g2_stdcell/verilog/sg13g2_udp.v"]
lines += bench["files"] + ["scripts/load_rates.sv"]
open(f"{out}/files.f", "w").write("\n".join(lines) + "\n")
open(f"{out}/period", "w").write(str(design["clocks"][0]["period_ns"]))
PY

status=0
timeout 900 poppy sim -f "$out/files.f" --top lde_tb --seed 1 --threads 2 +test=workload \
    +period_ns="$(cat "$out/period")" > "$out/run.log" 2>&1 || status=$?
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$out/run.log" || ! grep -q '^LOAD RATES' "$out/run.log"; then
    tail -5 "$out/run.log"
    echo "LOAD RATES FAIL: simulator exit $status, log $out/run.log"
    exit 1
fi
grep '^LOAD RATE' "$out/run.log"
