set eco_dir [file normalize [file dirname [info script]]]
set flow_dir [file normalize [file join $eco_dir .. .. flow]]
source $flow_dir/setup.tcl
source $flow_dir/timing_session.tcl
source $flow_dir/route_touched.tcl
if {[info exists ::env(MARGINS_REPORT)]} {
  set report $::env(MARGINS_REPORT)
} else {
  set report $build/6_2_margins.txt
}

read_db $build/6_final.odb
set block [ord::get_db_block]

# the hand-off database's own extraction, read back for each corner as sign-off reads it
load_timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report.spef
read_spef -corner slow $report.spef
read_spef -corner fast $report.spef

set setup_margin 15.0
set hold_margin 0.0
set limit_share 0.95
set lines {}
set misses {}

# the acknowledge's D, and every register pin that a touched net drives, but for the tie cells' constants
set ack u_registers.status_ack\$_SDFFE_PP0P_
set ends [list [sta::find_pin $ack/D]]
set touched [read_lines $build/6_1_rewired_nets.txt]
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "touched net $name is not in the database" }
  set tie 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { set tie 1 }
  }
  if {$tie} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend ends [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

# a path end lives only until the next search, so each is read before the next
foreach end [lsort -unique $ends] {
  set name [get_full_name $end]
  set figures {}
  foreach {delay scene} {max slow min fast} {
    set path [lindex [find_timing_paths -to $end -path_delay $delay -scenes $scene -group_path_count 1] 0]
    if {$path eq ""} { error "no $delay path to $name at the $scene corner" }
    lappend figures [get_property $path slack] [get_full_name [get_property $path startpoint]]
  }
  lassign $figures late_slack late_start early_slack early_start
  lappend lines [format "%s: setup %.1f ps at SS from %s, hold %.1f ps at FF from %s" $name $late_slack $late_start \
    $early_slack $early_start]
  if {$late_slack < $setup_margin} { lappend misses "setup at $name" }
  if {$early_slack < $hold_margin} { lappend misses "hold at $name" }
}

# slew at every pin of the touched nets, the worse of both corners, against 95% of the Liberty limit
set slew_limit 320.0
set worst {0 - 0}
foreach name $touched {
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit_share * $slew_limit} { lappend misses "slew at [get_full_name $pin]" }
    if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin] $name] }
  }
}
lappend lines [format "worst slew on the touched nets %.1f of %.0f ps at %s" {*}[lrange $worst 0 0] $slew_limit \
  [lindex $worst 1]]

lappend lines {*}[read_lines $build/6_2_route.txt]
if {$misses eq {}} {
  lappend lines "CHECK eco3_margins PASS setup $setup_margin ps at SS, hold $hold_margin ps at FF, slew within\
    [expr {round($limit_share * 100)}]% of the limit"
} else {
  lappend lines "CHECK eco3_margins FAIL [llength $misses] misses: [join $misses {; }]"
}
write_lines $report $lines
puts [join $lines \n]
