create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode holds the scan enable high and the synchronized resets inactive
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [file normalize [info script]]] fde_ports.sdc]

# clk_reg to clk
# The tester drives both clocks in phase, and no chain passes from clk_reg to clk. Chain 15 passes from clk to
# clk_reg, which is timed. The functional paths from clk_reg to clk are not in use while scan_en is high, and their
# hold check against the later clk tree is dropped so that shift mode adds no hold buffers to them.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
