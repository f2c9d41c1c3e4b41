source [file join [file dirname [info script]] setup.tcl]

read_db $build/2_2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]

proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# sections
# west holds the solver and register port, middle the coefficient banks and feedforward path, east the sample
# buffer and feedback filter. The split follows the planned cell area of each section's units.
set west_end [expr {$core_left + $core_width * 115.0 / 270.0}]
set middle_end [expr {$core_left + $core_width * 175.0 / 270.0}]

# facing pairs
# the macro pins are on the left edge in M4, so the left macro of a pair is mirrored (MY) and both face a shared
# 10 um channel for the address, data and hold buffers. Each macro stands flush with a core edge.
set channel 10.0
set grid 0.432
set halo 2.0

proc place_pair {left right centre edge} {
  global channel grid core_bottom core_top dbu
  set left_width [expr {[[$left getMaster] getWidth] / double($dbu)}]
  set right_width [expr {[[$right getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$left getMaster] getHeight] / double($dbu)}]
  set start [expr {round(($centre - ($left_width + $channel + $right_width) / 2.0) / $grid) * $grid}]
  set right_start [expr {round(($start + $left_width + $channel) / $grid) * $grid}]
  set y [expr {$edge eq "south" ? $core_bottom : $core_top - $height}]
  place_macro -macro_name [$left getName] -location [list $start $y] -orientation MY
  place_macro -macro_name [$right getName] -location [list $right_start $y] -orientation R0
}

set channel_memory [find_macro fakeram_256x64 *u_channel*]
set reciprocal [find_macro fakeram7_256x32 *u_reciprocal*]
place_pair $channel_memory $reciprocal [expr {($core_left + $west_end) / 2.0}] south

set bank_a [find_macro fakeram_256x64 *u_bank_a*]
set bank_b [find_macro fakeram_256x64 *u_bank_b*]
place_pair $bank_a $bank_b [expr {($west_end + $middle_end) / 2.0}] north

set east_width [expr {$core_right - $middle_end}]
foreach {first second} {0 1 2 3} quarter {1 3} {
  set left [find_macro fakeram7_256x32 *u_sample_$first*]
  set right [find_macro fakeram7_256x32 *u_sample_$second*]
  place_pair $left $right [expr {$middle_end + $east_width * $quarter / 4.0}] south
}

# keep-outs
# rows are cut 2 um around every macro and the same ring is blocked for the global placer, which keeps cells off
# the macro edges and leaves the channel rows between.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "%-40s %-16s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}

finish_stage 2_3_macros
