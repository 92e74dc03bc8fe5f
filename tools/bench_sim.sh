#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BENCH_SIM_DIR:-$root/build/bench_sim}
description=${BENCH_DESIGN:-design.json}
cd "$root"

command -v poppy >/dev/null || { echo "bench_sim: poppy not found" >&2; exit 1; }
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=("$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")

mapfile -t design < <(python3 -c 'import json; d = json.load(open("'"$description"'")); print("\n".join(d["files"] + d["bench"]["files"]))')
# BENCH_RUNS, when set, replaces the description's runs (plusargs separated by spaces)
if [ -n "${BENCH_RUNS:-}" ]; then
  read -r -a runs <<< "$BENCH_RUNS"
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("'"$description"'"))["bench"]["plusargs"]))')
fi
period=$(python3 -c 'import json; print(json.load(open("'"$description"'"))["clocks"][0]["period_ns"])')
for file in "${models[@]}" "${design[@]}"; do
  [ -f "$file" ] || { echo "bench_sim: $file not found" >&2; exit 1; }
done

mkdir -p "$out"
printf '%s\n' --timescale 1ns/1ps -DFUNCTIONAL -nospecify "${models[@]}" "${design[@]}" > "$out/files.f"

# A run passes only when the simulator exits 0 and the bench's last line is its pass line
passed=0
failed=0
for run in "${runs[@]}"; do
  name=${run#+test=}
  log=$out/$name.log
  if poppy sim -f "$out/files.f" --top tsr_tb $run +period_ns=$period > "$log" 2>&1 \
      && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $(grep -m1 -E 'BENCH FAIL|[Ee]rror' "$log" || tail -n 1 "$log")"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
