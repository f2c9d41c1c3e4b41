source [file join [file dirname [info script]] setup.tcl]

read_db $build/3_2_stitched.odb
read_corners
set_parasitics
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use_cells
estimate_parasitics -placement

# port buffers
# buffer_ports passes over inputs under case analysis, so scan_en and test_mode get theirs by hand.
buffer_ports
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets $port] -buffer_name ${port}_input -net_name ${port}_buffered
}

# one tie cell for each load, placed beside it: synthesis leaves one TIELO and one TIEHI for the whole design, and
# tie nets are constants that repair_design passes over (25 loads and 1.0 ns of slew at SS in trial 4)
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# scan_en and test_mode are constants in both modes' SDC, and repair_design passes over constant nets: in trial 4
# scan_en reached 10,627 scan-enable pins through one buffer, with 413 ns of slew at SS. Their nets are repaired
# with the case analysis lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# timing at SS and FF
# the clocks are still ideal here, so hold is repaired against ideal clocks with a margin of 10 ps.
# The setup repair is bounded to 20 iterations on the worst path. Unbounded, it ran for over 75 minutes on the
# first trial netlist without finishing, because most failing paths need RTL changes rather than sizing.
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_iterations 20
repair_timing -hold -hold_margin 10

global_connect

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

finish_stage 3_3_repaired
