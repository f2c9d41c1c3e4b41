source [file join [file dirname [info script]] setup.tcl]

read_db $build/3_1_global.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]

proc find_master {name} {
  global db dont_use_cells
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name]} {
      error "$name is on the dont-use list"
    }
  }
  return $master
}

proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL"} {
    error "port $name has no net"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# spare kinds
# ASAP7 has no 2:1 mux in any Liberty group, so AO22 with a spare inverter on the select stands in for one.
set kinds {
  inv_x1 INVx1_ASAP7_75t_L
  inv_x4 INVx4_ASAP7_75t_L
  buf_x2 BUFx2_ASAP7_75t_L
  buf_x4 BUFx4_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L
  xnor2 XNOR2x1_ASAP7_75t_L
}
dict for {kind name} $kinds {
  dict set kinds $kind [find_master $name]
}
set tie_master [find_master TIELOx1_ASAP7_75t_L]
set flop_master [find_master SDFHx1_ASAP7_75t_L]
set scan_enable [port_net scan_en]

# cells of a group
# every cell starts in rows around the group's point, 12 um wide and alternating above and below it, with a site
# between neighbours; the legalizer then makes room among the logic.
set spares {}
proc place_group {insts x y} {
  global core site_width row_height spares
  set span [expr {12 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set left [expr {$x - $span / 2}]
  set column $left
  set row 0
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    if {$column + $width > $left + $span} {
      set row [expr {$row > 0 ? -$row : 1 - $row}]
      set column $left
    }
    set cell_x [expr {[$core xMin] + (($column - [$core xMin]) / $site_width) * $site_width}]
    set cell_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height + $row) * $row_height}]
    set cell_x [expr {min(max($cell_x, [$core xMin]), [$core xMax] - $width)}]
    set cell_y [expr {min(max($cell_y, [$core yMin]), [$core yMax] - $row_height)}]
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    set column [expr {$column + $width + $site_width}]
    lappend spares $inst
  }
}

proc tie_low {group} {
  global block tie_master
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tielo]
  set net [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $net
  return $tie
}

proc gate_group {group copies tie} {
  global block kinds
  set net [[$tie findITerm L] getNet]
  set insts [list $tie]
  for {set copy 0} {$copy < $copies} {incr copy} {
    dict for {kind master} $kinds {
      set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$copy]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      lappend insts $inst
    }
  }
  return $insts
}

set flop_count {}
proc spare_flop {area clock tie} {
  global block flop_master scan_enable flop_count
  set name spare_flop_$area
  if {$area ne "junction"} {
    append name _[expr {[dict exists $flop_count $area] ? [dict get $flop_count $area] : 0}]
    dict incr flop_count $area
  }
  set inst [odb::dbInst_create $block $flop_master $name]
  [$inst findITerm CLK] connect $clock
  [$inst findITerm D] connect [[$tie findITerm L] getNet]
  [$inst findITerm SE] connect $scan_enable
  return $inst
}

# keep-outs
# the placement blockage around each macro is its halo, and a facing pair (MY left of R0) keeps out the channel
# between them as well
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc halo_box {macro} {
  set box [$macro getBBox]
  foreach blockage [[ord::get_db_block] getBlockages] {
    set ring [$blockage getBBox]
    if {[$ring xMin] <= [$box xMin] && [$ring yMin] <= [$box yMin] && [$ring xMax] >= [$box xMax] && [$ring yMax] >= [$box yMax]} {
      return [list [$ring xMin] [$ring yMin] [$ring xMax] [$ring yMax]]
    }
  }
  error "macro [$macro getName] has no placement blockage"
}
set keepouts {}
set paired {}
foreach left $macros {
  if {[$left getOrient] ne "MY"} continue
  set right ""
  foreach other $macros {
    if {[$other getOrient] ne "R0" || [[$other getBBox] yMin] != [[$left getBBox] yMin]} continue
    set gap [expr {[[$other getBBox] xMin] - [[$left getBBox] xMax]}]
    if {$gap > 0 && ($right eq "" || $gap < [[$right getBBox] xMin] - [[$left getBBox] xMax])} {
      set right $other
    }
  }
  if {$right eq ""} continue
  lassign [halo_box $left] x0 y0
  lassign [halo_box $right] - - x1 y1
  lappend keepouts [list $x0 $y0 $x1 $y1]
  lappend paired $left $right
}
foreach macro $macros {
  if {$macro ni $paired} {
    lappend keepouts [halo_box $macro]
  }
}
set halo [expr {[[[lindex $macros 0] getBBox] xMin] - [lindex [halo_box [lindex $macros 0]] 0]}]

