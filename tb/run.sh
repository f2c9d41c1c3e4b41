#!/bin/sh
set -e
cd "$(dirname "$0")/.."
build=build/bench
period_ns=0.889
mkdir -p "$build"

verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --top-module fde_tb \
  -Mdir "$build/obj" -o fde_tb tb/fde_tb.sv rtl/*.sv tests/models/*.v > "$build/verilator.log" 2>&1 ||
  { tail -20 "$build/verilator.log"; exit 1; }

tests="workload product_stall compute_reset register_reset swap_in_flight limits
estimate_during_solve solve_before_swap ready_after_valid reset_stalled registers"
if [ $# -gt 0 ]; then
  tests="$*"
fi

failed=0
for test in $tests; do
  start=$(date +%s.%N)
  "$build/obj/fde_tb" +test=$test +period_ns=$period_ns > "$build/$test.log" 2>&1 || true
  end=$(date +%s.%N)
  result=$(grep -v '^- ' "$build/$test.log" | tail -1)
  printf '%-22s %6.2f s  %s\n' "$test" "$(echo "$end - $start" | bc)" "$result"
  grep '^FIGURE' "$build/$test.log" || true
  if [ "$result" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$build/$test.log"; then
    failed=1
  fi
done
exit $failed
