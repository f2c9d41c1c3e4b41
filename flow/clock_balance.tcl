# Procedures that give the SRAM clock pins a place on the register tree after clock_tree_synthesis, and that then
# balance the built tree by moving far leaves, delaying early clock gates and sizing branch and leaf buffers.
# The tree builder puts macros on a macro tree of their own, which clocks them ahead of the registers (see
# 'signoff help closing', asap7), so their pins are taken off the clock net before the tree is built. Each then gets
# a buffer of its own beside the nearest leaf buffer, driven from that buffer's input net. Hung on the leaf net
# itself, as in trial 4, two macro pins and 16 registers on one BUFx8 read 77.6 ps of slew at TT.

# nets reached from a port through buffers and inverters only
proc ::ungated_tree_nets {port_name} {
  set block [ord::get_db_block]
  set found {}
  set frontier [list [[$block findBTerm $port_name] getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      lappend found $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} continue
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc ::is_register_clock {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]}]
}

proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc ::iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# a clock buffer whose input joins the given net and whose output drives a new clock net; returns both
proc ::new_clock_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master "clkbuf_$name"]
  set net [odb::dbNet_create $block "clknet_$name"]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { $pin connect $input_net }
    if {[$mterm getIoType] eq "OUTPUT"} { $pin connect $net }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $net]
}

# a buffer placed ahead of an input pin, on the pin's own net
proc ::buffer_ahead {iterm master name x y} {
  set upper [$iterm getNet]
  lassign [::new_clock_buffer $master $name $upper $x $y] buffer net
  $iterm disconnect
  $iterm connect $net
}

# a point just outside an instance's outline, the given distance in um beyond the edge nearest to the pin
proc ::beside_pin {iterm distance} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set outline [[$iterm getInst] getBBox]
  set gap [expr {int($distance * $units)}]
  set edges [list \
    [list [expr {$px - [$outline xMin]}] [expr {[$outline xMin] - $gap}] $py] \
    [list [expr {[$outline xMax] - $px}] [expr {[$outline xMax] + $gap}] $py] \
    [list [expr {$py - [$outline yMin]}] $px [expr {[$outline yMin] - $gap}]] \
    [list [expr {[$outline yMax] - $py}] $px [expr {[$outline yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] _ x y
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $gap))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $gap))}]
  return [list $x $y]
}

# each macro clock pin joins the leaf net whose buffer is nearest to it
proc ::hang_macro_clocks {clock iterms {buffer_master ""}} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [::ungated_tree_nets $clock] {
    set driver [::net_driver $net]
    if {$driver eq ""} continue
    set registers 0
    foreach iterm [$net getITerms] { if {[::is_register_clock $iterm]} { incr registers } }
    if {$registers > 0} { lappend leaves [list $net [$driver getInst]] }
  }
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net driver
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($dx - $px) + abs($dy - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "no leaf net for [::iterm_name $iterm]" }
    if {$buffer_master eq ""} {
      $iterm connect $best
      puts [format "%s on %s, %.1f um from its buffer" [::iterm_name $iterm] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
      continue
    }

    # a sibling of the leaf buffer, placed beside the macro's clock pin, just outside the macro, and legalised later.
    # Placed at the leaf buffer, as in trial 10, the BUFx4 of two sample-buffer macros stood 13 and 17 um from the
    # pin, and the macros' clocks arrived at 349 ps at SS on the SPEF, 36 ps after the registers' mean.
    set leaf_buffer [[::net_driver $best] getInst]
    set upper_net ""
    foreach input [$leaf_buffer getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set upper_net [$input getNet] }
    }
    if {$upper_net eq ""} { error "leaf buffer [$leaf_buffer getName] has no input net" }
    set macro [[$iterm getInst] getName]
    set master [[ord::get_db] findMaster $buffer_master]
    lassign [::beside_pin $iterm 1.0] lx ly
    lassign [::new_clock_buffer $master macro_$macro $upper_net $lx $ly] buffer net
    $iterm connect $net
    puts [format "%s on %s from %s, %.1f um from the leaf buffer" [::iterm_name $iterm] [$net getName] \
      [$upper_net getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}

# latest arrival of the rising clock edge at an STA pin, in ps. With the slow and fast corners loaded this is the
# slow corner's late arrival.
proc ::clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set values {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock prop)*" [$path tag]]} { lappend values [$path arrival] }
  }
  $paths finish
  if {[llength $values] == 0} { return "" }
  return [expr {[tcl::mathfunc::max {*}$values] * 1e12}]
}

