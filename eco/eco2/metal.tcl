set eco_dir [file normalize [file dirname [info script]]]
set flow_dir [file normalize [file join $eco_dir .. .. flow]]
source $flow_dir/setup.tcl
source $flow_dir/timing_session.tcl
source $flow_dir/route_touched.tcl
source $eco_dir/signals.tcl
set base $::env(ECO2_BASE)

# base digest
exec python3 [file join $eco_dir .. base_digest.py] $base >@ stdout

read_db $base/6_final.odb
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::scale}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name in the base" }
  return $inst
}

proc tie_net {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# free spares of the hand-off list
# A gate is free while every input hangs on a tie cell and its output is open, a flop while its D does.
set kind_of_cell {
  INVx1 inv_x1 INVx4 inv_x4 BUFx2 buf_x2 BUFx4 buf_x4 NAND2x1 nand2 NOR2x1 nor2 AOI22x1 aoi22 OAI22x1 oai22
  AO22x1 ao22 XOR2x1 xor2 XNOR2x1 xnor2 SDFHx1 flop
}
set handle [open $base/6_final_spares.csv]
set header [split [gets $handle] ,]
set free [dict create]
set listed [dict create]
while {[gets $handle line] >= 0} {
  set row [dict create {*}[concat {*}[lmap key $header value [split $line ,] { list $key $value }]]]
  set cell [dict get $row cell]
  if {[dict get $row kind] eq "tie"} continue
  # spare flops are not dont_touch, so repair may have sized them
  if {[dict get $row kind] eq "flop"} {
    set short SDFHx1
  } elseif {![regexp {^([A-Z0-9]+x\d+)_ASAP7} $cell -> short] || ![dict exists $kind_of_cell $short]} {
    error "spare [dict get $row instance] has an unknown cell $cell"
  }
  set kind [dict get $kind_of_cell $short]
  set inst [find_inst [dict get $row instance]]
  dict incr listed $kind
  if {$kind eq "flop"} {
    if {![tie_net [[$inst findITerm D] getNet]]} continue
    set kind "flop [dict get $row clock] [expr {[dict get $row clock_gate] eq {} ? {free} : {gated}}]"
  } else {
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      if {[$iterm isInputSignal] && ![tie_net [$iterm getNet]]} { set busy 1 }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set busy 1 }
    }
    if {$busy} continue
  }
  dict lappend free $kind [list $inst [dict get $row group] [dict get $row area] [location $inst]]
}
close $handle

# allocation
# Each new gate takes the free spare of its kind nearest the register that it feeds, and each register the free
# spare flop of its clock nearest the registers that it joins.
set allocation {}
set touched [dict create]
proc take {role kind place} {
  global free allocation
  if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} { error "no free spare of kind $kind for $role" }
  set best ""
  set index 0
  foreach entry [dict get $free $kind] {
    set away [distance [lindex $entry 3] $place]
    if {$best eq "" || $away < [lindex $best 0]} { set best [list $away $index $entry] }
    incr index
  }
  lassign $best away index entry
  dict set free $kind [lreplace [dict get $free $kind] $index $index]
  lassign $entry inst group area spot
  lappend allocation [list $role $kind [$inst getName] $group $area {*}$spot $away]
  return $inst
}

proc centre_of {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# the centre of the registers whose names match, the place each new register joins
proc register_centre {pattern} {
  set points {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp $pattern [$inst getName]]} { lappend points [location $inst] }
  }
  if {$points eq {}} { error "no register matches $pattern" }
  return [centre_of $points]
}

# nets
proc base_net {signal} {
  global base_signals
  lassign [dict get $base_signals $signal] inst_name pin
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} { error "$signal: $inst_name/$pin has no net" }
  dict set ::touched [$net getName] 1
  return $net
}

# hierarchical names keep their brackets escaped, as the base's own nets do
proc escaped {name} {
  return [string map [list {[} {\[} {]} {\]}] $name]
}

proc new_net {name} {
  set name [escaped $name]
  if {[$::block findNet $name] ne "NULL"} { error "net $name exists already" }
  set net [odb::dbNet_create $::block $name]
  dict set ::touched $name 1
  return $net
}

proc net_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list [location [$iterm getInst]]] }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      return [list [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::scale}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::scale}]]]
    }
  }
  error "net [$net getName] has no driver"
}

proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
}

