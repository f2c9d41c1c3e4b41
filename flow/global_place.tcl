source [file join [file dirname [info script]] setup.tcl]

read_db $build/2_5_grid.odb
read_corners
set_parasitics
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use_cells

# cells are padded by one site on each side, which leaves room for the repair buffers.
global_placement -timing_driven \
  -density 0.68 \
  -pad_left 1 -pad_right 1

# legalize, so that the scan chains and the checks after this stage see cells in their rows
detailed_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

finish_stage 3_1_global