proc ::db_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}

proc ::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# sinks of a clock port, walked through buffers and gates: for each clock pin of a register or macro its arrival,
# the cell driving its net and the gate above it, if any
proc ::clock_sinks {port_name} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set frontier [list [list [get_nets [[[$block findBTerm $port_name] getNet] getName]] "" ""]]
  set sinks {}
  while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
      lassign $item net gate driver
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set out_net ""
        if {[regexp {^(BUF|INV|HB)} $master] || [string match ICG* $master]} {
          set out_net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
        if {$out_net ne ""} {
          set below [expr {[string match ICG* $master] && $gate eq "" ? [get_full_name $cell] : $gate}]
          lappend next [list $out_net $below $cell]
        } elseif {$out_net eq "" && ![regexp {^(BUF|INV|HB|ICG)} $master]} {
          lappend sinks [list [::clock_arrival $pin] $driver $gate]
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

# Delay buffers go in front of each clock gate whose registers arrive early on the ungated registers' mean, one
# for every 20 ps. The builder puts the gates on a macro tree of its own and balances that tree only on average: on
# trial 4 the gates' register means spread over 35 ps, 16 ps early on average.
proc ::delay_clock_gates {port_name buffer_master} {
  set block [ord::get_db_block]
  set free {}
  set gated {}
  foreach sink [::clock_sinks $port_name] {
    lassign $sink arrival driver gate
    if {$gate eq ""} { lappend free $arrival } else { dict lappend gated $gate $arrival }
  }
  set target [::mean $free]
  set master [[ord::get_db] findMaster $buffer_master]
  set count 0
  dict for {gate arrivals} $gated {
    set early [expr {$target - [::mean $arrivals]}]
    set buffers [expr {int(round($early / 20.0))}]
    puts [format "%s: %d registers %.1f ps early, %d delay buffers" $gate [llength $arrivals] $early $buffers]
    set inst [::db_inst $gate]
    set clock_pin [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $buffers} {incr i} {
      ::buffer_ahead $clock_pin $master gate_delay_$count $x $y
      incr count
    }
  }
  puts [format "ungated mean %.1f ps, %d gate delay buffers" $target $count]
}

proc ::input_arrival {cell} {
  return [::clock_arrival [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]]
}

proc ::resize_by {cell sizes late allow_up} {
  set index [lsearch -exact $sizes [get_property $cell ref_name]]
  if {$index < 0} { return 0 }
  set steps [expr {min(3, int(abs($late) / 5.0))}]
  if {$steps == 0 || ($late > 0 && !$allow_up)} { return 0 }
  set wanted [expr {$late > 0 ? min($index + $steps, [llength $sizes] - 1) : max($index - $steps, 0)}]
  if {$wanted == $index} { return 0 }
  replace_cell $cell [lindex $sizes $wanted]
  return 1
}

# The drivers one level above the leaves are sized first, then the leaves in three rounds, one step for every 5 ps
# that their sinks arrive late or early on the mean of all sinks, at most three steps a round. A leaf whose input
# already arrives late is not sized up: its lateness comes from the wire to it, and a larger input only slows that
# wire and its siblings. The leaves' sinks differ in number and wire, and the wires to the leaves run up to 60 um.
proc ::size_clock_tree {port_name sizes} {
  foreach level {branch leaf leaf leaf} {
    set groups {}
    set group_cell {}
    set all {}
    foreach sink [::clock_sinks $port_name] {
      lassign $sink arrival driver gate
      lappend all $arrival
      if {$driver eq ""} continue
      set cell $driver
      if {$level eq "branch"} {
        set input [lindex [get_pins -of_objects $driver -filter "direction == input"] 0]
        set upper [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        if {$upper eq ""} continue
        set cell [get_cells -of_objects $upper]
      }
      set name [get_full_name $cell]
      dict lappend groups $name $arrival
      dict set group_cell $name $cell
    }
    set target [::mean $all]
    set inputs {}
    if {$level eq "leaf"} {
      dict for {name arrivals} $groups { dict set inputs $name [::input_arrival [dict get $group_cell $name]] }
      set input_mean [::mean [dict values $inputs]]
    }
    set moved 0
    dict for {name arrivals} $groups {
      set late [expr {[::mean $arrivals] - $target}]
      # a macro's own buffer drives its clock pin alone, so its lateness comes from that load and it may grow
      set allow_up [expr {$level eq "branch" || [dict get $inputs $name] < $input_mean + 5.0 ||
        [string match clkbuf_macro_* $name]}]
      incr moved [::resize_by [dict get $group_cell $name] $sizes $late $allow_up]
    }
    puts [format "%s sizing: sink mean %.1f ps, spread %.1f ps, %d resized" $level $target \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] $moved]
    estimate_parasitics -placement
  }
}

# the ungated leaf buffers of a port's tree, in the order their sinks are found, each with its input pin
proc ::ungated_leaves {port_name} {
  set leaves {}
  foreach sink [::clock_sinks $port_name] {
    lassign $sink arrival driver gate
    if {$driver eq "" || $gate ne ""} continue
    if {![regexp {^BUF} [get_property $driver ref_name]]} continue
    set inst [::db_inst [get_full_name $driver]]
    if {[dict exists $leaves [$inst getName]]} continue
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
    }
    dict set leaves [$inst getName] $input
  }
  return $leaves
}

# A leaf buffer placed more than 30 um from the branch that drives it moves to the nearest branch of the same level
# when that one is at least 15 um nearer and drives fewer leaves than 1.25 times the mean. The builder hands leaf
# clusters to branches by count, and on trial 4 it sent some 60 um along the strip, whose wire then cost up to 27 ps.
# Without the cap, trial 9 moved 18 leaves onto one branch, whose 31 leaves then arrived 20 ps after the mean.
proc ::move_far_leaves {port_name {limit 30.0} {gain 15.0}} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set branches {}
  set leaf_branch {}
  set load {}
  dict for {name input} [::ungated_leaves $port_name] {
    set net [$input getNet]
    set driver [::net_driver $net]
    if {$driver eq ""} continue
    lassign [[$driver getInst] getLocation] x y
    dict set branches [$net getName] [list $net $x $y]
    dict set leaf_branch $name [list $input [$net getName]]
    dict incr load [$net getName]
  }
  set cap [expr {1.25 * [::mean [dict values $load]]}]
  set moved 0
  dict for {name entry} $leaf_branch {
    lassign $entry input branch
    lassign [[::db_inst $name] getLocation] lx ly
    lassign [dict get $branches $branch] _ bx by
    set distance [expr {(abs($lx - $bx) + abs($ly - $by)) / $units}]
    if {$distance <= $limit} continue
    set best ""
    set best_distance $distance
    dict for {other value} $branches {
      lassign $value net x y
      if {[dict get $load $other] + 1 > $cap} continue
      set candidate [expr {(abs($lx - $x) + abs($ly - $y)) / $units}]
      if {$candidate < $best_distance} {
        set best $other
        set best_distance $candidate
      }
    }
    if {$best eq "" || $distance - $best_distance < $gain} continue
    $input disconnect
    $input connect [lindex [dict get $branches $best] 0]
    dict incr load $branch -1
    dict incr load $best
    incr moved
    puts [format "%s: %.0f um from its branch, moved to %s at %.0f um" $name $distance $best $best_distance]
  }
  puts [format "moved %d leaf buffers to a nearer branch, at most %.1f leaves a branch" $moved $cap]
}

