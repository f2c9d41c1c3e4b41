source [file join [file dirname [info script]] setup.tcl]

read_db $build/2_1_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# measured area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# outline
# fixed at RTL freeze (specification, Outline): a 4:1 strip sized from trial 4's measured cell area at 52% starting
# utilization. The core height is a multiple of eight rows (2.16 um), so that a macro flush with either edge has its
# M4 pins on the M4 track grid, and its width is a multiple of 0.432 um, which is on the site, M3 and M5 grids.
set core_width 322.272
set core_height 82.08
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# routing tracks
source $platform/openRoad/make_tracks.tcl

finish_stage 2_2_floorplan
