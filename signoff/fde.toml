include = "signoff/fde.limits.toml"
design = "design.json"

[files]
synth = "build/fde/1_synth.v"
odb = "build/fde/6_final.odb"
gds = "build/fde/6_final.gds"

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
scheme = "other"
from = ["rst_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode holds both synchronized resets inactive in shift mode, so the reset ports reach only the synchronizer flops, which are scanned like any other"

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

# the top's bumps stand 50 um apart on each rail, in two rows across the strip. Each bump feeds its M9 strap
# at three points under a 16 um pad.
[power]
mode = "func"
sources.VDD = [
  ["M9", 35.36, 14.44], ["M9", 35.36, 21.44], ["M9", 35.36, 28.44],
  ["M9", 35.36, 64.44], ["M9", 35.36, 71.44], ["M9", 35.36, 78.44],
  ["M9", 85.76, 14.44], ["M9", 85.76, 21.44], ["M9", 85.76, 28.44],
  ["M9", 85.76, 64.44], ["M9", 85.76, 71.44], ["M9", 85.76, 78.44],
  ["M9", 136.16, 14.44], ["M9", 136.16, 21.44], ["M9", 136.16, 28.44],
  ["M9", 136.16, 64.44], ["M9", 136.16, 71.44], ["M9", 136.16, 78.44],
  ["M9", 186.56, 14.44], ["M9", 186.56, 21.44], ["M9", 186.56, 28.44],
  ["M9", 186.56, 64.44], ["M9", 186.56, 71.44], ["M9", 186.56, 78.44],
  ["M9", 236.96, 14.44], ["M9", 236.96, 21.44], ["M9", 236.96, 28.44],
  ["M9", 236.96, 64.44], ["M9", 236.96, 71.44], ["M9", 236.96, 78.44],
  ["M9", 287.36, 14.44], ["M9", 287.36, 21.44], ["M9", 287.36, 28.44],
  ["M9", 287.36, 64.44], ["M9", 287.36, 71.44], ["M9", 287.36, 78.44],
  ["M9", 337.76, 14.44], ["M9", 337.76, 21.44], ["M9", 337.76, 28.44],
  ["M9", 337.76, 64.44], ["M9", 337.76, 71.44], ["M9", 337.76, 78.44],
]
sources.VSS = [
  ["M9", 8.16, 14.44], ["M9", 8.16, 21.44], ["M9", 8.16, 28.44],
  ["M9", 8.16, 64.44], ["M9", 8.16, 71.44], ["M9", 8.16, 78.44],
  ["M9", 58.56, 14.44], ["M9", 58.56, 21.44], ["M9", 58.56, 28.44],
  ["M9", 58.56, 64.44], ["M9", 58.56, 71.44], ["M9", 58.56, 78.44],
  ["M9", 108.96, 14.44], ["M9", 108.96, 21.44], ["M9", 108.96, 28.44],
  ["M9", 108.96, 64.44], ["M9", 108.96, 71.44], ["M9", 108.96, 78.44],
  ["M9", 159.36, 14.44], ["M9", 159.36, 21.44], ["M9", 159.36, 28.44],
  ["M9", 159.36, 64.44], ["M9", 159.36, 71.44], ["M9", 159.36, 78.44],
  ["M9", 209.76, 14.44], ["M9", 209.76, 21.44], ["M9", 209.76, 28.44],
  ["M9", 209.76, 64.44], ["M9", 209.76, 71.44], ["M9", 209.76, 78.44],
  ["M9", 260.16, 14.44], ["M9", 260.16, 21.44], ["M9", 260.16, 28.44],
  ["M9", 260.16, 64.44], ["M9", 260.16, 71.44], ["M9", 260.16, 78.44],
  ["M9", 310.56, 14.44], ["M9", 310.56, 21.44], ["M9", 310.56, 28.44],
  ["M9", 310.56, 64.44], ["M9", 310.56, 71.44], ["M9", 310.56, 78.44],
  ["M9", 360.96, 14.44], ["M9", 360.96, 21.44], ["M9", 360.96, 28.44],
  ["M9", 360.96, 64.44], ["M9", 360.96, 71.44], ["M9", 360.96, 78.44],
]
