# Probe for the run record "Trial 18": counts the core cells of one database (DB=...odb) whose orientation is not
# their row's, that is the cells that a mirroring pass flipped and no later legalization set back.
#   DB=build/fde/6_final.odb openroad -no_init -exit -threads 1 runs/probes/flip_count.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set row_orient [dict create]
foreach row [$block getRows] { dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient] }
set cells 0
set flipped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} { continue }
  incr cells
  set y [lindex [$inst getLocation] 1]
  if {![dict exists $row_orient $y]} { error "[$inst getName] stands on no row" }
  if {[$inst getOrient] ne [dict get $row_orient $y]} { incr flipped }
}
puts "[file tail $::env(DB)]: $flipped of $cells core cells flipped against their row"
