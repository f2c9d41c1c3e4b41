source [file join [file dirname [info script]] setup.tcl]

read_db $build/2_3_macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set west_end [expr {$core_left + $core_width * 115.0 / 270.0}]
set middle_end [expr {$core_left + $core_width * 175.0 / 270.0}]

# interfaces
# each port goes to the edge and span of the unit that it serves: engine bins and products under the feedforward
# path, engine samples under the sample buffer, decoder over the feedback filter, estimator and register port on
# the west edge, scan on the east edge.
set groups {
  south_bins   {eng_bin_* eng_prod_*}
  south_time   {eng_time_*}
  north_clock  {clk}
  north_dec    {dec_*}
  west_est     {est_* rst_n}
  west_reg     {clk_reg rst_reg_n reg_*}
  east_scan    {scan_* test_mode}
}

proc natural_key {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    return [format "%s %05d" $base $index]
  }
  return "$name 00000"
}

set assigned {}
foreach {group patterns} $groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[dict exists $assigned $name]} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names [list [natural_key $name] $name]
        dict set assigned $name $group
        break
      }
    }
  }
  dict set members $group [lmap entry [lsort -index 0 $names] {lindex $entry 1}]
}

foreach bterm [$block getBTerms] {
  if {![dict exists $assigned [$bterm getName]]} {
    error "port [$bterm getName] has no edge"
  }
}

# pins on the long edges are on M5 and on the short edges on M4, each on its layer's track grid.
set track_offset 0.012
set track_pitch 0.048
proc on_track {value} {
  global track_offset track_pitch
  return [expr {$track_offset + round(($value - $track_offset) / $track_pitch) * $track_pitch}]
}

proc spread {names edge from to} {
  global die_width die_height
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    set along [on_track $position]
    switch $edge {
      south { place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.48} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $along $die_height] -pin_size {0.024 0.48} -force_to_die_boundary }
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.48 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $die_width $along] -pin_size {0.48 0.024} -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

# south edge
spread [dict get $members south_bins] south $west_end $middle_end
spread [dict get $members south_time] south $middle_end [expr {$die_width - 2.0}]

# north edge
spread [dict get $members north_clock] north [expr {$die_width / 2.0 - 1.0}] [expr {$die_width / 2.0 + 1.0}]
spread [dict get $members north_dec] north $middle_end [expr {$die_width - 2.0}]

# west edge, estimator below the register port
set west_split [expr {$die_height / 2.0}]
spread [dict get $members west_est] west 2.0 $west_split
spread [dict get $members west_reg] west $west_split [expr {$die_height - 2.0}]

# east edge
spread [dict get $members east_scan] east 2.0 [expr {$die_height - 2.0}]

finish_stage 2_4_pins
