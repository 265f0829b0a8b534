#!/usr/bin/env bash
# Runs the workload, engine and random runs (seeds in RANDOM_SEEDS, 1 by default) of a design file in
# Poppy with scripts/bank_conflicts.sv bound into the testbench, and prints the conflict counts of each.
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
lines += bench["files"] + ["scripts/bank_conflicts.sv"]
open(f"{out}/files.f", "w").write("\n".join(lines) + "\n")
open(f"{out}/period", "w").write(str(design["clocks"][0]["period_ns"]))
PY

runs=("+test=workload" "+test=engine")
for seed in ${RANDOM_SEEDS:-1}; do
  runs+=("+test=random +seed=$seed")
done

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  log=$out/$name.log
  status=0
  timeout 900 poppy sim -f "$out/files.f" --top lde_tb --seed 1 --threads 2 $run \
      +period_ns="$(cat "$out/period")" > "$log" 2>&1 || status=$?
  if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || ! grep -q '^BANK CONFLICTS run' "$log"; then
    tail -5 "$log"
    echo "BANK CONFLICTS FAIL: $run, simulator exit $status, log $log"
    failed=1
    continue
  fi
  echo "$run"
  grep -E '^BANK CONFLICTS|^FIGURE image_cycles|^random image|^CHECK image time' "$log"
done
exit $failed
