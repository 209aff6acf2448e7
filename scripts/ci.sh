#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=build/ci
logs=$build/ci_logs
rm -rf "$logs"
mkdir -p "$logs"

# [--verdict TEXT] name, time limit in minutes, command
step() {
  local verdict=""
  if [ "$1" = --verdict ]; then
    verdict=$2
    shift 2
  fi
  local name=$1
  local minutes=$2
  shift 2
  local log=$logs/$name.log
  local began=$SECONDS

  timeout --kill-after=60 "${minutes}m" "$@" < /dev/null > "$log" 2>&1
  local status=$?
  if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    echo "CI: timed out after $minutes minutes" >> "$log"
  fi
  # A sign-off run with --only or --early exits 0 on a verdict short of a full pass, so the verdict and
  # every check's line are read. An open check is one that signoff/pending lists, which may land.
  if [ $status -eq 0 ] && [ -n "$verdict" ]; then
    if ! grep '^SIGNOFF ' "$log" | tail -n 1 | grep -q "^$verdict "; then
      echo "CI: the verdict is not $verdict" >> "$log"
      status=1
    elif grep -qE '^(FAIL|ERROR) ' "$log"; then
      echo "CI: a check failed" >> "$log"
      status=1
    elif grep -qE '^OPEN ' "$log"; then
      grep -E '^OPEN ' "$log" | sed 's/^/open, on the pending list: /'
    fi
  fi

  echo "$name $status $((SECONDS - began))" >> "$logs/results.txt"
  if [ $status -eq 0 ]; then
    echo "ok   $name"
  else
    tail -n 15 "$log" | sed "s/^/  $name | /" >&2
    echo "FAIL $name"
  fi
}

# The groups use build folders of their own, so that no target is made by two at once. The RTL and
# layout groups check release 1.3, whose RTL and bench are the patched copy that make feed-src writes.
# The two bench groups run the bench of 1.3 on the RTL of 1.2 and that of 1.2 on the RTL of 1.1, and
# the released benches of 1.2 and 1.1 on their own RTL.
rtl_checks() {
  local make="make BUILD=$build/rtl THREADS=8 $feed"
  step --verdict "SIGNOFF PARTIAL" function 90 \
    signoff run signoff/mdet_tile_feed.toml --only lock,design,bench,mutants --out $build/function
  step configs 5 sh -c 'for config in mdet_tile mdet_tile_leakage mdet_tile_repairs mdet_tile_feed; do
    signoff validate signoff/$config.toml || exit 1; done'
  step units 30 env DESIGN_JSON=$src/design.json tb/run_units.sh $build/units
  step cells 10 $make check-cells
  step vt-pairs 5 $make check-vt-pairs-cases
  step reset-x 20 $make reset-x
  step reset-x-bad 20 $make reset-x-bad
}

# the bench of each release on the RTL of the one before
bench_bad_checks() {
  step bench-bad-1.3 30 make check-feed-bench-bad
  step bench-bad-1.2 30 make check-repairs-bench-bad
}

# the released benches of 1.2 and 1.1 on their own RTL
bench_checks() {
  step --verdict "SIGNOFF PARTIAL" bench-1.2 30 \
    signoff run signoff/mdet_tile_repairs.toml --only lock,design,bench --out $build/bench-1.2
  step --verdict "SIGNOFF PARTIAL" bench-1.1 30 \
    signoff run signoff/mdet_tile_leakage.toml --only lock,design,bench --out $build/bench-1.1
}

layout_checks() {
  local make="make BUILD=$build/layout THREADS=8 $feed"
  step place 60 $make place picture
  step gates 20 $make check-gates
  step floorplan 20 $make check-floorplan
  step equiv 60 $make equiv
  step equiv-bad 60 $make equiv-bad
  step --verdict "SIGNOFF PARTIAL" early 60 $make early EARLY_OUT=$build/early
  step scan-flush 30 $make scan-flush
  step scan-flush-bad 30 $make scan-flush-bad
}

# the copies of releases 1.2 and 1.3 come first, since every group reads them
src=build/mdet_tile_1.3/src
feed=$(make -s print-feed-vars)
step copies 5 make repairs-src feed-src

rtl_checks &
bench_bad_checks &
bench_checks &
layout_checks
wait

passed=$(awk '$2 == 0' "$logs/results.txt" | wc -l)
failed=$(awk '$2 != 0' "$logs/results.txt" | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
