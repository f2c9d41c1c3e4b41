source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/timing_session.tcl
source $::env(FLOW_DIR)/route_touched.tcl

set prefix $::env(ECO_PREFIX)
read_db $::env(ECO_START)
source $build/cones.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# database names escape the brackets of registers' names
proc base_name {name} { return [lindex [split [string map {\\ ""} $name] \$] 0] }
proc database_name {name} { return [string map {[ \\[ ] \\]} $name] }

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc new_net {} {
  global block prefix net_count
  set net [odb::dbNet_create $block ${prefix}_net_[incr net_count]]
  return $net
}
set net_count 0
set cell_count 0

# registers of the database against the resynthesized netlist
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set registers [base_name [$inst getName]] $inst }
}
set resynthesized [dict create]
foreach name $eco_register_names { dict set resynthesized $name 1 }
set changed [dict create]
foreach entry $eco_registers { dict set changed [lindex $entry 0] 1 }
foreach name [dict keys $registers] {
  if {![dict exists $resynthesized $name]} { error "register $name of the start database is not in the new netlist" }
}
foreach name [dict keys $resynthesized] {
  if {![dict exists $registers $name] && ![dict exists $changed $name]} {
    error "register $name is new in the netlist but not listed as changed"
  }
}
foreach entry $eco_outside {
  lassign $entry name load pin
  if {![dict exists $registers $name]} { error "new register $name drives $load/$pin outside the copied cones" }
}

set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [location $inst] }
set fillers_before 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} { incr fillers_before }
}
remove_fillers
puts "functional ECO: [llength $eco_registers] registers, [llength $eco_gates] gates to copy, $fillers_before fillers removed"

# new registers, as scan flops of their drive and flavor
set added {}
set net_map [dict create]
set new_registers {}
foreach entry $eco_registers {
  lassign $entry base name master d_net qn_net clock
  if {[dict exists $registers $base]} continue
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavor]} { error "no scan twin for $master" }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] [database_name $name]]
  dict set registers $base $inst
  lappend new_registers $entry
  lappend added $inst
  set net [new_net]
  [$inst findITerm QN] connect $net
  dict set net_map $qn_net $net
}

# cone inputs: register outputs, and ports behind their input buffers
foreach entry $eco_boundary {
  lassign $entry name kind reference pin
  if {[dict exists $net_map $name]} continue
  switch $kind {
    register {
      set iterm [[dict get $registers $reference] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net]
        $iterm connect $net
      }
    }
    port {
      set net [[$block findBTerm $reference] getNet]
      set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
    }
    default {
      set net [[[$block findInst $reference] findITerm $pin] getNet]
    }
  }
  if {$net eq "NULL"} { error "no net for cone input $name ($kind $reference $pin)" }
  dict set net_map $name $net
}

# the cones' gates, under new names
foreach entry $eco_gates {
  lassign $entry name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  set inst [odb::dbInst_create $block $master ${prefix}_cell_[incr cell_count]]
  lappend added $inst
  foreach {pin net_name} $connections {
    if {![dict exists $net_map $net_name]} { dict set net_map $net_name [new_net] }
    [$inst findITerm $pin] connect [dict get $net_map $net_name]
  }
}

# D pins to the new cones; the old cones' nets are swept below
set old_d_nets {}
foreach entry $eco_registers {
  lassign $entry base name master d_net qn_net clock
  set d_pin [[dict get $registers $base] findITerm D]
  if {[$d_pin getNet] ne "NULL"} {
    lappend old_d_nets [$d_pin getNet]
    $d_pin disconnect
  }
  if {![dict exists $net_map $d_net]} { error "the cone of $base has no net $d_net" }
  $d_pin connect [dict get $net_map $d_net]
}

# first places of the new cells, at the mean of the placed cells and ports that their nets reach
set placed_at [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { dict set placed_at [$inst getName] [location $inst] }
}
set die [$block getDieArea]
set guess [dict create]
foreach inst $added {
  dict set guess [$inst getName] [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[$net getITermCount] > 40} continue
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq [$inst getName]} continue
        if {[dict exists $placed_at $other_name]} {
          lassign [dict get $placed_at $other_name] x y
          set weight 2
        } elseif {[dict exists $guess $other_name]} {
          lassign [dict get $guess $other_name] x y
          set weight 1
        } else continue
        incr sum_x [expr {$weight * $x}]
        incr sum_y [expr {$weight * $y}]
        incr count $weight
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {2 * ([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {2 * ([$box yMin] + [$box yMax]) / 2}]
        incr count 2
      }
    }
    if {$count > 0} { dict set guess [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
  }
}