proc kept_out {x y} {
  global keepouts
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $box
    }
  }
  return ""
}

# grid
# a square of side 20 * sqrt(2) um has every point within 20 um of its centre, so the core is cut into the fewest
# cells no larger than that, each with a group at its centre. A centre in a keep-out moves to the nearest edge of
# the keep-out, a halo clear of it, if that point stays inside its own cell; otherwise the cell has no group.
set pitch [expr {20.0 * sqrt(2.0) * $dbu}]
set columns [expr {int(ceil([$core dx] / $pitch))}]
set rows [expr {int(ceil([$core dy] / $pitch))}]
set cell_width [expr {[$core dx] / double($columns)}]
set cell_height [expr {[$core dy] / double($rows)}]

# logic in each grid cell
set logic {}
set cell_count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lassign [centre $inst] x y
  lappend logic [list $x $y]
  set column [expr {min(int(($x - [$core xMin]) / $cell_width), $columns - 1)}]
  set row [expr {min(int(($y - [$core yMin]) / $cell_height), $rows - 1)}]
  dict incr cell_count [list $column $row]
}

# group sizes
# one copy of each kind for every 690 cells of logic in the group's cell, which makes about 1.5% of the design's
# cells after repair, and one flop on the free clock for every 430 cells
set gate_share [expr {1.0 / 690}]
set flop_share [expr {1.0 / 430}]
set clock [port_net clk]
set points {}
set group 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x0 [expr {[$core xMin] + $column * $cell_width}]
    set y0 [expr {[$core yMin] + $row * $cell_height}]
    set x1 [expr {$x0 + $cell_width}]
    set y1 [expr {$y0 + $cell_height}]
    set x [expr {round(($x0 + $x1) / 2)}]
    set y [expr {round(($y0 + $y1) / 2)}]
    set box [kept_out $x $y]
    if {$box ne ""} {
      lassign $box bx0 by0 bx1 by1
      set best ""
      foreach candidate [list [list [expr {$bx0 - $halo}] $y] [list [expr {$bx1 + $halo}] $y] \
          [list $x [expr {$by0 - $halo}]] [list $x [expr {$by1 + $halo}]]] {
        lassign $candidate cx cy
        if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1 || [kept_out $cx $cy] ne ""} continue
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $cx $cy]
        }
      }
      if {$best eq ""} continue
      lassign $best - x y
    }
    set cells [expr {[dict exists $cell_count [list $column $row]] ? [dict get $cell_count [list $column $row]] : 0}]
    set copies [expr {max(1, round($cells * $gate_share))}]
    set tie [tie_low $group]
    set insts [gate_group $group $copies $tie]
    for {set n 0} {$n < max(1, round($cells * $flop_share))} {incr n} {
      lappend insts [spare_flop clk $clock $tie]
    }
    place_group $insts $x $y
    lappend points [list $x $y]
    incr group
  }
}

# flops of a clock area
# spares take the places of the clock's sinks nearest their centre, so that they land inside the unit's area
proc flop_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend sinks $inst
    }
  }
  return $sinks
}

proc nearest_to_centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mean_x [expr {$sum_x / [llength $insts]}]
  set mean_y [expr {$sum_y / [llength $insts]}]
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend keyed [list [expr {hypot($x - $mean_x, $y - $mean_y)}] $inst]
  }
  return [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
}

proc area_flops {area clock count} {
  set places [nearest_to_centre [flop_sinks $clock]]
  set tie [tie_low $area]
  place_group [list $tie] {*}[centre [lindex $places 0]]
  for {set n 0} {$n < $count} {incr n} {
    set flop [spare_flop $area $clock $tie]
    place_group [list $flop] {*}[centre [lindex $places $n]]
  }
  return $tie
}

