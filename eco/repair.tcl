source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/timing_session.tcl
source $::env(FLOW_DIR)/flavor_swap.tcl
source $::env(FLOW_DIR)/route_touched.tcl

read_db $build/6_2_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
load_timing
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_2_route.spef
}

# the ECO's own cells and nets, from the patch stage's record
set eco_cells [dict create]
set eco_nets [dict create]
foreach line [read_lines $build/6_1_patch_cells.txt] {
  lassign [split $line " "] kind name
  if {$kind eq "added"} { dict set eco_cells $name 1 }
  if {$kind eq "rerouted"} { dict set eco_nets $name 1 }
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snapshot {} {
  set cells {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [output_iterm $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CLKBUF|HB)} [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc scan_flop {inst} { return [string match SDFH* [[$inst getMaster] getName]] }

# the scan flop whose SI a net reaches, through buffers and inverters
proc next_in_chain {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set found [next_in_chain [[$inst findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

proc chains {} {
  set block [ord::get_db_block]
  set result [dict create]
  for {set chain 0} {$chain < 16} {incr chain} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
      set scan_input [next_in_chain $net]
      if {$scan_input eq ""} break
      set inst [$scan_input getInst]
      if {[llength $flops] > 2000} { error "chain $chain does not end" }
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
    dict set result $chain $flops
  }
  return $result
}

# The copied cones keep the sizes that synthesis gave them, and their nets and the cone inputs that gained loads
# were routed only in the ECO: in the first run seven pins of the cones read 330 to 462 ps of slew at SS, and the
# SI pin of a register 322 ps on a cone input's net.
set before [electrical_violations $build/6_3_repair_electrical_before $slew_guard_ps]
puts "before the repair: $before slew, capacitance and fanout violations under the guard"
lassign [snapshot] cells_before nets_before
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)

# A cone input over the guard gets a buffer beside its driver for the copied cones' loads, so that its old loads
# see the net as it was.
set split [dict create]
foreach corner {slow fast} {
  foreach line [read_lines $build/6_3_repair_electrical_before_$corner.rpt] {
    if {![regexp {^(\S+)/(\w+)\s.*\(VIOLATED\)} $line -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
    if {$inst eq "NULL"} { error "no instance $inst_name, from the report line: $line" }
    set net [[$inst findITerm $pin_name] getNet]
    set driver [output_iterm $net]
    if {$driver eq "" || [dict exists $eco_cells [[$driver getInst] getName]]} continue
    set eco_loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [dict exists $eco_cells [[$iterm getInst] getName]]} { lappend eco_loads $iterm }
    }
    if {[llength $eco_loads] > 0 && [llength $eco_loads] < [$net getITermCount] - 1} {
      dict set split [$net getName] $eco_loads
    }
  }
}
set count 0
dict for {name eco_loads} $split {
  set net [$block findNet $name]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] ${prefix}_split_[incr count]]
  set output [odb::dbNet_create $block ${prefix}_split_net_$count]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $eco_loads {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation {*}[[[output_iterm $net] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  dict set eco_cells [$buffer getName] 1
  dict set eco_nets [$output getName] 1
  puts "split $name: [llength $eco_loads] loads of the copied cones behind [$buffer getName]"
}
global_connect

# only the cones' own cells and nets may change
foreach inst [$block getInsts] {
  if {![dict exists $eco_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  set own [expr {[$net getBTermCount] == 0}]
  foreach iterm [$net getITerms] {
    if {![dict exists $eco_cells [[$iterm getInst] getName]]} { set own 0 }
  }
  if {!$own} { $net setDoNotTouch 1 }
}
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_transition $slew_guard_ps [current_design]
repair_design -slew_margin 10 -cap_margin 10
set_max_transition 320 [current_design]
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

# The patch stage stitches each new register ahead of its nearest register, which in the first run made one chain
# 701 flops long, over the 700 that the specification allows. New registers leave such a chain, last first, for
# the nearest register of the same clock and gate in a chain with room.
set chain_limit 700
set chain_of [dict create]
set lengths [dict create]
dict for {chain flops} [chains] {
  dict set lengths $chain [llength $flops]
  foreach inst $flops { dict set chain_of [$inst getName] $chain }
}
dict for {chain flops} [chains] {
  set excess [expr {[llength $flops] - $chain_limit}]
  foreach inst [lreverse $flops] {
    if {$excess <= 0} break
    if {![dict exists $eco_cells [$inst getName]]} continue
    # out of the chain: the next flop's SI takes this flop's SI net
    set chain_net [[$inst findITerm SI] getNet]
    set after [next_in_chain [[$inst findITerm QN] getNet]]
    if {$after eq "" || [$after getNet] ne [[$inst findITerm QN] getNet]} {
      error "[$inst getName] does not drive the next SI of its chain directly"
    }
    $after disconnect
    $after connect $chain_net
    [$inst findITerm SI] disconnect

    set root [clock_root [$inst findITerm CLK]]
    lassign [location $inst] x y
    set best ""
    set best_distance 0
    foreach other [$block getInsts] {
      if {![scan_flop $other] || [dict exists $eco_cells [$other getName]]} continue
      set other_chain [dict get $chain_of [$other getName]]
      if {$other_chain == $chain || [dict get $lengths $other_chain] >= $chain_limit} continue
      set driver [output_iterm [[$other findITerm SI] getNet]]
      if {$driver ne "" && [string match *stage1* [[$driver getInst] getName]]} continue
      lassign [location $other] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best ne "" && $distance >= $best_distance} continue
      if {[clock_root [$other findITerm CLK]] ne $root} continue
      set best $other
      set best_distance $distance
    }
    if {$best eq ""} { error "no chain with room for [$inst getName]" }
    set chain_net [[$best findITerm SI] getNet]
    [$best findITerm SI] disconnect
    [$inst findITerm SI] connect $chain_net
    [$best findITerm SI] connect [[$inst findITerm QN] getNet]
    set new_chain [dict get $chain_of [$best getName]]
    dict incr lengths $chain -1
    dict incr lengths $new_chain
    incr excess -1
    puts "restitched [$inst getName] from chain $chain to chain $new_chain, ahead of [$best getName],\
      [format %.1f [expr {$best_distance / double($dbu)}]] um away"
  }
}
dict for {chain flops} [chains] {
  if {[llength $flops] > $chain_limit} { error "chain $chain still holds [llength $flops] flops" }
}

# new and resized cells into free sites, every other cell locked
set locked {}
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend placed $inst
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# The new cells went into free sites, some of them under old wires. A scan flop has pins and obstructions on M2, so
# the first run's LVS found six shorts where old M2 wires crossed new flops. A wire that crosses an ECO cell on a
# layer that the cell draws on is routed again.
proc master_layers {master} {
  set layers [dict create]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} { dict set layers [[$box getTechLayer] getName] 1 }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} { dict set layers [[$box getTechLayer] getName] 1 }
  }
  return [dict keys $layers]
}

set bucket [expr {5 * $dbu}]
set grid [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $eco_cells [$inst getName]] && [dict exists $cells_before [$inst getName]]} continue
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName] [master_layers [$inst getMaster]]]
  for {set gx [expr {[$box xMin] / $bucket}]} {$gx <= [$box xMax] / $bucket} {incr gx} {
    for {set gy [expr {[$box yMin] / $bucket}]} {$gy <= [$box yMax] / $bucket} {incr gy} {
      dict lappend grid $gx,$gy $entry
    }
  }
}
set crossing [dict create]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {![signal_net $net] || [$net getWire] eq "NULL"} continue
  set connected [dict create]
  foreach iterm [$net getITerms] { dict set connected [[$iterm getInst] getName] 1 }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      if {[lindex $layers 0] ni {M1 M2 V1} && [lindex $layers end] ni {M1 M2 V1}} continue
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      for {set gx [expr {$x0 / $bucket}]} {$gx <= $x1 / $bucket} {incr gx} {
        for {set gy [expr {$y0 / $bucket}]} {$gy <= $y1 / $bucket} {incr gy} {
          if {![dict exists $grid $gx,$gy]} continue
          foreach entry [dict get $grid $gx,$gy] {
            lassign $entry cx0 cy0 cx1 cy1 name cell_layers
            if {[dict exists $connected $name]} continue
            if {$x0 >= $cx1 || $cx0 >= $x1 || $y0 >= $cy1 || $cy0 >= $y1} continue
            foreach layer $layers {
              if {$layer in $cell_layers} { dict set crossing [$net getName] $name }
            }
          }
        }
      }
    }
  }
}
foreach object [list $paths $path $path_shape] { $object -delete }
dict for {name cell} $crossing {
  puts "$name crosses $cell and is routed again"
  odb::dbWire_destroy [[$block findNet $name] getWire]
}

