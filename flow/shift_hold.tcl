source [file join [file dirname [info script]] setup.tcl]

# Hold repair in shift mode. The functional SDC holds scan_en low, so the scan paths (Q to SI along each chain) are
# timed only here. A hold buffer on an SI pin lies on no functional path.
# STAGE_IN and STAGE_OUT name the databases; STAGE_ROUTED is 1 after global routing.
read_db $build/$::env(STAGE_IN).odb
read_corners
set_parasitics
set_dont_use $dont_use_cells
set routed [expr {[info exists ::env(STAGE_ROUTED)] && $::env(STAGE_ROUTED)}]
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
if {$routed} {
  global_route -start_incremental
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts "shift mode before repair"
report_worst_slack -min -digits 1

repair_timing -hold -hold_margin 8

detailed_placement
check_placement -verbose
global_connect
if {$routed} {
  global_route -end_incremental -congestion_report_file $build/$::env(STAGE_OUT)_congestion.rpt
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts "shift mode after repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

finish_stage $::env(STAGE_OUT)
