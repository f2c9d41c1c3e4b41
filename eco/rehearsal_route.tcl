set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl
source $flow_dir/timing_session.tcl
source $flow_dir/route_touched.tcl

read_db $build/6_1_rewired.odb
set block [ord::get_db_block]
set pairs [read_lines $build/6_1_rewired_pairs.txt]

# route
set nets [lsort -unique [concat {*}[lmap pair $pairs { dict get $pair nets }]]]
set result [route_touched_nets $nets $build/6_2_route_work]
if {![design_is_routed]} { error "unrouted nets remain" }

# hand-off database
# No cell is added, so the base's fill stands as it is.
check_placement -verbose
finish_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

# cost per pair
# The variant is extracted here, after the database is written, since extraction drops the router's patches from
# the database in memory. The figures are read back from the written SPEF, as sign-off reads it.
load_timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_2_route_cost.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_2_route_cost.spef
}

# setup at SS, hold and slew at the worse of SS and FF, in ps
set lines [list "pair unit buffer spares setup_before setup_after hold_before hold_after slew_before slew_after"]
foreach pair $pairs {
  set output [sta::find_pin [dict get $pair second]/Y]
  set path [lindex [find_timing_paths -through $output -path_delay max -scenes slow -group_path_count 1] 0]
  if {$path eq ""} { error "no setup path through [dict get $pair second]" }
  set slew 0
  foreach name [list [dict get $pair input] [dict get $pair joint] [dict get $pair output]] {
    foreach iterm [[$block findNet $name] getITerms] {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  lappend lines [format "%d %s %s %s,%s %.1f %.1f %.1f %.1f %.1f %.1f" [dict get $pair pair] [dict get $pair unit] \
    [dict get $pair buffer] [dict get $pair first] [dict get $pair second] [dict get $pair setup] \
    [get_property $path slack] [dict get $pair hold] [get_property $output slack_min] [dict get $pair slew] $slew]
}
lappend lines [format "route of %d nets: %.0f s, %d attempts, released %s" [llength $nets] \
  [dict get $result seconds] [dict get $result attempts] \
  [expr {[dict get $result released] eq {} ? "none" : [join [dict get $result released] ,]}]]
write_lines $build/6_2_route_cost.txt $lines
puts [join $lines \n]
