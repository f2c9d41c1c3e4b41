create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_input_delay -clock clk 360 [get_ports {dec_ready eng_prod_ready}]
set_output_delay -clock clk 360 [get_ports {stall product_stall}]
