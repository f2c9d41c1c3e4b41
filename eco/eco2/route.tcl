set eco_dir [file normalize [file dirname [info script]]]
set flow_dir [file normalize [file join $eco_dir .. .. flow]]
source $flow_dir/setup.tcl
source $flow_dir/timing_session.tcl
source $flow_dir/route_touched.tcl

read_db $build/6_1_rewired.odb
set block [ord::get_db_block]
set nets [read_lines $build/6_1_rewired_nets.txt]

# route
set result [route_touched_nets $nets $build/6_2_route_work]
if {![design_is_routed]} { error "unrouted nets remain" }

# hand-off database
# No cell is added or moved, so the base's fill stands as it is.
check_placement -verbose
finish_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

write_lines $build/6_2_route.txt [list [format "route of %d nets: %.0f s, %d attempts, released %s, %d held nets unchanged" \
  [llength $nets] [dict get $result seconds] [dict get $result attempts] \
  [expr {[dict get $result released] eq {} ? "none" : [join [dict get $result released] ,]}] [dict get $result held]]]