# stall gates
# in each unit the clock gate whose enable comes from a stall register through logic alone, and that clocks the
# most flops, takes twelve spares
proc stall_fed {gate} {
  set pending [list [[$gate findITerm ENA] getNet]]
  set seen {}
  for {set depth 0} {$depth < 10 && [llength $pending] > 0} {incr depth} {
    set next {}
    foreach net $pending {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[[$driver getMaster] isSequential]} {
          if {[string match *.dec_ready_q* [$driver getName]] || [string match *.prod_ready_q* [$driver getName]]} {
            return 1
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set pending $next
  }
  return 0
}

set gate_master [[find_master ICGx2_ASAP7_75t_L] getName]
foreach {unit area} {u_feedback feedback u_sample_buffer sample u_feedforward feedforward} {
  set best ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master || ![string match $unit.* [$inst getName]] || ![stall_fed $inst]} continue
    set sinks [llength [flop_sinks [[$inst findITerm GCLK] getNet]]]
    if {$best eq "" || $sinks > [lindex $best 0]} {
      set best [list $sinks $inst]
    }
  }
  if {$best eq ""} {
    error "$unit has no clock gate behind a stall register"
  }
  lassign $best sinks gate
  puts "[$gate getName] clocks $sinks flops"
  area_flops $area [[$gate findITerm GCLK] getNet] 12
}

# register port
# an extra gate group with two copies of each kind stands at the centre of the clk_reg flops. The junction flop on
# clk sits among them, where scan chain 15 passes from clk to clk_reg.
set register_clock [port_net clk_reg]
set tie [area_flops register $register_clock 8]
set places [nearest_to_centre [flop_sinks $register_clock]]
place_group [lrange [gate_group register 2 $tie] 1 end] {*}[centre [lindex $places 0]]
lappend points [centre [lindex $places 0]]
place_group [list [spare_flop junction $clock $tie]] {*}[centre [lindex $places 8]]

# legalize
# the spares get the one site each side that global placement gave every other cell
set padded [lmap inst $spares { sta::find_instance [$inst getName] }]
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
check_placement -verbose

# global_connect passes over dont_touch cells, so the gates and tie cells are held only once they have power
global_connect
foreach inst $spares {
  if {![string match spare_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# summary
set gate_kinds {}
set flop_clocks {}
foreach inst $spares {
  set name [$inst getName]
  if {[string match spare_flop_* $name]} {
    dict incr flop_clocks [[[$inst findITerm CLK] getNet] getName]
  } elseif {![string match *_tielo $name]} {
    regexp {^spare_[^_]+_(.+)_[0-9]+$} $name -> kind
    dict incr gate_kinds $kind
  }
}
set gates [tcl::mathop::+ {*}[dict values $gate_kinds]]
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr placed
  }
}
set farthest {open 0 channel 0}
foreach point $logic {
  lassign $point x y
  set nearest inf
  foreach group_point $points {
    set nearest [expr {min($nearest, hypot($x - [lindex $group_point 0], $y - [lindex $group_point 1]))}]
  }
  set where [expr {[kept_out $x $y] eq "" ? "open" : "channel"}]
  dict set farthest $where [expr {max([dict get $farthest $where], $nearest)}]
}
puts [format "spare groups: %d on a %d x %d grid of %.2f x %.2f um, and the register port's" $group \
  $columns $rows [expr {$cell_width / $dbu}] [expr {$cell_height / $dbu}]]
puts [format "farthest logic cell from a group: %.1f um, %.1f um in the pin channels" \
  [expr {[dict get $farthest open] / $dbu}] [expr {[dict get $farthest channel] / $dbu}]]
puts "spare gates by kind: [join [lmap {kind count} $gate_kinds {string cat "$kind $count"}] {, }]"
puts "spare flops by clock net: [join [lmap {net count} $flop_clocks {string cat "$net $count"}] {, }]"
puts [format "spare gates: %d of %d placed cells (%.2f%%)" $gates $placed [expr {100.0 * $gates / $placed}]]

finish_stage 3_1_spares
