proc finish {passed figure} {
  puts "CHECK stall_net [expr {$passed ? "PASS" : "FAIL"}] $figure"
  exit [expr {$passed ? 0 : 1}]
}

set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : ""}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$root/flow/fde_func.sdc"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
foreach file [list $design $sdc $spef] {
  if {$file ne "" && ![file exists $file]} {
    finish 0 "no file $file"
  }
}
if {$design eq ""} {
  finish 0 "CHECK_DESIGN names no database or netlist"
}
set stall_registers {
  dec_ready_q  *u_feedback*dec_ready_q*
  prod_ready_q *u_feedforward*prod_ready_q*
}

proc is_repeater {pin} {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

# loads at the end of the buffer tree, the most repeaters in series and the repeater count
proc walk_tree {driver} {
  set loads 0
  set depth 0
  set repeaters 0
  set level 0
  set frontier [list $driver]
  while {[llength $frontier] > 0} {
    set next {}
    foreach pin $frontier {
      set net [get_nets -of_objects $pin]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[is_repeater $load]} {
          incr repeaters
          lappend next [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
        } else {
          incr loads
        }
      }
    }
    if {[llength $next] > 0} {
      incr level
      set depth $level
    }
    set frontier $next
    if {$level > 1000} {
      error "buffer tree of [get_full_name $driver] deeper than 1000"
    }
  }
  return [list $loads $depth $repeaters]
}

# registers, macros, clock gates and ports that the stall reaches in the same cycle
proc count_endpoints {outputs register_names} {
  set count 0
  set seen {}
  set frontier $outputs
  while {[llength $frontier] > 0} {
    set next {}
    foreach pin $frontier {
      set net [get_nets -of_objects $pin]
      incr count [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        if {[dict exists $register_names $name] || [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
          incr count
        } else {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set frontier $next
  }
  return $count
}

if {[catch {
  # design and libraries at the slow corner
  if {[file extension $design] eq ".odb"} {
    read_db $design
  } else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach lef [glob $platform/lef/fakeram*.lef] {
      read_lef $lef
    }
    read_verilog $design
  }
  foreach flavor {RVT LVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_SS_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
  foreach lib [glob $platform/lib/NLDM/fakeram*.lib] {
    read_liberty $lib
  }
  if {[file extension $design] ne ".odb"} {
    link_design fde
  }
  read_sdc $sdc

  # propagate the clocks only once a tree is built, which leaves the clock port with few loads
  set clock_loads [llength [get_pins -quiet -of_objects [get_nets clk] -filter "direction == input"]]
  if {$clock_loads <= 50} {
    set_propagated_clock [all_clocks]
  }

  # parasitics
  set parasitics none
  if {$spef ne ""} {
    read_spef $spef
    set parasitics [file tail $spef]
  } elseif {[file extension $design] eq ".odb"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics placement
  }
} message]} {
  finish 0 "cannot load the design: [lindex [split $message \n] 0]"
}

set rows {}
set failures {}
set register_names {}
foreach cell [all_registers -cells] {
  dict set register_names [get_full_name $cell] 1
}
foreach {name pattern} $stall_registers {
  if {[catch {
    set found {}
    foreach cell [all_registers -cells] {
      if {[string match $pattern [get_full_name $cell]]} {
        lappend found $cell
      }
    }
    if {[llength $found] != 1} {
      error "[llength $found] registers match $pattern"
    }
    set register [lindex $found 0]
    set outputs [get_pins -of_objects $register -filter "direction == output"]
    set loads 0
    set depth 0
    set repeaters 0
    foreach output $outputs {
      lassign [walk_tree $output] output_loads output_depth output_repeaters
      incr loads $output_loads
      incr repeaters $output_repeaters
      set depth [expr {max($depth, $output_depth)}]
    }
    set endpoints [count_endpoints $outputs $register_names]
    set paths [find_timing_paths -through $outputs -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      lappend failures "no timed path through $name"
      set slack none
    } else {
      set slack [format %.1f [get_property [lindex $paths 0] slack]]
      if {$slack < 0} {
        lappend failures "$name misses setup by [expr {-$slack}] ps"
      }
    }
    lappend rows [list $name [get_full_name $register] $loads $depth $repeaters $endpoints $slack]
  } message]} {
    lappend failures "$name: [lindex [split $message \n] 0]"
  }
}

puts [format "%-12s %-40s %7s %7s %10s %10s %10s" stall register fanout depth repeaters endpoints "slack ps"]
foreach row $rows {
  puts [format "%-12s %-40s %7s %7s %10s %10s %10s" {*}$row]
}
foreach failure $failures {
  puts $failure
}

set figure {}
foreach row $rows {
  lassign $row name register loads depth repeaters endpoints slack
  lappend figure "$name fanout $loads depth $depth endpoints $endpoints slack $slack ps"
}
set figure "[join $figure {, }] (parasitics $parasitics)"
if {[llength $failures] > 0} {
  append figure ", [join $failures {, }]"
}
finish [expr {[llength $failures] == 0}] $figure
