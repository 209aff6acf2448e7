#!/usr/bin/env bash
# Usage: tests/reset_x/run.sh --out DIR --models DIR [--rtl DIR | --netlist FILE]
# The simulator command comes from SIMULATE, and its options for a netlist from SIMULATE_NETLIST.
set -u
cd "$(dirname "$0")/../.."

out=""
models=""
rtl=rtl
netlist=""
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --models) models=$2; shift 2 ;;
    --rtl) rtl=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    *) echo "ERROR unknown argument $1"; exit 1 ;;
  esac
done
if [ -z "$out" ] || [ -z "$models" ]; then
  echo "ERROR --out and --models are required"
  exit 1
fi
if [ -z "${SIMULATE:-}" ]; then
  echo "ERROR no simulator: SIMULATE is not set"
  exit 1
fi
for flavour in R L SL; do
  [ -f "$models/cells_$flavour.v" ] || { echo "ERROR no cell models in $models"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"
list=$out/files.f

# design files
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || { echo "ERROR no netlist $netlist"; exit 1; }
  printf '%s\n' "$models/cells_R.v" "$models/cells_L.v" "$models/cells_SL.v" \
    rtl/fakeram_256x64_model.sv rtl/fakeram7_128x64_model.sv "$netlist" > "$list"
  options=${SIMULATE_NETLIST:-}
  design=$netlist
else
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
    | sed "s#^rtl/#$rtl/#" > "$list" || exit 1
  echo "$models/cells_R.v" >> "$list"
  options=""
  design="the RTL in $rtl"
fi
echo tests/reset_x/reset_x_tb.sv >> "$list"

# run
start=$(date +%s)
# shellcheck disable=SC2086
timeout 900 $SIMULATE $options -f "$list" --top reset_x_tb > "$out/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -e ': known from' -e ': unknown at the end' -e 'unknown samples after' -e '^judged' -e '^read ' "$out/run.log"
if [ $status -eq 0 ] && grep -q '^RESET-X PASS' "$out/run.log"; then
  echo "reset-x: pass on $design in $seconds s"
  exit 0
fi
grep -m 20 '^ERROR' "$out/run.log"
if [ $status -eq 124 ]; then
  echo "reset-x: FAIL, the simulation timed out, see $out/run.log"
else
  echo "reset-x: FAIL on $design (exit $status) in $seconds s, see $out/run.log"
fi
exit 1
