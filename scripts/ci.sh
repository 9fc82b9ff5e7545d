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

# the function checks run beside the layout, on their own cores
( step function make function SIGNOFF_JOBS=6 ) > build/ci/function.result &
function_pid=$!

step check-docs make check-docs
step check-docs-broken make check-docs-broken
step layout make layout
step check-floorplan make check-floorplan
step check-floorplan-demo make check-floorplan-demo
step early-bf_partition make early-bf_partition
step early-malatyar_bf make early-malatyar_bf
step check-layout make check-layout
step check-layout-demo make check-layout-demo
step check-power-sources make check-power-sources
step equiv make equiv
step scan-shift make scan-shift
step scan-shift-broken make scan-shift-broken
step latency make latency
step latency-broken make latency-broken
step reset-x-bf_partition make reset-x-bf_partition
step reset-x-malatyar_bf make reset-x-malatyar_bf
step reset-x-broken make reset-x-broken
step bist-fail make bist-fail
step bist-fail-broken make bist-fail-broken
step shift-run make shift-run
step shift-run-broken make shift-run-broken

wait "$function_pid"
cat build/ci/function.result
if grep -q '^PASS function' build/ci/function.result; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
