set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl
source $flow_dir/timing_session.tcl
set base [expr {[info exists ::env(REHEARSAL_BASE)] ? $::env(REHEARSAL_BASE) : "build/fde"}]

# base digest
exec python3 [file join [file dirname [info script]] base_digest.py] $base >@ stdout

read_db $base/6_final.odb
load_timing
foreach corner {slow fast} {
  read_spef -corner $corner $base/6_final.spef
}
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::scale}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::scale}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# free spare inverters by group
# A spare inverter is free while its input hangs on a tie cell and its output is open. The tie cell names its group.
set groups [dict create]
set strongest 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![regexp {^INVx(\d+)_} [[$inst getMaster] getName] -> drive]} continue
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || [[$inst findITerm Y] getNet] ne "NULL"} continue
  foreach iterm [$input getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
      dict lappend groups [$driver getName] [list $drive $inst]
      set strongest [expr {max($strongest, $drive)}]
    }
  }
}
set free [dict create]
set centres [dict create]
dict for {tie members} $groups {
  dict set free $tie [lsort -integer -index 0 $members]
  set xs [lmap member $members { lindex [location [lindex $member 1]] 0 }]
  set ys [lmap member $members { lindex [location [lindex $member 1]] 1 }]
  dict set centres $tie [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
puts "[dict size $groups] spare groups with free inverters, the strongest x$strongest"
if {[dict size $groups] == 0} { error "no free spare inverter in $base" }

# candidate buffers
# Plain signal buffers no stronger than the strongest spare inverter, off the clock tree and the ports, with setup
# slack far above the flow's 15 ps margin and some hold slack, so that the pair's delay shows as a cost and not a miss.
set min_setup 100
set min_hold 20
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^BUFx(\d+)} [[$inst getMaster] getName] -> drive] || $drive > $strongest} continue
  if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL"} continue
  if {[$input getSigType] ne "SIGNAL" || [$output getSigType] ne "SIGNAL"} continue
  if {[$input getBTermCount] > 0 || [$output getBTermCount] > 0} continue
  set pin [sta::find_pin [$inst getName]/Y]
  if {[get_property $pin slack_max] < $min_setup || [get_property $pin slack_min] < $min_hold} continue
  lappend candidates $inst
}
puts "[llength $candidates] candidate buffers"

# register centre of each unit
set sums [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || ![regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit]} continue
  lassign [location $inst] x y
  dict set sums $unit [lmap total [expr {[dict exists $sums $unit] ? [dict get $sums $unit] : {0 0 0}}] \
    value [list $x $y 1] { expr {$total + $value} }]
}

# picks
# Each unit's buffers are taken nearest its register centre first, on a worst path that starts and ends in the unit,
# and at least 40 um from every earlier pick.
set spread 40
set picks {}
foreach {unit count} {u_solver 2 u_feedback 2 u_registers 1} {
  lassign [dict get $sums $unit] x y registers
  set centre [list [expr {$x / $registers}] [expr {$y / $registers}]]
  set order [lsort -real -index 0 [lmap inst $candidates { list [distance [location $inst] $centre] $inst }]]
  set found 0
  foreach item $order {
    if {$found == $count} break
    set buffer [lindex $item 1]
    set place [location $buffer]
    set near 0
    foreach pick $picks {
      if {[distance $place [dict get $pick place]] < $spread} { set near 1 }
    }
    if {$near} continue
    set path [lindex [find_timing_paths -through [sta::find_pin [$buffer getName]/Y] -path_delay max -scenes slow \
      -group_path_count 1] 0]
    if {$path eq ""} continue
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {![string match $unit.* $start] || ![string match $unit.* $end]} continue

    set group ""
    dict for {tie members} $free {
      if {[llength $members] < 2} continue
      if {$group eq "" || [distance $place [dict get $centres $tie]] < [distance $place [dict get $centres $group]]} {
        set group $tie
      }
    }
    if {$group eq ""} { error "no spare group has two free inverters left" }
    set members [dict get $free $group]
    set first [lindex $members 0 1]
    set second [lindex $members end 1]
    dict set free $group [lrange $members 1 end-1]

    # worst slew at either corner on the buffer's nets
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set slew 0
    foreach iterm [concat [$input getITerms] [$output getITerms]] {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    lappend picks [dict create pair [expr {[llength $picks] + 1}] unit $unit buffer [$buffer getName] \
      place $place group $group first [$first getName] second [$second getName] input [$input getName] \
      output [$output getName] tie [[[$first findITerm A] getNet] getName] start $start end $end \
      setup [get_property $path slack] hold [get_property [sta::find_pin [$buffer getName]/Y] slack_min] \
      slew $slew]
    incr found
  }
  if {$found < $count} { error "only $found of $count buffers found in $unit" }
}

# rewire
# The old buffer's output leaves its net and its input stays where it is, so that it keeps a driven input and adds
# no load that the base did not have. The spares lose dont_touch only while they are connected.
set records {}
foreach pick $picks {
  set buffer [$block findInst [dict get $pick buffer]]
  set first [$block findInst [dict get $pick first]]
  set second [$block findInst [dict get $pick second]]
  foreach inst [list $first $second] {
    $inst setDoNotTouch 0
    [$inst findITerm A] disconnect
  }
  [$first findITerm A] connect [$block findNet [dict get $pick input]]
  set joint [odb::dbNet_create $block "rehearsal_pair_[dict get $pick pair]"]
  [$first findITerm Y] connect $joint
  [$second findITerm A] connect $joint
  [$buffer findITerm Y] disconnect
  [$second findITerm Y] connect [$block findNet [dict get $pick output]]
  foreach inst [list $first $second] { $inst setDoNotTouch 1 }
  dict set pick joint [$joint getName]
  dict set pick nets [list [dict get $pick input] [$joint getName] [dict get $pick output] [dict get $pick tie]]
  lappend records $pick
  puts [format "pair %d in %s: %s at (%.1f, %.1f) by %s and %s of %s, setup %.1f ps, hold %.1f ps, slew %.1f ps" \
    [dict get $pick pair] [dict get $pick unit] [dict get $pick buffer] {*}[dict get $pick place] \
    [dict get $pick first] [dict get $pick second] [dict get $pick group] [dict get $pick setup] \
    [dict get $pick hold] [dict get $pick slew]]
}

# wires of the touched nets, for the route stage
foreach record $records {
  foreach name [dict get $record nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

set file [open $build/6_1_rewired_pairs.txt w]
foreach record $records { puts $file $record }
close $file
finish_stage 6_1_rewired
