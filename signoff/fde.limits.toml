# Jeromite-FDE specification limits for the flat block fde
kind = "block"
kit = "asap7"

# planned size, corrected after trial synthesis at one solver lane, is about 70,000 placed cells; this ceiling is twice that
cells = 140000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_256x32 = 2.0 }

# compute clock at SS, 0.63 V, 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# register clock, asynchronous to clk
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# engine, south edge
[[timing.port]]
name = "eng_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# decoder, north edge
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# estimator, west edge
[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

# register port on clk_reg, west edge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[goal]]
figure = "bench_line_rate_msps"
min = 1760

[[goal]]
figure = "bench_solve_cycles"
max = 18000

[[goal]]
figure = "bench_ff_latency_cycles"
max = 7

# outline fixed at RTL freeze: die 326.592 x 86.4 um around a 322.272 x 82.08 um core at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 28218
