# the functional constraints with 400 ps more setup uncertainty on clk, for the margin check's bad case
source [file join [file dirname [file normalize [info script]]] .. .. flow fde_func.sdc]
set_clock_uncertainty -setup 427 [get_clocks clk]
