#!/usr/bin/env bash
# Runs every bench run of design.json (or the design file given third) in Poppy, four-state, from the
# project root, with the SRAM master named by SRAM.
set -uo pipefail
out=${1:-build/bench_runs}
seed=${2:-1}
design=${3:-design.json}
sram=${SRAM:-RM_IHPSG13_1P_256x64_c2_bm_bist}
mkdir -p "$out/logs"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
python3 - "$out" "$kit" "$design" "$sram" <<'PY'
import json, sys
out, kit, design_file, sram = sys.argv[1:]
design = json.load(open(design_file))
bench = design["bench"]
lines = ["+define+FUNCTIONAL", "--timescale " + bench.get("timescale", "1ns/1ps")]
lines += design["files"]
lines += [f"{kit}/sg13g2_sram/verilog/{sram}.v",
          f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          f"-v {kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
          f"-v {kit}/sg13g2_stdcell/verilog/sg13g2_udp.v"]
lines += bench["files"]
open(f"{out}/files.f", "w").write("\n".join(lines) + "\n")
period = design["clocks"][0]["period_ns"]
open(f"{out}/runs.txt", "w").write("".join(f"{p} +period_ns={period}\n" for p in bench["plusargs"]))
PY

passed=0
failed=0
while read -r args; do
  name=$(echo "$args" | cut -d' ' -f1-2 | tr -d '+' | tr ' =' '_-')
  log=$out/logs/$name.log
  timeout 900 poppy sim -f "$out/files.f" --top lde_tb --seed "$seed" --threads 2 $args > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && [ "$(grep -v '^$' "$log" | tail -1)" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "pass $args"
  else
    failed=$((failed + 1))
    echo "FAIL $args (exit $status, see $log)"
  fi
done < "$out/runs.txt"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
