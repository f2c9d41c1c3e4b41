set ::route_flow_dir [file dirname [file normalize [info script]]]

foreach opcode {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  set ::wire_opcode([set ::odb::dbWireDecoder_$opcode]) $opcode
}

# A wire as the list of its encoder steps, junction ids included, so that a replay can be compared with its source
# exactly. Mask colours are not kept, so a layer with masks stops the step.
proc ::wire_steps {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {1} {
    set opcode $::wire_opcode([$decoder next])
    switch $opcode {
      PATH { lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      JUNCTION {
        lappend steps [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      SHORT { lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      VWIRE { lappend steps [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      POINT { lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      POINT_EXT { lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      VIA { lappend steps [list via [$decoder getJunctionId] [[$decoder getVia] getName]] }
      TECH_VIA { lappend steps [list techvia [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
      RECT {
        # getRect takes output arguments that Tcl cannot pass, so the four deltas are read from the wire
        set index [$decoder getJunctionId]
        if {([$wire getOpcode $index] & 31) != 14} { error "no patch at step $index of [[$wire getNet] getName]" }
        lappend steps [list rect {*}[lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]]
      }
      ITERM {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      BTERM { lappend steps [list bterm [[$decoder getBTerm] getName]] }
      RULE {
        set rule [$decoder getRule]
        lappend steps [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
      }
      END_DECODE break
    }
    if {$opcode in {PATH SHORT VWIRE} && [[$decoder getLayer] getNumMasks] > 1} {
      error "net [[$wire getNet] getName] has wires on [[$decoder getLayer] getName], a layer with masks"
    }
  }
  $decoder -delete
  return $steps
}

# CRC-32 and length of the steps
proc ::wire_digest {wire} {
  set text [wire_steps $wire]
  return [format %08x/%d [zlib crc32 $text] [string length $text]]
}

# the steps with another wire type on every path
proc ::fixed_steps {steps type} {
  return [lmap step $steps {
    expr {[lindex $step 0] in {path junction short virtual} ? [lreplace $step end end $type] : $step}
  }]
}

proc ::layer_rule {block rule_name layer_name} {
  set tech [[$block getDataBase] getTech]
  set rule [$block findNonDefaultRule $rule_name]
  if {$rule eq "NULL"} { set rule [$tech findNonDefaultRule $rule_name] }
  if {$rule eq "NULL"} { error "no non-default rule $rule_name" }
  set layer_rule [$rule getLayerRule [$tech findLayer $layer_name]]
  if {$layer_rule eq "NULL"} { error "rule $rule_name has no width on $layer_name" }
  return $layer_rule
}

# Writes a wire from its steps onto a net without one. The encoder writes the rule of the layer after a via itself,
# so only a rule that opens a path is passed on.
proc ::lay_wire {net steps} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  if {[$net getWire] ne "NULL"} { error "net [$net getName] already has a wire" }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions [dict create]
  set opening {}
  set rule ""
  foreach step $steps {
    set values [lassign $step kind]
    switch $kind {
      path - junction - short - virtual {
        set opening $step
        set rule ""
      }
      rule {
        if {$opening ne ""} { set rule [layer_rule $block {*}$values] }
      }
      point {
        lassign $values id x y
        set extended [expr {[llength $values] == 4}]
        set extension [lindex $values 3]
        if {$opening ne ""} {
          set arguments [lassign $opening start]
          set rule_argument [expr {$rule eq "" ? {} : [list $rule]}]
          switch $start {
            path {
              lassign $arguments layer_name type
              $encoder newPath [$tech findLayer $layer_name] $type {*}$rule_argument
            }
            junction {
              # the decoder repeats the junction's own point, which the encoder takes from the junction
              lassign $arguments junction layer_name type
              set from [dict get $junctions $junction]
              if {$extended} {
                $encoder newPathExt $from $extension $type {*}$rule_argument
              } else {
                $encoder newPath $from $type {*}$rule_argument
              }
              dict set junctions $id $from
              set opening {}
              continue
            }
            short {
              lassign $arguments junction layer_name type
              $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer_name] $type {*}$rule_argument
            }
            virtual {
              lassign $arguments junction layer_name type
              $encoder newPathVirtualWire [dict get $junctions $junction] [$tech findLayer $layer_name] $type \
                {*}$rule_argument
            }
          }
          set opening {}
        }
        if {$extended} {
          dict set junctions $id [$encoder addPoint $x $y $extension]
        } else {
          dict set junctions $id [$encoder addPoint $x $y]
        }
      }
      via {
        lassign $values id name
        set via [$block findVia $name]
        if {$via eq "NULL"} { error "no via $name in the block" }
        dict set junctions $id [$encoder addVia $via]
      }
      techvia {
        lassign $values id name
        set via [$tech findVia $name]
        if {$via eq "NULL"} { error "no via $name in the technology" }
        dict set junctions $id [$encoder addTechVia $via]
      }
      rect { $encoder addRect {*}$values }
      iterm {
        lassign $values inst_name mterm_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "no instance $inst_name" }
        $encoder addITerm [$inst findITerm $mterm_name]
      }
      bterm { $encoder addBTerm [$block findBTerm [lindex $values 0]] }
      default { error "unknown wire step $step" }
    }
  }
  $encoder end
  $encoder -delete
}

# The shapes of a routed net as special wires, and the net special, so that the router leaves them as they are.
# The path iterator passes over patches, so those are read from the steps.
proc ::hold_as_special {net} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
  foreach object [list $paths $path $path_shape] { $object -delete }

  set layer ""
  set x 0
  set y 0
  foreach step [wire_steps $wire] {
    set values [lassign $step kind]
    switch $kind {
      path - short - virtual { set layer [$tech findLayer [lindex $values end-1]] }
      point { lassign $values id x y }
      via - techvia {
        set via [expr {$kind eq "via" ? [$block findVia [lindex $values 1]] : [$tech findVia [lindex $values 1]]}]
        set layer [expr {[$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer]}]
      }
      rect {
        lassign $values x1 y1 x2 y2
        odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
      }
    }
  }

  odb::dbWire_destroy $wire
  $net setSpecial
  foreach iterm [$net getITerms] { $iterm setSpecial }
}

# a held net that the router cannot work around is routed with the touched ones
proc ::release_net {net} {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  foreach iterm [$net getITerms] { $iterm clearSpecial }
  $net clearSpecial
}

proc ::read_lines {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return $lines
}

proc ::write_lines {path lines} {
  set file [open $path w]
  foreach line $lines { puts $file $line }
  close $file
}

proc ::signal_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# runs a flow script in a session of its own, with its output in the work folder
proc ::run_scratch {script work_dir threads log_name} {
  set ::env(ROUTE_WORK_DIR) $work_dir
  set failed [catch {
    exec [auto_execok openroad] -no_init -exit -threads $threads $::route_flow_dir/$script >& $work_dir/$log_name
  } message]
  unset ::env(ROUTE_WORK_DIR)
  if {$failed} {
    set log [open $work_dir/$log_name]
    set errors [regexp -all -inline -line {^.*(?:ERROR|Error).*$} [read $log]]
    close $log
    error "route_touched_nets: $script failed ([lindex $errors end]), see $work_dir/$log_name"
  }
}

proc ::read_result {path} {
  set result [dict create]
  foreach line [read_lines $path] {
    if {[llength $line] != 2} { error "route_touched_nets: unparsed line in $path: $line" }
    dict set result {*}$line
  }
  return $result
}

# The markers of a DRC report that name a routed net, and the held and routed nets that they name. Markers among
# held nets alone are counted apart.
proc ::routed_markers {path routed held} {
  set markers 0
  set others 0
  set blocked {}
  set rerouted {}
  set report [open $path]
  set text [read $report]
  close $report
  foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    set names [lmap {match name} [regexp -all -inline {net:(\S+)} $marker] { set name }]
    set on_route 0
    foreach name $names {
      if {[dict exists $routed $name]} { set on_route 1 }
    }
    if {!$on_route} {
      incr others
      continue
    }
    incr markers
    foreach name $names {
      if {[dict exists $held $name]} { lappend blocked $name }
      if {[dict exists $routed $name]} { lappend rerouted $name }
    }
  }
  return [list $markers $others [lsort -unique $blocked] [lsort -unique $rerouted]]
}

# Routes the named nets of the loaded database and holds every other wire. The router runs in a scratch session
# that reads the database as DEF, since making nets special crashed in a session read from the .odb. A held net is
# released and routed too when the router stops on its pin (DRT-1231), leaves a marker against it, or when a check
# names it beside a routed net after it was held as a FIXED wire. The routes come back as encoder steps and are
# written onto the database in memory.
proc ::route_touched_nets {net_names work_dir {threads ""}} {
  set start [clock milliseconds]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {$threads eq ""} {
    set threads [expr {[info exists ::env(ECO_ROUTE_THREADS)] ? $::env(ECO_ROUTE_THREADS) : [ord::thread_count]}]
  }
  set max_attempts [expr {[info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : 8}]
  file mkdir $work_dir

  # touched and held nets
  set touched [dict create]
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route_touched_nets: no net $name" }
    if {![signal_net $net]} { error "route_touched_nets: $name is a supply or special net" }
    dict set touched $name 1
  }
  set held [dict create]
  set unrouted {}
  foreach net [$block getNets] {
    if {![signal_net $net]} continue
    set name [$net getName]
    if {[dict exists $touched $name]} continue
    if {[$net getWire] ne "NULL"} {
      dict set held $name [wire_digest [$net getWire]]
    } elseif {[$net getITermCount] + [$net getBTermCount] > 1} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted] > 0} {
    error "route_touched_nets: [llength $unrouted] nets without wires are not in the list ([lrange $unrouted 0 9])"
  }
  puts "route_touched_nets: [dict size $touched] nets to route, [dict size $held] routed nets held"

  write_def $work_dir/patched.def
  set layers [list -signal [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]-[[$tech findRoutingLayer \
    [$block getMaxRoutingLayer]] getName]]
  if {[$block getMinLayerForClock] > 0 && [$block getMaxLayerForClock] > 0} {
    lappend layers -clock [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]-[[$tech findRoutingLayer \
      [$block getMaxLayerForClock]] getName]
  }
  write_lines $work_dir/layers.tcl [list "set_routing_layers $layers"]

  # route, check, and hold closer or release what the route runs into
  set routed $touched
  set fixed [dict create]
  set released {}
  set from_scratch [dict create]
  file delete $work_dir/routes.txt $work_dir/seed_routes.txt $work_dir/reroute_nets.txt
  for {set attempt 1} {1} {incr attempt} {
    if {[file exists $work_dir/routes.txt]} { file rename -force $work_dir/routes.txt $work_dir/seed_routes.txt }
    foreach name {result.txt routed.odb drc.rpt check.rpt check_boxes.txt} { file delete $work_dir/$name }
    write_lines $work_dir/route_nets.txt [dict keys $routed]
    write_lines $work_dir/fixed_nets.txt [dict keys $fixed]
    run_scratch route_scratch.tcl $work_dir $threads scratch_$attempt.log
    set result [read_result $work_dir/result.txt]
    set status [dict get $result status]
    set near [dict create]
    set violations -
    set markers -
    set others -
    set release {}
    set hold {}
    if {$status eq "access"} {
      set release [dict get $result blocked]
      puts "route_touched_nets: attempt $attempt stopped with DRT-1231 on [dict get $result pins]"
    } elseif {$status eq "routed"} {
      foreach name [dict get $result near] { dict set near $name 1 }
      set violations [dict get $result violations]
      # the router saw these markers and could not move the held net
      set rerouted {}
      if {$violations > 0} {
        lassign [routed_markers $work_dir/drc.rpt $routed $held] count others release rerouted
      }
      run_scratch route_check.tcl $work_dir $threads check_$attempt.log
      if {![file exists $work_dir/check.rpt]} { error "route_touched_nets: the check wrote no report" }
      lassign [routed_markers $work_dir/check.rpt $routed $held] markers others named check_rerouted
      write_lines $work_dir/reroute_nets.txt [lsort -unique [concat $rerouted $check_rerouted]]
      puts "route_touched_nets: attempt $attempt left $violations violations, $markers check markers on routed nets,\
        [dict size $near] held nets as FIXED wires"
      if {$violations == 0 && $markers == 0} break
      # Markers that name routed nets alone and stay after those nets were routed again from scratch are left to
      # sign-off's DRC, which judges the GDS, since no held net can be moved for them.
      set repeated [expr {$check_rerouted ne {}}]
      foreach name $check_rerouted {
        if {![dict exists $from_scratch $name]} { set repeated 0 }
      }
      if {$violations == 0 && $named eq {} && $repeated} {
        puts "route_touched_nets: attempt $attempt keeps $markers check markers on routed nets alone ($check_rerouted),\
          which routing them again from scratch did not clear; they are left to sign-off's DRC"
        break
      }
      foreach name $check_rerouted { dict set from_scratch $name 1 }
      # a held net named beside a routed one is held as a FIXED wire next time, or released if it already was
      foreach name $named {
        if {[dict exists $near $name]} { lappend release $name } elseif {$name ni $release} { lappend hold $name }
      }
    } else {
      error "route_touched_nets: the scratch session stopped ($status), see $work_dir/scratch_$attempt.log"
    }
    # markers between routed nets alone, such as an end-of-line keep-out on one new route, leave nothing to hold or
    # release, and the next attempt routes those nets again from scratch
    if {$release eq {} && $hold eq {} && ($status ne "routed" || [read_lines $work_dir/reroute_nets.txt] eq {})} {
      error "route_touched_nets: attempt $attempt failed, and no held net can be held closer or released"
    }
    if {$attempt >= $max_attempts} { error "route_touched_nets: still failing after $attempt attempts" }
    foreach name $hold { dict set fixed $name 1 }
    foreach name [lsort -unique $release] {
      dict set routed $name 1
      dict unset held $name
      dict unset fixed $name
      lappend released $name
    }
    puts "route_touched_nets: [llength $hold] held nets to FIXED wires ($hold), [llength $release] released ($release)"
  }

  # splice
  set lines [read_lines $work_dir/routes.txt]
  if {[lindex $lines end] ne "end [expr {[llength $lines] - 1}]"} {
    error "route_touched_nets: $work_dir/routes.txt is cut short"
  }
  set spliced [dict create]
  foreach line [lrange $lines 0 end-1] {
    if {[llength $line] != 2} { error "route_touched_nets: unparsed route line: [string range $line 0 80]" }
    lassign $line name steps
    if {![dict exists $routed $name]} { error "route_touched_nets: the scratch session routed $name, which was held" }
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route_touched_nets: no net $name in the database" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lay_wire $net $steps
    if {[wire_steps [$net getWire]] ne $steps} { error "route_touched_nets: the wire of $name differs from its route" }
    dict set spliced $name 1
  }

  # whole result
  dict for {name _} $routed {
    if {[dict exists $spliced $name]} continue
    set net [$block findNet $name]
    if {[$net getITermCount] + [$net getBTermCount] > 1} { error "route_touched_nets: $name came back without a route" }
  }
  set changed {}
  set before {}
  set after {}
  foreach name [lsort [dict keys $held]] {
    set net [$block findNet $name]
    set digest [expr {[$net getWire] eq "NULL" ? "none" : [wire_digest [$net getWire]]}]
    lappend before [list $name [dict get $held $name]]
    lappend after [list $name $digest]
    if {$digest ne [dict get $held $name]} { lappend changed $name }
  }
  write_lines $work_dir/held_before.txt $before
  write_lines $work_dir/held_after.txt $after
  set sums [lmap name {before after} { lindex [exec sha256sum $work_dir/held_$name.txt] 0 }]
  if {[llength $changed] > 0} {
    error "route_touched_nets: [llength $changed] held nets changed ([lrange $changed 0 9])"
  }
  if {![design_is_routed]} { error "route_touched_nets: unrouted nets remain" }
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  puts [format "route_touched_nets: %d nets routed (%d touched, %d released) in %d attempts, %.0f s" \
    [dict size $spliced] [dict size $touched] [llength $released] $attempt $seconds]
  puts "route_touched_nets: [dict size $near] held nets were FIXED wires in the last route, the rest special"
  puts "route_touched_nets: $violations violations after the detailed route, $markers check markers on routed nets,\
    $others on held nets alone"
  puts "route_touched_nets: [dict size $held] held nets, every digest unchanged (SHA-256 of the list\
    [string range [lindex $sums 0] 0 15] before, [string range [lindex $sums 1] 0 15] after)"
  return [dict create routed [dict size $spliced] released $released attempts $attempt seconds $seconds \
    violations $violations markers $markers held [dict size $held]]
}
