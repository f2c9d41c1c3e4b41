source [file join [file dirname [info script]] setup.tcl]

read_db $build/3_3_repaired.odb
read_corners
set_parasitics
read_sdc $::env(SDC_FILE)

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $build/3_4_placed_paths.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

finish_stage 3_4_placed
write_def $build/3_4_placed.def
