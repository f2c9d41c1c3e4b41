# release 1.4: the status acknowledge raised by the register reset, made in metal alone on release 1.3's hand-off
# database with its spare cells
include = "signoff/fde.limits.toml"
design = "eco/eco3/design.json"

# the final netlist is compared with the patched RTL's synthesis
[files]
synth = "build/fde_eco3/1_synth.v"
odb = "build/fde_eco3/6_final.odb"
gds = "build/fde_eco3/6_final.gds"

[frozen]
start = "build/fde_eco2/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = """a metal-only change: one base gate is rewired and two spare gates that release 1.3's base layers already \
hold are joined by new wires and vias, so no cell is added, moved or resized and the clock tree is untouched"""

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the stage's own count, printed with the allocation before routing: the nets that it touches, with no net renamed
[[goal]]
figure = "nets_rerouted"
max = 7

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["flow/fde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fde_shift.sdc"]

# scan ports in both modes, and the functional ports in shift mode
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "eng_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "est_*"
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after global placement"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "outside pins, each through a two-stage synchronizer of its own clock"

# settings and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.settings_request", "u_registers.u_crossing.settings_ack", "u_registers.u_crossing.status_request", "u_registers.status_ack"]
reason = "four-phase request and acknowledge, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.settings_hold", "u_registers.u_crossing.status_hold"]
reason = "held data, captured only once the synchronized request is seen and stable until it is acknowledged"

# the new hold bits stand on spare flops, which keep their instance names
[[crossing]]
scheme = "qualified"
from = ["spare_flop_register_1", "spare_flop_clk_25"]
reason = """spare_flop_register_1 holds settings_hold[34] and spare_flop_clk_25 holds status_hold[24] of release 1.3: \
held data beside the other hold bits, captured only once the synchronized request is seen and stable until it is \
acknowledged"""

# the top's bumps stand 50 um apart on each rail, in two rows across the strip, and each feeds its M9 strap at
# three points under a 16 um pad. The points follow the M9 straps of a 326.6 x 86.4 um die and move with the outline.
[power]
mode = "func"
# The specification counts 3 mW for each 256x64 and 2 mW for each 256x32. The SRAM Liberty views give each
# instance about 3.2 mW more of internal power on the workload, and sign-off adds both, so power and IR drop are
# pessimistic by that share.
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 2.0
sources.VDD = [
  ["M9", 35.36, 11.20], ["M9", 35.36, 18.20], ["M9", 35.36, 25.20],
  ["M9", 35.36, 61.20], ["M9", 35.36, 68.20], ["M9", 35.36, 75.20],
  ["M9", 85.76, 11.20], ["M9", 85.76, 18.20], ["M9", 85.76, 25.20],
  ["M9", 85.76, 61.20], ["M9", 85.76, 68.20], ["M9", 85.76, 75.20],
  ["M9", 136.16, 11.20], ["M9", 136.16, 18.20], ["M9", 136.16, 25.20],
  ["M9", 136.16, 61.20], ["M9", 136.16, 68.20], ["M9", 136.16, 75.20],
  ["M9", 186.56, 11.20], ["M9", 186.56, 18.20], ["M9", 186.56, 25.20],
  ["M9", 186.56, 61.20], ["M9", 186.56, 68.20], ["M9", 186.56, 75.20],
  ["M9", 236.96, 11.20], ["M9", 236.96, 18.20], ["M9", 236.96, 25.20],
  ["M9", 236.96, 61.20], ["M9", 236.96, 68.20], ["M9", 236.96, 75.20],
  ["M9", 287.36, 11.20], ["M9", 287.36, 18.20], ["M9", 287.36, 25.20],
  ["M9", 287.36, 61.20], ["M9", 287.36, 68.20], ["M9", 287.36, 75.20],
]
sources.VSS = [
  ["M9", 8.16, 11.20], ["M9", 8.16, 18.20], ["M9", 8.16, 25.20],
  ["M9", 8.16, 61.20], ["M9", 8.16, 68.20], ["M9", 8.16, 75.20],
  ["M9", 58.56, 11.20], ["M9", 58.56, 18.20], ["M9", 58.56, 25.20],
  ["M9", 58.56, 61.20], ["M9", 58.56, 68.20], ["M9", 58.56, 75.20],
  ["M9", 108.96, 11.20], ["M9", 108.96, 18.20], ["M9", 108.96, 25.20],
  ["M9", 108.96, 61.20], ["M9", 108.96, 68.20], ["M9", 108.96, 75.20],
  ["M9", 159.36, 11.20], ["M9", 159.36, 18.20], ["M9", 159.36, 25.20],
  ["M9", 159.36, 61.20], ["M9", 159.36, 68.20], ["M9", 159.36, 75.20],
  ["M9", 209.76, 11.20], ["M9", 209.76, 18.20], ["M9", 209.76, 25.20],
  ["M9", 209.76, 61.20], ["M9", 209.76, 68.20], ["M9", 209.76, 75.20],
  ["M9", 260.16, 11.20], ["M9", 260.16, 18.20], ["M9", 260.16, 25.20],
  ["M9", 260.16, 61.20], ["M9", 260.16, 68.20], ["M9", 260.16, 75.20],
  ["M9", 310.56, 11.20], ["M9", 310.56, 18.20], ["M9", 310.56, 25.20],
  ["M9", 310.56, 61.20], ["M9", 310.56, 68.20], ["M9", 310.56, 75.20],
]
