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
  sources+=("$here/tb_${bench}_probe.sv")
  tops+=(-s "tb_${bench}_probe")
  if [ "$bench" = buffer ]; then
    sources+=("${rtl_buffer[@]}")
  fi
  iverilog -g2012 -o "$build/tb_$bench.vvp" "${tops[@]}" "${sources[@]}" "${models[@]}" "$here/tb_$bench.sv"
  vvp -n "$build/tb_$bench.vvp" "+vectors=$vectors" "+ntb_random_seed=$seed" | tee "$build/tb_$bench.log"
  grep -q "^UNIT PASS" "$build/tb_$bench.log" || status=1
done

# With NETLIST=1 both benches also run on the units as Yosys reads them,
# flattened and simulated by Verilator, whose ordering of gated clocks
# differs from Icarus.
if [ "${NETLIST:-0}" = 1 ]; then
  netlist="$build/netlist"
  mkdir -p "$netlist"
  for unit in fde_feedback fde_sample_buffer; do
    if [ "$unit" = fde_feedback ]; then
      unit_rtl=("${rtl_filter[@]}")
    else
      unit_rtl=("${rtl_buffer[@]}" "$root/rtl/fde_clock_gate.sv")
    fi
    cat > "$netlist/$unit.ys" <<SCRIPT
read_verilog -lib $root/tests/models/ICGx2_ASAP7_75t_L.v
read_verilog -lib $root/tests/models/fakeram7_256x32.v
read_slang --top $unit ${unit_rtl[*]}
hierarchy -top $unit
proc
flatten
techmap
opt_clean
write_verilog -noattr $netlist/$unit.v
SCRIPT
    yosys -q -l "$netlist/$unit.log" "$netlist/$unit.ys" > /dev/null
  done

  for bench in feedback buffer; do
    sources=("$netlist/fde_feedback.v" "$root/tests/models/ICGx2_ASAP7_75t_L.v")
    if [ "$bench" = buffer ]; then
      sources+=("$netlist/fde_sample_buffer.v" "$root/tests/models/fakeram7_256x32.v")
    fi
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
      --top-module "tb_$bench" -Mdir "$netlist/obj_$bench" -o "tb_$bench" \
      "${sources[@]}" "$here/tb_$bench.sv" > "$netlist/verilator_$bench.log" 2>&1
    "$netlist/obj_$bench/tb_$bench" "+vectors=$build/vectors_$bench" "+verilator+seed+$seed" | tee "$build/tb_netlist_$bench.log"
    grep -q "^UNIT PASS" "$build/tb_netlist_$bench.log" || status=1
  done
fi
exit $status
