source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/timing_session.tcl
source $::env(FLOW_DIR)/route_touched.tcl

read_db $build/6_1_patch.odb
set block [ord::get_db_block]

# estimated timing of the patched cones, before the route
load_timing
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -through [get_cells eco1_*] -path_delay max -group_path_count 10 -digits 1 > $build/6_2_route_patched_max.rpt
report_checks -through [get_cells eco1_*] -path_delay min -group_path_count 10 -digits 1 > $build/6_2_route_patched_min.rpt

# only the nets without wires, every other wire held
set route_nets {}
foreach net [$block getNets] {
  if {![signal_net $net] || [$net getWire] ne "NULL"} continue
  if {[$net getITermCount] + [$net getBTermCount] > 1} { lappend route_nets [$net getName] }
}
route_touched_nets $route_nets $build/6_2_route_work
if {![design_is_routed]} { error "unrouted nets remain" }

finish_stage 6_2_route
