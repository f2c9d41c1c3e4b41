#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/solver}
JOBS=${JOBS:-2}
mkdir -p "$BUILD"

python3 "$ROOT/tests/unit/solver/check_model.py"
python3 "$ROOT/tests/unit/solver/generate_cases.py" "$BUILD/cases"

SOURCES="$ROOT/tests/unit/solver/tb_fde_solver.sv
  $ROOT/rtl/fde_solver.sv $ROOT/rtl/fde_levinson.sv $ROOT/rtl/fde_reciprocal.sv
  $ROOT/rtl/fde_mac_lane.sv $ROOT/rtl/fde_multiplier.sv $ROOT/rtl/fde_twiddle.sv
  $ROOT/rtl/fde_sine_table.sv $ROOT/rtl/fde_solver_coefficient.sv $ROOT/rtl/fde_prefix_adder.sv
  $ROOT/rtl/fde_sram_256x64.sv $ROOT/rtl/fde_sram_256x32.sv
  $ROOT/tests/models/fakeram7_256x32.v $ROOT/tests/models/fakeram_256x64.v"

status=0
for lanes in 1 2 3; do
  verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-INITIALDLY \
    --top-module tb_fde_solver -GLANES=$lanes -Mdir "$BUILD/obj_lanes$lanes" -o sim $SOURCES \
    > "$BUILD/verilate_lanes$lanes.log" 2>&1
  for name in $(cat "$BUILD/cases/cases.txt"); do
    (cd "$BUILD" && "./obj_lanes$lanes/sim" +case=$name) > "$BUILD/$name.lanes$lanes.log" 2>&1 || true
    grep -E "^(CASE|ERROR)" "$BUILD/$name.lanes$lanes.log" | head -5
    grep -q "RESULT PASS" "$BUILD/$name.lanes$lanes.log" || status=1
  done
done

# reset alone in mid-solve: in the lag sweeps and in the coefficient pass
for cycles in 1500 4500; do
  (cd "$BUILD" && ./obj_lanes2/sim +case=multipath_qpsk +interrupt=$cycles) > "$BUILD/interrupt$cycles.log" 2>&1 || true
  echo "reset at $cycles cycles: $(grep RESULT "$BUILD/interrupt$cycles.log")"
  grep -q "RESULT PASS" "$BUILD/interrupt$cycles.log" || status=1
done

if [ $status -eq 0 ]; then echo "SOLVER UNIT PASS"; else echo "SOLVER UNIT FAIL"; fi
exit $status
