set eco_dir [file normalize [file dirname [info script]]]
set flow_dir [file normalize [file join $eco_dir .. .. flow]]
source $flow_dir/setup.tcl
source $flow_dir/timing_session.tcl
source $flow_dir/route_touched.tcl
set base $::env(ECO3_BASE)

# base digest
exec python3 [file join $eco_dir .. base_digest.py] $base >@ stdout

read_db $base/6_final.odb
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "the base has no instance $name" }
  return $inst
}

proc pin_net {name pin} {
  set net [[[instance $name] findITerm $pin] getNet]
  if {$net eq "NULL"} { error "$name/$pin has no net" }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "net [$net getName] has no driver"
}

proc loads_of {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }
}

# the acknowledge's cone in the base, checked before it is changed
set ack [instance {u_registers.status_ack$_SDFFE_PP0P_}]
set sync_n [pin_net {u_registers.u_status_request_sync.sync_out$_SDFF_PP0_} QN]
set ack_next [[$ack findITerm D] getNet]
set and_gate [driver_of $ack_next]
if {![string match AND2x* [[$and_gate getMaster] getName]]} {
  error "the acknowledge's D is driven by [[$and_gate getMaster] getName] [$and_gate getName], not an AND2"
}
if {[loads_of $ack_next] ne [list "[$ack getName]/D"]} {
  error "[$ack_next getName] has loads other than the acknowledge: [loads_of $ack_next]"
}
set request_pin ""
foreach pin {A B} {
  set net [[$and_gate findITerm $pin] getNet]
  set source [driver_of $net]
  if {[string match INVx* [[$source getMaster] getName]] && [[$source findITerm A] getNet] eq $sync_n} {
    set request_pin $pin
    set sync $net
  } else {
    set reset_n $net
  }
}
if {$request_pin eq ""} { error "no input of [$and_gate getName] is the inverted request synchronizer" }
# the other input is the register reset's complement, which also feeds settled[0]
if {[pin_net {u_registers.settled\[0\]$_DFF_P_} D] ne $reset_n} {
  error "the other input of [$and_gate getName] is [$reset_n getName], not the register reset's complement"
}

# free spares
# The list of release 1.3 marks the spares in use. A gate left free there must still have its inputs on a tie
# cell and its output open.
proc tied {net} {
  if {$net eq "NULL"} { return 0 }
  string match TIELO* [[[driver_of $net] getMaster] getName]
}

set handle [open $base/6_final_spares.csv]
set columns [split [gets $handle] ,]
set free {}
while {[gets $handle line] >= 0} {
  set row [dict create]
  foreach column $columns value [split $line ,] { dict set row $column $value }
  if {[dict get $row kind] ne "gate" || [dict get $row use] ne ""} continue
  set inst [instance [dict get $row instance]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal] && ![tied [$iterm getNet]]} { error "[$inst getName] is listed free but is in use" }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { error "[$inst getName] is listed free but drives a net" }
  }
  lappend free [list $inst [dict get $row group] [dict get $row area]]
}
close $handle

# the nearest free spare of the cell given
set allocation {}
set touched [dict create]
proc take {role cell near} {
  set best {}
  foreach entry $::free {
    set inst [lindex $entry 0]
    if {![string match ${cell}_ASAP7* [[$inst getMaster] getName]]} continue
    lassign [centre $inst] x y
    set away [expr {hypot($x - [lindex $near 0], $y - [lindex $near 1])}]
    if {$best eq {} || $away < [lindex $best 0]} { set best [list $away $entry] }
  }
  if {$best eq {}} { error "no free $cell for $role" }
  lassign $best away entry
  set ::free [lsearch -all -inline -not -exact $::free $entry]
  lassign $entry inst group area
  lappend ::allocation [list $role $cell [$inst getName] $group $area {*}[centre $inst] $away]
  $inst setDoNotTouch 0
  return $inst
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

proc fresh_net {name} {
  set name [string map {[ \\[ ] \\]} $name]
  if {[$::block findNet $name] ne "NULL"} { error "net $name exists already" }
  odb::dbNet_create $::block $name
}

# acknowledge held through the reset and until the synchronizer has settled
# The base's AND2 of the reset's complement and the synchronized request takes settled[1], from a spare inverter on
# that register's QN, in place of the request. A spare NAND2 of the AND2 and the synchronizer's QN then drives the
# acknowledge: 1 in reset and until settled[1] is set, and the synchronized request after.
set settled_n [pin_net {u_registers.settled\[1\]$_SDFF_PP0_} QN]
set inverter [take settled_true INVx1 [centre $and_gate]]
set settled [fresh_net u_registers.status_ack_settled]
join_pin $inverter A $settled_n
join_pin $inverter Y $settled
$inverter setDoNotTouch 1
join_pin $and_gate $request_pin $settled

set nand [take status_ack_next NAND2x1 [centre $ack]]
set raised [fresh_net u_registers.status_ack_next]
join_pin $nand A $ack_next
join_pin $nand B $sync_n
join_pin $nand Y $raised
$nand setDoNotTouch 1
join_pin $ack D $raised
set cells [list [$inverter getName] [$nand getName]]

# hold at FF on the acknowledge's D, from placement estimates
# Short of the flow's 8 ps margin, a spare buffer nearest the register goes in front of D, at most two.
load_timing
estimate_parasitics -placement
set hold_margin 8.0
for {set added 0} {1} {incr added} {
  set slack [get_property [sta::find_pin [$ack getName]/D] slack_min]
  if {$slack >= $hold_margin || $added == 2} break
  set buffer [take status_ack_hold_$added BUFx2 [centre $ack]]
  set delayed [fresh_net u_registers.status_ack_next_delayed_$added]
  join_pin $buffer A [[$ack findITerm D] getNet]
  join_pin $buffer Y $delayed
  $buffer setDoNotTouch 1
  join_pin $ack D $delayed
  lappend cells [$buffer getName]
  estimate_parasitics -placement
}
set setup [get_property [sta::find_pin [$ack getName]/D] slack_max]

# report before routing
set lines [list "role kind spare group area x_um y_um distance_um"]
foreach row $allocation {
  lassign $row role cell inst group area x y away
  lappend lines [format "%s {%s} %s %s %s %.1f %.1f %.1f" $role $cell $inst [expr {$group eq {} ? "-" : $group}] \
    $area $x $y $away]
}
lappend lines [format "reused base gate %s (%s), pin %s moved from %s to %s" [$and_gate getName] \
  [[$and_gate getMaster] getName] $request_pin [$sync getName] [$settled getName]]
lappend lines [format "acknowledge D: hold %.1f ps at the worse corner with %d spare buffers, setup %.1f ps" $slack \
  $added $setup]

# the touched nets lose their wires for the route stage
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "touched net $name is gone" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
lappend lines "nets to route: [dict size $touched]"
lappend lines "names whose wiring differs from the base (nets_rerouted): [dict size $touched], no net renamed"
write_lines $build/6_1_allocation.txt $lines
write_lines $build/6_1_rewired_nets.txt [lsort [dict keys $touched]]
write_lines $build/6_1_rewired_cells.txt $cells
puts [join $lines \n]
finish_stage 6_1_rewired
