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
)
rtl_buffer=(
  "$root/rtl/fde_sample_buffer.sv"
  "$root/rtl/fde_sram_256x32.sv"
)
models=(
  "$root/tests/models/ICGx2_ASAP7_75t_L.v"
  "$root/tests/models/fakeram7_256x32.v"
)

status=0
for bench in feedback buffer; do
  vectors="$build/vectors_$bench"
  python3 "$here/generate.py" "$bench" "$vectors" --seed "$seed"

  sources=("${rtl_filter[@]}")
  tops=(-s "tb_$bench")
  if [ "$bench" = buffer ]; then
    sources+=("${rtl_buffer[@]}")
  else
    sources+=("$here/tb_feedback_probe.sv")
    tops+=(-s tb_feedback_probe)
  fi
  iverilog -g2012 -o "$build/tb_$bench.vvp" "${tops[@]}" "${sources[@]}" "${models[@]}" "$here/tb_$bench.sv"
  vvp -n "$build/tb_$bench.vvp" "+vectors=$vectors" "+ntb_random_seed=$seed" | tee "$build/tb_$bench.log"
  grep -q "^UNIT PASS" "$build/tb_$bench.log" || status=1
done

# With NETLIST=1 the filter is also run as Yosys reads it, flattened and
# simulated by Verilator, whose ordering of gated clocks differs from Icarus.
if [ "${NETLIST:-0}" = 1 ]; then
  netlist="$build/netlist"
  mkdir -p "$netlist"
  cat > "$netlist/read.ys" <<SCRIPT
read_verilog -lib $root/tests/models/ICGx2_ASAP7_75t_L.v
read_slang --top fde_feedback ${rtl_filter[*]}
hierarchy -top fde_feedback
proc
flatten
techmap
opt_clean
write_verilog -noattr $netlist/fde_feedback.v
SCRIPT
  yosys -q -l "$netlist/read.log" "$netlist/read.ys" > /dev/null
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
    --top-module tb_feedback -Mdir "$netlist/obj" -o tb_feedback \
    "$netlist/fde_feedback.v" "$root/tests/models/ICGx2_ASAP7_75t_L.v" "$here/tb_feedback.sv" > "$netlist/verilator.log" 2>&1
  "$netlist/obj/tb_feedback" "+vectors=$build/vectors_feedback" "+verilator+seed+$seed" | tee "$build/tb_netlist.log"
  grep -q "^UNIT PASS" "$build/tb_netlist.log" || status=1
fi
exit $status
