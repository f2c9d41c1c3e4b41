# Probe of the tree stage's one difference between two checkouts (run record "Trial 18").
# Reads one tree-stage database (DB=.../4_1_cts.odb) and prints, for the two hold buffers whose orientation
# differed between the clones, their nets and the half-perimeter wire length of those nets in the database's own
# orientation and in each of the four combinations of flips. It changes nothing on disk.
#   DB=build/fde/4_1_cts.odb openroad -no_init -exit -threads 1 runs/probes/mirror_tie.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set cells {hold7458 hold8536}
set nets {}
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name in $::env(DB)" }
  foreach it [$inst getITerms] {
    set net [$it getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    if {[lsearch $nets [$net getName]] < 0} { lappend nets [$net getName] }
  }
}
proc hpwl {block nets} {
  set total 0
  set out ""
  foreach n $nets {
    set xs {}; set ys {}
    foreach it [[$block findNet $n] getITerms] {
      lassign [$it getAvgXY] ok x y
      if {!$ok} { error "no pin shape on [[$it getInst] getName]" }
      lappend xs $x; lappend ys $y
    }
    set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
    set h [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    append out "$n $h, "
    incr total $h
  }
  return "${out}total $total dbu"
}
foreach n $nets {
  set s "net $n:"
  foreach it [[$block findNet $n] getITerms] { append s " [[$it getInst] getName]/[[$it getMTerm] getName]" }
  puts $s
}
set a [$block findInst [lindex $cells 0]]
set b [$block findInst [lindex $cells 1]]
set row_a [$a getOrient]
set row_b [$b getOrient]
set loc_a [$a getLocation]
set loc_b [$b getLocation]
puts "as stored: [lindex $cells 0] $row_a at [$a getLocation], [lindex $cells 1] $row_b at [$b getLocation]: [hpwl $block $nets]"
# a flip about the vertical axis: R0 <-> MY, MX <-> R180
proc flipped {o} { return [dict get {R0 MY MY R0 MX R180 R180 MX} $o] }
# the unflipped orientation of each row: N rows hold R0 or MY, FS rows hold MX or R180
set base_a [expr {$row_a in {R0 MY} ? "R0" : "MX"}]
set base_b [expr {$row_b in {R0 MY} ? "R0" : "MX"}]
foreach {fa fb} {0 0 1 0 0 1 1 1} {
  # setOrient turns a cell about its origin, so its lower-left corner is put back where the database has it
  $a setOrient [expr {$fa ? [flipped $base_a] : $base_a}]
  $a setLocation {*}$loc_a
  $b setOrient [expr {$fb ? [flipped $base_b] : $base_b}]
  $b setLocation {*}$loc_b
  if {[$a getLocation] ne $loc_a || [$b getLocation] ne $loc_b} { error "a flipped cell moved" }
  puts "flip [lindex $cells 0] $fa, [lindex $cells 1] $fb: [hpwl $block $nets]"
}