# A new gate: its inputs joined to the given nets, the rest left on the tie, and its output on a new net. It takes
# the spare nearest the drivers of its inputs and any further places given, or nearest the place given.
proc gate {role kind inputs output {extra {}} {place {}}} {
  if {$place eq {}} {
    set points {}
    foreach {pin net} $inputs { lappend points {*}[net_place $net] }
    lappend points {*}$extra
    set place [centre_of $points]
  }
  set inst [take $role $kind $place]
  $inst setDoNotTouch 0
  foreach {pin net} $inputs { hook $inst $pin $net }
  set out [new_net $output]
  hook $inst Y $out
  $inst setDoNotTouch 1
  set ::last_inst [$inst getName]
  return $out
}

# register flops
# a spare flop keeps its clock, scan enable and chain; its D leaves the tie, and its QN net takes the register's name
set flops [dict create]
set renamed [dict create]
foreach {register clock pattern} {
  u_registers.stall_clear_request clk_reg {^u_registers\.(control|settings_dirty|settings_request)}
  u_registers.settings_hold\[34\] clk_reg {^u_registers\.settings_hold}
  u_registers.status\[23\] clk_reg {^u_registers\.status\\\[}
  u_registers.u_crossing.decoder_stalled clk {^u_registers\.u_crossing\.(settings_ack|status_request)}
  u_registers.u_crossing.status_hold\[24\] clk {^u_registers\.u_crossing\.status_hold}
} {
  set flop [take $register "flop $clock free" [register_centre $pattern]]
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} { error "spare flop [$flop getName] has no QN net" }
  dict set renamed [$output getName] [escaped ${register}_n]
  $output rename [escaped ${register}_n]
  dict set touched [escaped ${register}_n] 1
  dict set flops $register $flop
}
proc at {register} { return [location [dict get $::flops $register]] }
proc flop_n {register} { return [[[dict get $::flops $register] findITerm QN] getNet] }
proc flop_d {register net} { hook [dict get $::flops $register] D $net }

# register side
set write_data_n [gate stall_clear_data inv_x1 [list A [base_net write_data_2]] u_registers.reg_wdata_n\[2\] \
  {} [at u_registers.stall_clear_request]]
set request_term [gate stall_clear_term oai22 [list A1 [flop_n u_registers.stall_clear_request] \
  A2 [base_net settings_launch] B1 [base_net control_write_n] B2 $write_data_n] u_registers.stall_clear_kept_or_written \
  {} [at u_registers.stall_clear_request]]
flop_d u_registers.stall_clear_request [gate stall_clear_next ao22 [list A1 [base_net register_reset] \
  A2 [base_net register_reset] B1 $request_term B2 $request_term] u_registers.stall_clear_request_next \
  {} [at u_registers.stall_clear_request]]

flop_d u_registers.settings_hold\[34\] [gate settings_hold_next aoi22 [list A1 [flop_n u_registers.settings_hold\[34\]] \
  A2 [base_net settings_launch_n] B1 [flop_n u_registers.stall_clear_request] B2 [base_net settings_launch]] \
  u_registers.settings_hold_next\[34\] {} [at u_registers.settings_hold\[34\]]]

set received_n [gate status_received_n inv_x1 [list A [base_net status_received]] u_registers.status_received_n \
  {} [at u_registers.status\[23\]]]
set status_select [gate status_select aoi22 [list A1 [base_net status_received] \
  A2 [flop_n u_registers.u_crossing.status_hold\[24\]] B1 $received_n B2 [flop_n u_registers.status\[23\]]] \
  u_registers.status_select\[23\] {} [at u_registers.status\[23\]]]
flop_d u_registers.status\[23\] [gate status_next ao22 [list A1 $status_select A2 [base_net register_reset_n]] \
  u_registers.status_next\[23\] {} [at u_registers.status\[23\]]]

# reg_rdata[3] keeps its register and its cone, and gains the STATUS term
set read_flop [find_inst [dict get $base_signals read_data_3 register]]
set read_old [[$read_flop findITerm D] getNet]
dict set touched [$read_old getName] 1
set status_read [gate status_read nor2 [list A [base_net status_address_n] B [flop_n u_registers.status\[23\]]] \
  u_registers.status_read\[3\] {} [location $read_flop]]
set access_kept [gate access_kept nor2 [list A [base_net access_n] B [base_net register_reset]] u_registers.access_kept \
  {} [location $read_flop]]
hook $read_flop D [gate read_data_next ao22 [list A1 $read_old A2 $read_old B1 $status_read B2 $access_kept] \
  u_registers.reg_rdata_next\[3\] {} [location $read_flop]]

# compute side
set clear_taken [gate clear_taken nor2 [list A [base_net settings_received_n] \
  B [flop_n u_registers.settings_hold\[34\]]] u_registers.u_crossing.stall_clear_taken \
  {} [at u_registers.u_crossing.decoder_stalled]]
