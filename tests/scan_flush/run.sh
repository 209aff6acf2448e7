#!/usr/bin/env bash
# Usage: tests/scan_flush/run.sh --out DIR --models DIR --netlist FILE
# The simulator command comes from SIMULATE, and its options for a netlist from SIMULATE_NETLIST.
set -u
cd "$(dirname "$0")/../.."

out=""
models=""
netlist=""
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --models) models=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    *) echo "ERROR unknown argument $1"; exit 1 ;;
  esac
done
if [ -z "$out" ] || [ -z "$models" ] || [ -z "$netlist" ]; then
  echo "ERROR --out, --models and --netlist are required"
  exit 1
fi
if [ -z "${SIMULATE:-}" ]; then
  echo "ERROR no simulator: SIMULATE is not set"
  exit 1
fi
[ -f "$netlist" ] || { echo "ERROR no netlist $netlist"; exit 1; }
for flavour in R L SL; do
  [ -f "$models/cells_$flavour.v" ] || { echo "ERROR no cell models in $models"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"

# chains
if ! python3 tests/scan_flush/trace_chains.py "$netlist" --include "$out/chains.svh" --order "$out/chains.txt" \
    > "$out/trace.log" 2>&1; then
  cat "$out/trace.log"
  echo "scan-flush: FAIL, the chains of $netlist do not trace"
  exit 1
fi
cat "$out/trace.log"

# flush
printf '%s\n' "$models/cells_R.v" "$models/cells_L.v" "$models/cells_SL.v" \
  rtl/fakeram_256x64_model.sv rtl/fakeram7_128x64_model.sv "$netlist" tests/scan_flush/scan_flush_tb.sv > "$out/files.f"
start=$(date +%s)
# shellcheck disable=SC2086
timeout 900 $SIMULATE ${SIMULATE_NETLIST:-} -f "$out/files.f" "+incdir+$out" --top scan_flush_tb > "$out/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -e '^chain ' -e ' shifts of ' "$out/run.log"
if [ $status -eq 0 ] && grep -q '^SCAN-FLUSH PASS' "$out/run.log"; then
  echo "scan-flush: pass on $netlist in $seconds s"
  exit 0
fi
grep -m 20 '^ERROR' "$out/run.log"
if [ $status -eq 124 ]; then
  echo "scan-flush: FAIL, the simulation timed out, see $out/run.log"
else
  echo "scan-flush: FAIL on $netlist (exit $status) in $seconds s, see $out/run.log"
fi
exit 1
