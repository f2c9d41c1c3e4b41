create_clock -name clk -period 889 [get_ports clk]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode holds the scan enable and the reset bypass low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [file normalize [info script]]] fde_ports.sdc]

# clk_reg and clk crossing
# the clocks are asynchronous and only the settings and status handshakes cross, through synchronized requests and
# acknowledges and held data. Bound every crossing path to one compute period and drop the hold check.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