# A branch that drives more leaves than 1.25 times the mean is split: a copy of its buffer, fed from the same net,
# takes the leaves on the far side of the leaves' centre. On trial 9 the branches with 26 and 27 leaves arrived 12 to
# 18 ps after the mean.
proc ::split_heavy_branches {port_name} {
  set block [ord::get_db_block]
  set branch_leaves {}
  dict for {name input} [::ungated_leaves $port_name] {
    set net [$input getNet]
    if {[::net_driver $net] eq ""} continue
    dict set branch_leaves [$net getName] $name $input
  }
  set counts {}
  dict for {name leaves} $branch_leaves { lappend counts [dict size $leaves] }
  set cap [expr {1.25 * [::mean $counts]}]
  set split 0
  dict for {name leaves} $branch_leaves {
    if {[dict size $leaves] <= $cap} continue
    set net [$block findNet $name]
    set driver [[::net_driver $net] getInst]
    lassign [$driver getLocation] bx by
    # leaves sorted by their direction from the branch buffer, the longer axis of their spread first
    set points {}
    dict for {leaf input} $leaves {
      lassign [[$block findInst $leaf] getLocation] x y
      lappend points [list $x $y $input]
    }
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set half [lrange $points [expr {[llength $points] / 2}] end]
    if {abs([lindex $points 0 $axis] - [lindex [list $bx $by] $axis]) > abs([lindex $points end $axis] - [lindex [list $bx $by] $axis])} {
      set half [lrange $points 0 [expr {[llength $points] / 2 - 1}]]
    }
    set upper ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set upper [$iterm getNet] }
    }
    lassign [::new_clock_buffer [$driver getMaster] split_$split $upper 0 0] clone clone_net
    set sx 0
    set sy 0
    foreach point $half {
      lassign $point x y input
      $input disconnect
      $input connect $clone_net
      incr sx $x
      incr sy $y
    }
    $clone setLocation [expr {$sx / [llength $half]}] [expr {$sy / [llength $half]}]
    incr split
    puts [format "%s: %d leaves, %d moved to clkbuf_split_%d" $name [dict size $leaves] [llength $half] [expr {$split - 1}]]
  }
  puts [format "split %d branches, at most %.1f leaves a branch" $split $cap]
}

