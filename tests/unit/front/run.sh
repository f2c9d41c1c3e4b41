#!/bin/sh
# usage: run.sh [seed ...]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/front
rtl=$root/rtl
models=$root/tests/models
here=$root/tests/unit/front
seeds=${*:-1}
mkdir -p "$build"

iverilog -g2012 -o "$build/tb_feedforward.vvp" -s tb_feedforward \
  "$here/tb_feedforward.sv" "$rtl/fde_feedforward.sv" "$rtl/fde_prefix_adder.sv" "$rtl/fde_coefficient_banks.sv" \
  "$rtl/fde_clock_gate.sv" "$rtl/fde_sram_256x64.sv" "$models/ICGx2_ASAP7_75t_L.v" "$models/fakeram_256x64.v" \
  2>&1 | grep -v "sorry: constant selects" || true
iverilog -g2012 -o "$build/tb_set_control.vvp" -s tb_set_control \
  "$here/tb_set_control.sv" "$rtl/fde_coefficient_banks.sv" \
  "$rtl/fde_clock_gate.sv" "$rtl/fde_sram_256x64.sv" "$models/ICGx2_ASAP7_75t_L.v" "$models/fakeram_256x64.v" \
  2>&1 | grep -v "sorry: constant selects" || true
iverilog -g2012 -o "$build/tb_registers.vvp" -s tb_registers \
  "$here/tb_registers.sv" "$rtl/fde_registers.sv" "$rtl/fde_register_crossing.sv" "$rtl/fde_sync.sv" \
  2>&1 | grep -v "sorry: constant selects" || true

status=0
for seed in $seeds; do
  vectors=$build/feedforward_$seed
  python3 "$here/feedforward_vectors.py" "$vectors" "$seed"
  (cd "$vectors" && vvp -n "$build/tb_feedforward.vvp" +seed="$seed") | tee "$build/tb_feedforward_$seed.log"
  grep -q "^PASS" "$build/tb_feedforward_$seed.log" || status=1
  vvp -n "$build/tb_set_control.vvp" +seed="$seed" | tee "$build/tb_set_control_$seed.log"
  grep -q "^PASS" "$build/tb_set_control_$seed.log" || status=1
  vvp -n "$build/tb_registers.vvp" +seed="$seed" | tee "$build/tb_registers_$seed.log"
  grep -q "^PASS" "$build/tb_registers_$seed.log" || status=1
done
exit $status
