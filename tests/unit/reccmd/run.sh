#!/usr/bin/env bash
set -euo pipefail

# STEPPING
stepping=a
if [ "${1:-}" = "--stepping-b" ]; then
  stepping=b
elif [ $# -ne 0 ]; then
  echo "usage: $0 [--stepping-b]"
  exit 1
fi

root=$(cd "$(dirname "$0")/../../.." && pwd)
sram_models=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=$root/tests/unit/reccmd
if [ "$stepping" = b ]; then
  work=${UNIT_BUILD:-$root/build/reccmd/sim_b}
  rtl=$root/build/stepping_b/rtl
  [ -f "$rtl/rec_builder.sv" ] || { echo "FAIL $rtl/rec_builder.sv is missing, it is written by make stepping-b-sources"; exit 1; }
else
  work=${UNIT_BUILD:-$root/build/reccmd/sim}
  rtl=$root/rtl
fi
mkdir -p "$work"

command -v verilator >/dev/null || { echo "verilator not found"; exit 1; }
models=(RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
for model in "${models[@]}"; do
  [ -f "$sram_models/$model" ] || { echo "SRAM model $model not found"; exit 1; }
done

cmd_files=("$rtl/tsr_pkg.sv" "$rtl"/cmd_*.sv "$bench/cmd_tb.sv")
rec_models=("$rtl/sram_1p_256x32.sv" "$rtl/sram_1p_256x64.sv"
            "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
            "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$bench/rec_tb.sv")
rec_files=("$rtl/tsr_pkg.sv" "$rtl"/rec_*.sv "${rec_models[@]}")
defines=()
[ "$stepping" = b ] && defines=(-DSTEPPING_B)

passed=0
failed=0

build_bench() {
  local top=$1
  local obj=$2
  shift 2
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL "${defines[@]}" --top-module "$top" \
      -o "$top" --Mdir "$obj" -j 4 "$@" > "$obj.build.log" 2>&1
}

run_bench() {
  local top=$1
  shift
  local log=$work/$top.log
  if ! build_bench "$top" "$work/obj_$top" "$@"; then
    echo "$top: build failed, see $work/obj_$top.build.log"
    failed=$((failed + 1))
    return
  fi
  "$work/obj_$top/$top" +verilator+seed+${SEED:-1} > "$log" 2>&1 || true
  local line
  line=$(grep -E "^$top: [0-9]+ passed, [0-9]+ failed" "$log" || true)
  if [ -z "$line" ]; then
    echo "$top: no result line, see $log"
    failed=$((failed + 1))
    return
  fi
  echo "$line"
  passed=$((passed + $(echo "$line" | sed -E 's/.*: ([0-9]+) passed.*/\1/')))
  failed=$((failed + $(echo "$line" | sed -E 's/.* ([0-9]+) failed.*/\1/')))
  grep '^FAIL' "$log" | head -20 || true
}

# A mutant is caught when the bench finishes with failures and one of them is the check that its patch names
# on its line 'Caught by:'.
run_mutant() {
  local patch=$1
  local name
  name=$(basename "$patch" .patch)
  local copy=$work/mutant_$name
  local expected
  expected=$(sed -n 's/^Caught by: //p' "$patch")
  if [ -z "$expected" ]; then
    echo "mutant $name: the patch names no check"
    failed=$((failed + 1))
    return
  fi
  rm -rf "$copy"
  mkdir -p "$copy"
  cp "$rtl"/rec_*.sv "$copy"/
  if ! patch -s -p1 -d "$copy" < "$patch"; then
    echo "mutant $name: the patch does not apply"
    failed=$((failed + 1))
    return
  fi
  if ! build_bench rec_tb "$copy/obj" "$rtl/tsr_pkg.sv" "$copy"/rec_*.sv "${rec_models[@]}"; then
    echo "mutant $name: build failed, see $copy/obj.build.log"
    failed=$((failed + 1))
    return
  fi
  local log=$copy/rec_tb.log
  "$copy/obj/rec_tb" +verilator+seed+${SEED:-1} > "$log" 2>&1 || true
  if ! grep -qE '^rec_tb: [0-9]+ passed, [1-9][0-9]* failed' "$log"; then
    echo "mutant $name: not caught, see $log"
    failed=$((failed + 1))
  elif ! grep '^FAIL' "$log" | grep -qF -- "$expected"; then
    echo "mutant $name: caught, but not by '$expected', see $log"
    failed=$((failed + 1))
  else
    echo "mutant $name: caught by '$expected' ($(grep -c '^FAIL' "$log") failures)"
    passed=$((passed + 1))
  fi
}

# Stepping B's copy: the records bench with the sticky flag, then each mutant of the flag, which must fail
if [ "$stepping" = b ]; then
  run_bench rec_tb "${rec_files[@]}"
  mutants=("$bench"/mutants_b/*.patch)
  [ -f "${mutants[0]}" ] || { echo "FAIL no mutants in $bench/mutants_b"; exit 1; }
  for patch in "${mutants[@]}"; do
    run_mutant "$patch"
  done
else
  run_bench cmd_tb "${cmd_files[@]}"
  run_bench rec_tb "${rec_files[@]}"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
