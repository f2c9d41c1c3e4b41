set eco_dir [file normalize [file dirname [info script]]]
set flow_dir [file normalize [file join $eco_dir .. .. flow]]
source $flow_dir/setup.tcl
source $flow_dir/timing_session.tcl
source $flow_dir/route_touched.tcl
set report [expr {[info exists ::env(MARGINS_REPORT)] ? $::env(MARGINS_REPORT) : "$build/6_2_margins.txt"}]

read_db $build/6_final.odb
set block [ord::get_db_block]
set nets [read_lines $build/6_1_rewired_nets.txt]

# margins of the new paths, on the hand-off database's own extraction read back as sign-off reads it
load_timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report.spef
foreach corner {slow fast} {
  read_spef -corner $corner $report.spef
}

set setup_margin 15.0
set hold_margin 0.0
set limit_share 0.95
set lines {}
set misses {}

# setup at SS and hold at FF at every new or changed D pin
set registers {}
foreach name [read_lines $build/6_1_rewired_cells.txt] {
  set inst [$block findInst $name]
  if {[[$inst getMaster] isSequential]} { lappend registers $inst }
}
lappend registers [$block findInst [lindex [read_lines $build/6_1_read_register.txt] 0]]
foreach inst $registers {
  set pin [sta::find_pin [$inst getName]/D]
  # a path end lives only until the next search, so each one is read at once
  set setup [lindex [find_timing_paths -to $pin -path_delay max -scenes slow -group_path_count 1] 0]
  if {$setup eq ""} { error "no setup path to [$inst getName]/D" }
  set setup_slack [get_property $setup slack]
  set setup_start [get_full_name [get_property $setup startpoint]]
  set hold [lindex [find_timing_paths -to $pin -path_delay min -scenes fast -group_path_count 1] 0]
  if {$hold eq ""} { error "no hold path to [$inst getName]/D" }
  set hold_slack [get_property $hold slack]
  set hold_start [get_full_name [get_property $hold startpoint]]
  lappend lines [format "%s/D setup %.1f ps at SS from %s, hold %.1f ps at FF from %s" [$inst getName] $setup_slack \
    $setup_start $hold_slack $hold_start]
  if {$setup_slack < $setup_margin} { lappend misses "setup at [$inst getName]/D" }
  if {$hold_slack < $hold_margin} { lappend misses "hold at [$inst getName]/D" }
}

# the set term from the decoder pins, with the slew at each spare buffer's input
set tap [sta::find_pin [lindex [read_lines $build/6_1_stall_tap.txt] 0]/Y]
set path [lindex [find_timing_paths -through $tap -path_delay max -scenes slow -group_path_count 1] 0]
if {$path eq ""} { error "no timed path through the set term's tap" }
set term_slack [get_property $path slack]
lappend lines [format "set term: setup %.1f ps at SS from %s to %s" $term_slack \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
if {$term_slack < $setup_margin} { lappend misses "setup of the set term" }
foreach name [read_lines $build/6_1_stall_chain.txt] {
  set pin [sta::find_pin $name/A]
  lappend lines [format "  %s/A slew %.1f ps at SS, arrival %.1f ps" $name [get_property $pin slew_max] \
    [get_property $pin arrival_max_rise]]
}

# slew and capacitance on every touched net, at SS and FF, against 95% of the limits
foreach corner {slow fast} {
  set worst_slew 0
  set worst_cap 0
  foreach name $nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} { error "touched net $name is not in the timing network" }
    report_check_types -max_slew -max_capacitance -verbose -scenes $corner -net $net > $report.limits
    set handle [open $report.limits]
    set limits [read $handle]
    close $handle
    if {![regexp {max slew\s+([-0-9.]+)\s+slew\s+([-0-9.]+)} $limits -> slew_limit slew]} {
      error "unparsed slew report of $name at $corner: $limits"
    }
    # a tie cell's output has no capacitance limit in the Liberty, and only a tie net may lack one
    if {![regexp {max capacitance\s+([-0-9.]+)\s+capacitance\s+([-0-9.]+)} $limits -> cap_limit cap]} {
      set tie 0
      foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { set tie 1 }
      }
      if {!$tie} { error "unparsed capacitance report of $name at $corner: $limits" }
      set cap 0
      set cap_limit 1
    }
    set slew_share [expr {$slew / $slew_limit}]
    set cap_share [expr {$cap / $cap_limit}]
    if {$slew_share > $limit_share} { lappend misses "slew on $name at $corner ($slew of $slew_limit ps)" }
    if {$cap_share > $limit_share} { lappend misses "capacitance on $name at $corner ($cap of $cap_limit fF)" }
    if {$slew_share > [lindex $worst_slew 0]} { set worst_slew [list $slew_share $name $slew $slew_limit] }
    if {$cap_share > [lindex $worst_cap 0]} { set worst_cap [list $cap_share $name $cap $cap_limit] }
  }
  lappend lines [format "%s: worst slew %.1f of %.0f ps on %s, worst capacitance %.2f of %.2f fF on %s" $corner \
    [lindex $worst_slew 2] [lindex $worst_slew 3] [lindex $worst_slew 1] [lindex $worst_cap 2] [lindex $worst_cap 3] \
    [lindex $worst_cap 1]]
}

lappend lines {*}[read_lines $build/6_2_route.txt]
if {$misses eq {}} {
  lappend lines "CHECK eco2_margins PASS setup $setup_margin ps at SS, hold at FF, slew and capacitance within\
    [expr {round($limit_share * 100)}]% of the limits"
} else {
  lappend lines "CHECK eco2_margins FAIL [llength $misses] misses: [join $misses {; }]"
}
write_lines $report $lines
puts [join $lines \n]
