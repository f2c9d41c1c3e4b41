# Probe of the tree stage's one difference between two checkouts (run record "Trial 18").
# Reads one tree-stage database (DB=.../4_1_cts.odb), sets every core cell to its row's orientation (the state that
# legalization leaves for the cells that it places), then sets the two hold buffers whose orientation differed
# between the clones to the start given by FLIP_A and FLIP_B (1 flips hold7458 and hold8536 about the vertical
# axis), runs the stage's mirroring pass again and prints where the two buffers end. It changes nothing on disk.
#   FLIP_A=0 FLIP_B=1 DB=build/fde/4_1_cts.odb openroad -no_init -exit -threads 1 runs/probes/mirror_start.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set row_orient [dict create]
foreach row [$block getRows] { dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient] }
set reset 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} { continue }
  set loc [$inst getLocation]
  set y [lindex $loc 1]
  if {![dict exists $row_orient $y]} { error "[$inst getName] stands on no row" }
  set want [dict get $row_orient $y]
  if {[$inst getOrient] ne $want} {
    # setOrient turns a cell about its origin, so its lower-left corner is put back
    $inst setOrient $want
    $inst setLocation {*}$loc
    incr reset
  }
}
puts "reset $reset cells to their row's orientation"
set flipped {R0 MY MY R0 MX R180 R180 MX}
foreach {name flag} [list hold7458 $::env(FLIP_A) hold8536 $::env(FLIP_B)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  if {$flag} {
    set loc [$inst getLocation]
    $inst setOrient [dict get $flipped [$inst getOrient]]
    $inst setLocation {*}$loc
  }
}
puts "start hold7458 [[$block findInst hold7458] getOrient], hold8536 [[$block findInst hold8536] getOrient]"
optimize_mirroring
puts "end hold7458 [[$block findInst hold7458] getOrient], hold8536 [[$block findInst hold8536] getOrient]"