# A branch buffer moves to the centre of the leaf buffers that it drives when it stands more than 20 um from it. On
# trial 9 the builder left two branches 30 to 50 um east of their leaves, and their registers arrived 15 to 27 ps
# after the mean with BUFx24 drivers.
proc ::center_branches {port_name {limit 20.0}} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set branches {}
  dict for {name input} [::ungated_leaves $port_name] {
    set branch [::net_driver [$input getNet]]
    if {$branch eq ""} continue
    dict set branches [[$branch getInst] getName] $name 1
  }
  set moved 0
  dict for {name leaves} $branches {
    set xs {}
    set ys {}
    foreach leaf [dict keys $leaves] {
      lassign [[$block findInst $leaf] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set cx [expr {int([::mean $xs])}]
    set cy [expr {int([::mean $ys])}]
    set inst [$block findInst $name]
    lassign [$inst getLocation] bx by
    set distance [expr {(abs($cx - $bx) + abs($cy - $by)) / $units}]
    if {$distance <= $limit} continue
    $inst setLocation $cx $cy
    incr moved
    puts [format "%s: %.0f um from the centre of its %d leaves, moved there" $name $distance [dict size $leaves]]
  }
  puts "moved $moved branch buffers"
}

# A leaf whose registers still arrive more than 10 ps before the mean at its smallest size gets delay buffers in
# front of it, one for every 15 ps. Branches with one or two leaves near the clock pin arrived up to 33 ps early on
# trial 9.
proc ::delay_early_leaves {port_name buffer_master} {
  set block [ord::get_db_block]
  set groups {}
  set all {}
  foreach sink [::clock_sinks $port_name] {
    lassign $sink arrival driver gate
    lappend all $arrival
    if {$driver eq ""} continue
    dict lappend groups [get_full_name $driver] $arrival
  }
  set target [::mean $all]
  set master [[ord::get_db] findMaster $buffer_master]
  set count 0
  dict for {name arrivals} $groups {
    set early [expr {$target - [::mean $arrivals]}]
    if {$early < 10.0} continue
    set inst [::db_inst $name]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set buffers [expr {max(1, int(round($early / 15.0)))}]
    set input ""
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm } }
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $buffers} {incr i} {
      ::buffer_ahead $input $master leaf_delay_$count $x $y
      incr count
    }
    puts [format "%s: %d registers %.1f ps early, %d delay buffers" $name [llength $arrivals] $early $buffers]
  }
  puts [format "sink mean %.1f ps, %d leaf delay buffers" $target $count]
}
