#!/usr/bin/env bash
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$root/build/feedback}"
seed="${SEED:-1}"
mkdir -p "$build"

rtl_filter=(
  "$root/rtl/fde_feedback.sv"
  "$root/rtl/fde_feedback_partial.sv"
  "$root/rtl/fde_feedback_loop.sv"
  "$root/rtl/fde_feedback_soft.sv"
  "$root/rtl/fde_feedback_term.sv"
  "$root/rtl/fde_prefix_adder.sv"
  "$root/rtl/fde_llr_scale.sv"
  "$root/rtl/fde_skid_buffer.sv"
  "$root/rtl/fde_clock_gate.sv"
  "$root/tests/models/ICGx2_ASAP7_75t_L.v"
)
rtl_buffer=(
  "$root/rtl/fde_sample_buffer.sv"
  "$root/rtl/fde_sram_256x32.sv"
  "$root/tests/models/fakeram7_256x32.v"
)

status=0
for bench in feedback buffer; do
  vectors="$build/vectors_$bench"
  python3 "$here/generate.py" "$bench" "$vectors" --seed "$seed"

  sources=("${rtl_filter[@]}")
  if [ "$bench" = buffer ]; then
    sources+=("${rtl_buffer[@]}")
  fi
  iverilog -g2012 -o "$build/tb_$bench.vvp" -s "tb_$bench" "${sources[@]}" "$here/tb_$bench.sv"
  vvp -n "$build/tb_$bench.vvp" "+vectors=$vectors" "+ntb_random_seed=$seed" | tee "$build/tb_$bench.log"
  grep -q "^UNIT PASS" "$build/tb_$bench.log" || status=1
done
exit $status
