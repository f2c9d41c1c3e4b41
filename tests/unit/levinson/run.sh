#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
SOURCE=${SOURCE:-$ROOT}
BUILD=${BUILD:-$ROOT/build/levinson}
JOBS=${JOBS:-2}
LEVINSON=$SOURCE/rtl/fde_levinson.sv

# broken copies of the recursion, to show that the bench fails on them
if [ "$1" = "--bad" ]; then
  BUILD=$BUILD/bad_$2
  mkdir -p "$BUILD"
  case "$2" in
    order) replacement="assign reached = order;" ;;
    stuck) replacement="assign reached = (order - 4'd1) \& 4'b1011;" ;;
    *) echo "--bad takes order or stuck"; exit 2 ;;
  esac
  sed "s/assign reached = order - 4'd1;/$replacement/" "$LEVINSON" > "$BUILD/fde_levinson.sv"
  if cmp -s "$LEVINSON" "$BUILD/fde_levinson.sv"; then
    echo "the bad copy of fde_levinson is unchanged"
    echo "LEVINSON UNIT FAIL"
    exit 1
  fi
  grep -n "assign reached" "$BUILD/fde_levinson.sv"
  LEVINSON=$BUILD/fde_levinson.sv
fi
mkdir -p "$BUILD"

python3 "$ROOT/tests/unit/levinson/generate_cases.py" "$SOURCE" "$BUILD/cases"

SOURCES="$ROOT/tests/unit/levinson/tb_fde_levinson.sv $LEVINSON
  $SOURCE/rtl/fde_reciprocal.sv $SOURCE/rtl/fde_multiplier.sv $SOURCE/rtl/fde_prefix_adder.sv"

if ! verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-INITIALDLY \
    --top-module tb_fde_levinson -Mdir "$BUILD/obj" -o sim $SOURCES > "$BUILD/verilate.log" 2>&1; then
  tail -20 "$BUILD/verilate.log"
  echo "LEVINSON UNIT FAIL: verilator"
  exit 1
fi

status=0
(cd "$BUILD" && timeout 60 ./obj/sim +cases=cases) > "$BUILD/sim.log" 2>&1 || status=$?
grep -E "^(CASE|  )" "$BUILD/sim.log" || true
if [ $status -ne 0 ] || ! grep -q "^LEVINSON UNIT PASS" "$BUILD/sim.log"; then
  grep "^LEVINSON UNIT FAIL" "$BUILD/sim.log" || echo "LEVINSON UNIT FAIL: simulation exit $status"
  exit 1
fi
grep "^LEVINSON UNIT PASS" "$BUILD/sim.log"
