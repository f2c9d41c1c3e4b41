include = "signoff/fde.limits.toml"
design = "design.json"

# The rehearsal changes no function, so the variant's netlist is compared with the base's synthesis.
[files]
synth = "build/fde/1_synth.v"
odb = "build/fde_rehearsal/6_final.odb"
gds = "build/fde_rehearsal/6_final.gds"

[frozen]
start = "build/fde/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "outline"]
reason = """a metal-only change: a few buffers are replaced by pairs of spare inverters that the base already holds, \
so only wires and vias may differ from the base, and every old buffer stays placed with its output open"""

# four nets a pair for five pairs: the buffer's input and output, the pair's own net and the spares' tie net
[[goal]]
figure = "nets_rerouted"
max = 20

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