# nets whose pins changed, or that reach a cell that moved or changed master, lose their wires
lassign [snapshot] cells_after nets_after
set added {}
set resized {}
set moved {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added $name
  } elseif {[dict get $cells_before $name] ne $state} {
    if {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} { lappend resized $name }
    if {[lrange [dict get $cells_before $name] 1 2] ne [lrange $state 1 2]} { lappend moved $name }
  }
}
foreach name $moved {
  if {![dict exists $eco_cells $name]} { error "cell $name of the start database moved" }
}
set touched [dict create]
foreach net [$block getNets] {
  if {![signal_net $net]} continue
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {$inst_name in $moved || $inst_name in $resized} { set changed 1; break }
    }
  }
  if {$changed || [dict exists $crossing $name]} {
    dict set touched $name 1
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
puts "repair: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved, [dict size $touched] nets to route"

set route_nets {}
foreach net [$block getNets] {
  if {![signal_net $net] || [$net getWire] ne "NULL"} continue
  if {[$net getITermCount] + [$net getBTermCount] > 1} { lappend route_nets [$net getName] }
}
if {[llength $route_nets] > 0} {
  route_touched_nets $route_nets $build/6_3_repair_route
}
if {![design_is_routed]} { error "unrouted nets remain" }

# the record of the repair
set record [open $build/6_3_repair_cells.txt w]
foreach name $added {
  set inst [$block findInst $name]
  lassign [location $inst] x y
  puts $record "added $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}
foreach name $resized { puts $record "resized $name [[[$block findInst $name] getMaster] getName]" }
foreach name [lsort [dict keys $touched]] { puts $record "rerouted $name" }
close $record

finish_stage 6_3_repair
