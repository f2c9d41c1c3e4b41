source [file join [file dirname [info script]] setup.tcl]

read_db $build/3_1_spares.odb
set block [ord::get_db_block]
set chain_count 16
set chain_limit 700
set register_chain 15

# clock of a register
# the clock pin is traced back through clock gates, buffers and inverters to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set pin [[$input getMTerm] getName]
        if {$pin eq "CLK" || $pin eq "A"} {
          set next $input
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock
set flops {clk {} clk_reg {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $port]} {
    error "[$inst getName] is clocked from '$port', which is neither clk nor clk_reg"
  }
  dict lappend flops $port $inst
}

# synchronizer pairs
# a synchronizer's first stage is followed at once by its second, so that in shift mode the first stage feeds
# nothing but the second and no chain ends on it. The second stage is the flop of the same synchronizer whose D
# input the first stage reaches through at most two gates.
set follower {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set at [string first stage1 $name]
  if {$at < 0 || ![string match *sync* $name]} continue
  set prefix [string range $name 0 [expr {$at - 1}]]
  set found ""
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 3 && $found eq ""} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        if {[string match SDFH* [[$load_inst getMaster] getName]]} {
          if {[[$load getMTerm] getName] eq "D" && [string first $prefix [$load_inst getName]] == 0} {
            set found $load_inst
          }
        } else {
          foreach output [$load_inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set nets $next
  }
  if {$found eq ""} {
    error "synchronizer stage $name drives no second stage"
  }
  dict set follower $name $found
}
set followers [lmap inst [dict values $follower] {$inst getName}]

# order by location
# a chain's flops are walked in rows of 5 um that alternate in direction
proc snake {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {5 * $dbu}]
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $entry 2}]
}

proc with_followers {insts} {
  global follower followers
  set ordered {}
  foreach inst $insts {
    if {[$inst getName] in $followers} continue
    lappend ordered $inst
    if {[dict exists $follower [$inst getName]]} {
      lappend ordered [dict get $follower [$inst getName]]
    }
  }
  return $ordered
}

# chains of equal length
# chain 15 takes the westmost clk flops, nearest the register port, then spare_flop_junction and every clk_reg flop,
# so that it changes clock once, from a clk flop to a clk_reg flop. In shift mode both clocks run in phase, and the
# late clk tree launches into the early clk_reg tree there, so that crossing holds. The other chains hold clk flops
# in vertical bands of equal count, west to east.
set junction_name spare_flop_junction
set junction [$block findInst $junction_name]
if {$junction eq "NULL" || $junction_name ni [lmap inst [dict get $flops clk] {$inst getName}]} {
  error "$junction_name is missing or not clocked from clk"
}
set by_x {}
foreach inst [dict get $flops clk] {
  if {[$inst getName] eq $junction_name} continue
  lappend by_x [list [lindex [location $inst] 0] $inst]
}
set by_x [lmap entry [lsort -integer -index 0 $by_x] {lindex $entry 1}]
set register_flops [dict get $flops clk_reg]
set total [expr {[llength $by_x] + 1 + [llength $register_flops]}]
set compute_chains [expr {$chain_count - 1}]
set west [expr {$total - $compute_chains * $total / $chain_count - [llength $register_flops] - 1}]
if {$west < 0} {
  error "[llength $register_flops] clk_reg flops do not fit in chain $register_chain"
}
set chains {}
set rest [lrange $by_x $west end]
for {set chain 0} {$chain < $compute_chains} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  dict set chains $chain [with_followers [snake [lrange $rest $first $last]]]
}
dict set chains $register_chain [concat [with_followers [snake [lrange $by_x 0 [expr {$west - 1}]]]] [list $junction] \
  [with_followers [snake $register_flops]]]

# every second stage must stand in a chain, next to its first stage
set placed {}
dict for {chain insts} $chains {
  foreach inst $insts { dict set placed [$inst getName] $chain }
}
foreach name $followers {
  if {![dict exists $placed $name]} {
    error "synchronizer stage $name is in no chain"
  }
}

# stitch
# SDFH has only QN, so each chain inverts at every stage. The RTL ties scan_out low, and that driver is removed.
proc find_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

dict for {chain insts} $chains {
  set length [llength $insts]
  if {$length == 0 || $length > $chain_limit} {
    error "chain $chain has $length flops"
  }
  set net [[find_port "scan_in\[$chain\]"] getNet]
  foreach inst $insts {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }
  set output [find_port "scan_out\[$chain\]"]
  set tied [$output getNet]
  $output disconnect
  $output connect $net
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      set unused 1
      foreach other [$driver getITerms] {
        set other_net [$other getNet]
        if {[$other isOutputSignal] && $other_net ne "NULL" && [llength [$other_net getITerms]] + [llength [$other_net getBTerms]] > 1} {
          set unused 0
        }
      }
      if {$unused} { odb::dbInst_destroy $driver }
    }
    odb::dbNet_destroy $tied
  }
  set spares [llength [lsearch -all [lmap inst $insts {$inst getName}] spare_flop_*]]
  puts "chain $chain: $length flops ($spares spare), [[lindex $insts 0] getName] to [[lindex $insts end] getName]"
}

# drop tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}] }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { $iterm disconnect; odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $inst
  }
}

finish_stage 3_2_stitched
