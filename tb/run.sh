#!/bin/sh
set -e
cd "$(dirname "$0")/.."
build=build/bench
period_ns=0.889
mkdir -p "$build"

verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --top-module fde_tb \
  -Mdir "$build/obj" -o fde_tb tb/fde_tb.sv rtl/*.sv tests/models/*.v > "$build/verilator.log" 2>&1 ||
  { tail -20 "$build/verilator.log"; exit 1; }

# a run is a test name, with :N for a seed other than 1
tests="workload workload:2 product_stall compute_reset register_reset swap_in_flight limits
estimate_during_solve solve_before_swap ready_after_valid reset_stalled registers"
if [ $# -gt 0 ]; then
  tests="$*"
fi

failed=0
for run in $tests; do
  test=${run%%:*}
  seed=1
  log=$test
  if [ "$run" != "$test" ]; then
    seed=${run#*:}
    log=${test}_seed$seed
  fi
  start=$(date +%s.%N)
  "$build/obj/fde_tb" +test=$test +seed=$seed +period_ns=$period_ns > "$build/$log.log" 2>&1 || true
  end=$(date +%s.%N)
  result=$(grep -v '^- ' "$build/$log.log" | tail -1)
  printf '%-22s %6.2f s  %s\n' "$run" "$(echo "$end - $start" | bc)" "$result"
  grep '^FIGURE' "$build/$log.log" || true
  if [ "$result" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$build/$log.log"; then
    failed=1
  fi
done
exit $failed
