#!/usr/bin/env bash
# runs every CI step, prints one line per step and a closing count
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log" | sed 's/^/    /'
  fi
}

# the function checks run beside everything else, on their own cores
( step function make function SIGNOFF_JOBS=6 ) > build/ci/function.result &
function_pid=$!
( step mutant-proofs make -j 2 mutant-proofs ) > build/ci/proofs.result &
proofs_pid=$!

step check-docs make check-docs
step check-docs-broken make check-docs-broken
step layout make -j 3 layout
step netlists make netlists

# three groups of checks on the routed levels, side by side, each in its own folders
group() {
  local name=$1
  shift
  (
    passed=0
    failed=0
    for target in "$@"; do
      step "$target" make "$target"
    done
    echo "group $name: $passed passed, $failed failed"
  ) > build/ci/$name.result
}
group layout_checks check-floorplan check-floorplan-demo early-bf_partition early-malatyar_bf check-layout \
  check-layout-demo check-power-sources fill-timing-check-broken equiv &
layout_pid=$!
group scan_checks scan-shift scan-shift-broken shift-run shift-run-broken &
scan_pid=$!
group netlist_checks latency latency-broken reset-x-bf_partition reset-x-malatyar_bf reset-x-broken \
  reset-x-axi-unknown bist-fail bist-fail-broken &
netlist_pid=$!
wait "$layout_pid" "$scan_pid" "$netlist_pid"
for name in layout_checks scan_checks netlist_checks; do
  grep -v '^group ' build/ci/$name.result
  counts=$(grep '^group ' build/ci/$name.result) || counts="group $name: 0 passed, 1 failed (no result)"
  passed=$((passed + $(sed -E 's/.*: ([0-9]+) passed.*/\1/' <<< "$counts")))
  failed=$((failed + $(sed -E 's/.* ([0-9]+) failed.*/\1/' <<< "$counts")))
done

wait "$function_pid" "$proofs_pid"
for name in function proofs; do
  cat build/ci/$name.result
  if grep -q '^PASS' build/ci/$name.result; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