set flag_kept [gate flag_kept nor2 [list A [flop_n u_registers.u_crossing.decoder_stalled] B $clear_taken] \
  u_registers.u_crossing.decoder_stalled_kept {} [at u_registers.u_crossing.decoder_stalled]]

flop_d u_registers.u_crossing.status_hold\[24\] [gate status_hold_next aoi22 [list \
  A1 [flop_n u_registers.u_crossing.status_hold\[24\]] A2 [base_net status_launch_n] \
  B1 [flop_n u_registers.u_crossing.decoder_stalled] B2 [base_net status_launch]] \
  u_registers.u_crossing.status_hold_next\[24\] {} [at u_registers.u_crossing.status_hold\[24\]]]

# the status sender launches on a change of the flag as on any other field
set unchanged_old [base_net status_unchanged]
set flag_sent [gate flag_sent xnor2 [list A [flop_n u_registers.u_crossing.decoder_stalled] \
  B [flop_n u_registers.u_crossing.status_hold\[24\]]] u_registers.u_crossing.decoder_stalled_sent \
  {} [centre_of [list [at u_registers.u_crossing.decoder_stalled] [at u_registers.u_crossing.status_hold\[24\]]]]]
set unchanged_loads [lmap iterm [$unchanged_old getITerms] {
  if {[$iterm isInputSignal]} { list [$iterm getInst] [[$iterm getMTerm] getName] } else continue
}]
set unchanged [gate status_unchanged ao22 [list A1 $unchanged_old A2 $flag_sent] u_registers.u_crossing.status_unchanged \
  [lmap load $unchanged_loads { location [lindex $load 0] }]]
foreach load $unchanged_loads { hook {*}$load $unchanged }

# the set term along the strip
# The set term is formed beside the skid buffer by a spare NOR2 of the output valid register's QN and the ready
# pin's buffered net, the same inputs as the skid buffer's hold term. Tapping the hold term itself would put its
# OR2 and inverter, 123 ps at SS, ahead of the strip, and the path would miss its margin (run record *Trial 19*).
# An INVx4 beside the NOR2 takes the strip's load off it. The term is then carried west by spare INVx4 from group to
# group to the flag, each hop ending at the free inverter nearest the flag among those within the hop length.
set hop 45.0
set flag_place [location [dict get $flops u_registers.u_crossing.decoder_stalled]]
set term_place [location [find_inst [lindex [dict get $base_signals ready_pin] 0]]]
set stall [gate stall_term nor2 [list A [base_net valid_register_n] B [base_net ready_pin]] decoder_stall {} $term_place]
set chain [list $last_inst]
set here [location [find_inst $last_inst]]
set stall [gate stall_inverter_1 inv_x4 [list A $stall] decoder_stall_1 {} $here]
lappend chain $last_inst
set here [location [find_inst $last_inst]]
set stage 2
while {[distance $here $flag_place] > $hop} {
  set best ""
  foreach entry [dict get $free inv_x4] {
    set spot [lindex $entry 3]
    if {[distance $spot $here] > $hop} continue
    set left [distance $spot $flag_place]
    if {$best eq "" || $left < [lindex $best 0]} { set best [list $left $spot] }
  }
  if {$best eq "" || [lindex $best 0] >= [distance $here $flag_place]} {
    error "no free spare inverter within $hop um of ([format %.1f [lindex $here 0]], [format %.1f [lindex $here 1]]) on the way west"
  }
  set stall [gate stall_inverter_$stage inv_x4 [list A $stall] decoder_stall_$stage {} [lindex $best 1]]
  lappend chain $last_inst
  set here [lindex $best 1]
  incr stage
}
# An odd chain ends in the term's complement, so the flag's next state takes the AOI22 form, with the kept flag
# inverted off the strip's path. An even one ends in the term and takes the AO22 form.
if {$stage % 2 == 0} {
  set kept_n [gate flag_kept_n inv_x1 [list A $flag_kept] u_registers.u_crossing.decoder_stalled_kept_n \
    {} [at u_registers.u_crossing.decoder_stalled]]
  flop_d u_registers.u_crossing.decoder_stalled [gate flag_next aoi22 [list A1 $kept_n A2 $stall \
    B1 [base_net compute_reset] B2 [base_net compute_reset]] u_registers.u_crossing.decoder_stalled_next \
    {} [at u_registers.u_crossing.decoder_stalled]]
} else {
  flop_d u_registers.u_crossing.decoder_stalled [gate flag_next ao22 [list A1 $flag_kept A2 [base_net compute_reset_n] \
    B1 $stall B2 [base_net compute_reset_n]] u_registers.u_crossing.decoder_stalled_next \
    {} [at u_registers.u_crossing.decoder_stalled]]
}

