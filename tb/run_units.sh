#!/usr/bin/env bash
# Usage: tb/run_units.sh [build folder]
set -u
cd "$(dirname "$0")/.."

build=${1:-build/units}
jobs=${JOBS:-3}
passed=0
failed=0

rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}") || exit 1

run_bench() {
  local top=$1
  shift
  local folder=$build/$top
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! timeout 900 verilator --binary --timing -j "$jobs" -Wno-fatal --timescale 1ns/1ps \
      --top-module "$top" -Mdir "$folder/obj" "$@" > "$folder/build.log" 2>&1; then
    echo "$top: build failed, see $folder/build.log"
    failed=$((failed + 1))
    return
  fi

  # the verdict is the last line before the simulator's own report
  timeout 300 "$folder/obj/V$top" > "$folder/run.log" 2>&1
  local verdict
  verdict=$(grep -v -e '^- ' -e '^$' "$folder/run.log" | tail -n 1)
  grep '^FIGURE ' "$folder/run.log"
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$folder/run.log"; then
    echo "$top: pass"
    passed=$((passed + 1))
  else
    grep -m 10 -e '^ERROR' -e 'BENCH FAIL' "$folder/run.log"
    echo "$top: FAIL, see $folder/run.log"
    failed=$((failed + 1))
  fi
}

run_bench sram_model_tb tb/sram_model_tb.sv rtl/fakeram_256x64_model.sv rtl/fakeram7_128x64_model.sv
# shellcheck disable=SC2086
run_bench mdet_array_tb $rtl tb/asap7_icg_model.sv tb/mdet_array_tb.sv

echo "units: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