# clock root of a register: the port or clock gate that its clock pin reaches through buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [output_iterm $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CLKBUF|HB)} $master]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Each new register is clocked from the leaf of its nearest register of the same clock and gate, and is stitched
# into that register's chain just ahead of it. A synchronizer's second stage is passed over, so that its first
# stage still feeds it alone.
set stitched {}
foreach entry $new_registers {
  lassign $entry base name master d_net qn_net clock
  set inst [dict get $registers $base]
  lassign [dict get $guess [$inst getName]] x y
  set best ""
  set best_distance 0
  dict for {other_base other} $registers {
    if {$other in $added} continue
    set scan_input [$other findITerm SI]
    if {[$scan_input getNet] eq "NULL"} continue
    set driver [output_iterm [$scan_input getNet]]
    if {$driver ne "" && [string match *stage1* [[$driver getInst] getName]]} continue
    lassign [location $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    if {[clock_root [$other findITerm CLK]] ne $clock} continue
    set best $other
    set best_distance $distance
  }
  if {$best eq ""} { error "no register of clock $clock for $name" }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set chain_net [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  [$inst findITerm SI] connect $chain_net
  [$best findITerm SI] connect [[$inst findITerm QN] getNet]
  lappend stitched [list $name [$best getName] [expr {$best_distance / double($dbu)}]]
  puts "stitched $name ahead of [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um away,\
    clock $clock on [[[$inst findITerm CLK] getNet] getName]"
}

# sweep: a gate whose output no longer has a load goes, and its inputs are looked at again
set removed {}
set lost_pins [dict create]
set work [lmap net $old_d_nets { $net getName }]
while {[llength $work] > 0} {
  set work [lassign $work name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getBTermCount] > 0} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads > 0} {
    dict set lost_pins $name 1
    continue
  }
  set driver [output_iterm $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|fakeram)} $master]} {
      dict set lost_pins $name 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend work [[$iterm getNet] getName] }
    }
    lappend removed [list [$inst getName] $master [location $inst]]
    odb::dbInst_destroy $inst
  }
  dict unset lost_pins $name
  odb::dbNet_destroy $net
}
foreach name [dict keys $lost_pins] {
  if {[$block findNet $name] eq "NULL"} { dict unset lost_pins $name }
}
puts "[llength $added] cells added, [llength $removed] cells removed, [dict size $lost_pins] nets lost a pin"

# place the new cells in free sites, with every other cell locked
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $added} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $added {
  lassign [dict get $guess [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
set moved 0
dict for {name at} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[location $inst] ne $at} { incr moved }
}
if {$moved > 0} { error "$moved cells of the start database moved" }

# every net that gained or lost a pin is routed again, alone, with every other wire held
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [signal_net $net]} { dict set touched [$net getName] $net }
  }
}
foreach name [dict keys $lost_pins] {
  set net [$block findNet $name]
  if {[signal_net $net]} { dict set touched $name $net }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set route_nets {}
foreach net [$block getNets] {
  if {![signal_net $net] || [$net getWire] ne "NULL"} continue
  if {[$net getITermCount] + [$net getBTermCount] > 1} { lappend route_nets [$net getName] }
}
puts "[dict size $touched] nets touched, [llength $route_nets] nets to route"

# the record of the change
set record [open $build/6_1_patch_cells.txt w]
foreach inst $added {
  lassign [location $inst] x y
  puts $record "added [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}
foreach entry $removed {
  lassign $entry name master at
  puts $record "removed $name $master [expr {[lindex $at 0] / double($dbu)}] [expr {[lindex $at 1] / double($dbu)}]"
}
foreach entry $stitched { puts $record "stitched [join $entry]" }
foreach name [lsort [dict keys $touched]] { puts $record "rerouted $name" }
close $record

finish_stage 6_1_patch
