# the functional constraints with 500 ps more hold uncertainty on clk_reg, for the margin check's bad case
source [file join [file dirname [file normalize [info script]]] .. .. flow fde_func.sdc]
set_clock_uncertainty -hold 508 [get_clocks clk_reg]