# hold at FF on the new and changed D pins, from placement estimates
# A D pin short of the flow's 8 ps hold margin gets a spare buffer in front of it, nearest its register, and at most
# three in series. The route stage reads the extracted figures again.
load_timing
estimate_parasitics -placement
set hold_margin 8.0
set d_pins [concat [lmap register [dict keys $flops] { list $register [dict get $flops $register] }] \
  [list [list u_registers.reg_rdata\[3\] $read_flop]]]
set estimates {}
foreach entry $d_pins {
  lassign $entry register flop
  for {set added 0} {1} {incr added} {
    set slack [get_property [sta::find_pin [$flop getName]/D] slack_min]
    if {$slack >= $hold_margin || $added == 3} break
    set d_net [[$flop findITerm D] getNet]
    set delayed [gate hold_[llength $allocation] buf_x2 [list A $d_net] ${register}_delayed_$added \
      [list [location $flop]]]
    hook $flop D $delayed
    estimate_parasitics -placement
  }
  lappend estimates [format "%s hold %.1f ps at the worse corner, %d spare buffers added" $register $slack $added]
}

# the set term's setup at SS from the same estimates
set path [lindex [find_timing_paths -through [sta::find_pin [lindex $chain 0]/Y] -path_delay max -scenes slow \
  -group_path_count 1] 0]
if {$path eq ""} { error "no timed path through the set term" }
lappend estimates [format "set term setup %.1f ps at SS from %s through %d spare cells" [get_property $path slack] \
  [get_full_name [get_property $path startpoint]] [llength $chain]]

# allocation by kind and group, before routing
set lines [list "role kind spare group area x_um y_um distance_um"]
foreach row $allocation {
  lassign $row role kind inst group area x y away
  lappend lines [format "%s {%s} %s %s %s %.1f %.1f %.1f" $role $kind $inst [expr {$group eq {} ? "-" : $group}] $area $x $y $away]
}
set counts [dict create]
foreach row $allocation { dict incr counts [lindex $row 1] }
lappend lines "kind used free_before listed"
dict for {kind used} $counts {
  set left [expr {[dict exists $free $kind] ? [llength [dict get $free $kind]] : 0}]
  set flop_total [expr {[string match flop* $kind] ? [dict get $listed flop] : [dict get $listed $kind]}]
  lappend lines [format "{%s} %d %d %d" $kind $used [expr {$left + $used}] $flop_total]
}
set port_centre [register_centre {^u_registers\.(control|noise|settings_|status\\\[|status_ack|reg_)}]
set outside {}
foreach row $allocation {
  lassign $row role kind inst group area x y away
  if {$area ne "u_registers"} {
    lappend outside [format "%s %s of group %s in %s at (%.1f, %.1f), %.1f um from the register port's centre" $role \
      $inst [expr {$group eq {} ? "-" : $group}] $area $x $y [distance [list $x $y] $port_centre]]
  }
}
lappend lines [format "outside the register port's area, whose registers centre at (%.1f, %.1f): %d" {*}$port_centre \
  [llength $outside]]
lappend lines {*}$outside

# wires of the touched nets, for the route stage
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "touched net $name is gone" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
lappend lines {*}$estimates
lappend lines "nets to route: [dict size $touched]"
# The frozen comparison matches nets by name, so a renamed spare QN net differs once under its new name, which is
# a touched net, and once more under its old name, which is gone from the result.
foreach {old new} $renamed {
  if {[$block findNet $old] ne "NULL"} { error "renamed net $old is still in the block" }
  if {![dict exists $touched $new]} { error "renamed net $new is not a touched net" }
}
lappend lines "names whose wiring differs from the base (nets_rerouted): [expr {[dict size $touched] + [dict size $renamed]}],\
 the touched nets and the old names of [dict size $renamed] renamed spare nets"
write_lines $build/6_1_allocation.txt $lines
write_lines $build/6_1_rewired_nets.txt [lsort [dict keys $touched]]
write_lines $build/6_1_renamed_nets.txt [lmap {old new} $renamed { string cat $old " " $new }]
write_lines $build/6_1_rewired_cells.txt [lmap row $allocation { lindex $row 2 }]
write_lines $build/6_1_read_register.txt [list [$read_flop getName]]
write_lines $build/6_1_stall_tap.txt [list [lindex $chain 0]]
write_lines $build/6_1_stall_chain.txt $chain
puts [join $lines \n]
finish_stage 6_1_rewired
