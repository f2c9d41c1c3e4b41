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

# setup at the slow corner, hold at the fast one, each in a session of its own
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
switch -- $corner {
  SS {
    set delay max
    set check setup
  }
  FF {
    set delay min
    set check hold
  }
  default {
    finish 0 "CHECK_CORNER is $corner, not SS or FF"
  }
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

# pins of registers, macros and clock gates, and output ports, that the stall reaches through gates alone
proc find_endpoints {outputs register_names} {
  set found {}
  set passed {}
  set frontier $outputs
  while {[llength $frontier] > 0} {
    set next {}
    foreach pin $frontier {
      set net [get_nets -of_objects $pin]
      foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
        dict set found [get_full_name $port] 1
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set name [get_full_name $cell]
        if {[dict exists $register_names $name] || [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
          dict set found [get_full_name $load] 1
        } elseif {![dict exists $passed $name]} {
          dict set passed $name 1
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set frontier $next
  }
  return [dict keys $found]
}

# kind and group of an endpoint; a register's group is its name without bit index and the synthesis suffix
proc classify {endpoint} {
  if {[string first / $endpoint] < 0} {
    regsub {\[[0-9]+\]$} $endpoint {} group
    return [list port $group]
  }
  set pin [get_pins $endpoint]
  set cell [get_cells -of_objects $pin]
  set instance [get_full_name $cell]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  set pin_name [lindex [split $endpoint /] end]
  if {[string match ICG* $master]} {
    return [list gate_enable $instance]
  }
  if {[string match fakeram* $master]} {
    return [list macro_pin $instance]
  }
  regsub {\$.*$} $instance {} group
  regsub {(\[[0-9]+\])+$} $group {} group
  switch -- $pin_name {
    D {
      return [list register_d $group]
    }
    SI {
      return [list scan_in $group]
    }
    default {
      return [list other $group]
    }
  }
}

if {[catch {
  # design and libraries of one corner; the SRAMs have one typical view for both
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
  suppress_message STA 1212
  suppress_message STA 1111
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$stamp.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  foreach lib [glob $platform/lib/NLDM/fakeram*.lib] {
    read_liberty $lib
  }
  if {[file extension $design] ne ".odb"} {
    link_design fde
  }

  # propagate the clocks only once a tree is built, which leaves the clock port with few loads. The port budgets
  # then follow the tree, as in the flow's timing sessions.
  set clock_loads [llength [get_pins -quiet -of_objects [get_nets clk] -filter "direction == input"]]
  set ::clock_tree_built [expr {$clock_loads <= 50}]
  read_sdc $sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }

  # parasitics
  set parasitics none
  if {$spef ne ""} {
    read_spef $spef
    set parasitics [file tail $spef]
  } elseif {[file extension $design] eq ".odb"} {
    source $platform/setRC.tcl
    # clock wires at the M5 trunk's resistance, as in the flow
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics placement
  }
} message]} {
  finish 0 "cannot load the design: [lindex [split $message \n] 0]"
}
puts "corner $corner, $check slack, parasitics $parasitics"
puts "design $design"
puts "sdc $sdc"
puts "spef [expr {$spef eq "" ? "none" : $spef}]"

set rows {}
set reports {}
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

    # worst path to each endpoint, against the endpoints found in the netlist
    set endpoints [find_endpoints $outputs $register_names]
    set limit [expr {[llength $endpoints] + 100}]
    set paths [find_timing_paths -through $outputs -path_delay $delay -group_path_count $limit -endpoint_path_count 1]
    if {[llength $paths] >= $limit} {
      error "more than $limit timed endpoints"
    }
    set slacks {}
    foreach path $paths {
      set endpoint [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
        dict set slacks $endpoint $slack
      }
    }
    foreach endpoint $endpoints {
      if {![dict exists $slacks $endpoint]} {
        lappend failures "$name reaches $endpoint on no timed path"
      }
    }
    foreach endpoint [dict keys $slacks] {
      if {$endpoint ni $endpoints} {
        lappend endpoints $endpoint
      }
    }
    if {[llength $endpoints] == 0} {
      error "no endpoint"
    }

    # endpoints by kind and group, most critical first
    set entries {}
    set kinds {}
    set worst {}
    foreach endpoint $endpoints {
      lassign [classify $endpoint] kind group
      set slack [expr {[dict exists $slacks $endpoint] ? [dict get $slacks $endpoint] : "none"}]
      lappend entries [list $kind $group $endpoint $slack]
      dict incr kinds $kind
      if {$slack ne "none" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    set timed {}
    set untimed {}
    foreach entry [lsort -index 2 $entries] {
      if {[lindex $entry 3] eq "none"} {
        lappend untimed $entry
      } else {
        lappend timed $entry
      }
    }
    set entries [concat [lsort -real -index 3 $timed] $untimed]
    if {$worst eq ""} {
      set worst none
    } else {
      set worst [format %.1f $worst]
      if {$worst < 0} {
        lappend failures "$name misses $check by [expr {-$worst}] ps at $corner"
      }
    }
    lappend rows [list $name [get_full_name $register] $loads $depth $repeaters [llength $endpoints] $worst]
    dict set reports $name $entries
  } message]} {
    lappend failures "$name: [lindex [split $message \n] 0]"
  }
}

puts [format "%-12s %-40s %7s %7s %10s %10s %10s" stall register fanout depth repeaters endpoints "slack ps"]
foreach row $rows {
  puts [format "%-12s %-40s %7s %7s %10s %10s %10s" {*}$row]
}
puts ""
puts [format "%-8s %-12s %-12s %-48s %9s %9s" line stall kind group endpoints "worst ps"]
dict for {name entries} $reports {
  set groups {}
  foreach entry $entries {
    lassign $entry kind group endpoint slack
    set key [list $kind $group]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $slack]
    }
    dict set groups $key [list [expr {[lindex [dict get $groups $key] 0] + 1}] [lindex [dict get $groups $key] 1]]
  }
  foreach kind {gate_enable macro_pin register_d scan_in port other} {
    dict for {key value} $groups {
      if {[lindex $key 0] eq $kind} {
        lassign $value count slack
        set slack [expr {$slack eq "none" ? $slack : [format %.1f $slack]}]
        puts [format "%-8s %-12s %-12s %-48s %9s %9s" group $name {*}$key $count $slack]
      }
    }
  }
}
puts ""
puts [format "%-8s %-12s %-12s %-60s %9s" line stall kind endpoint "slack ps"]
dict for {name entries} $reports {
  foreach entry $entries {
    lassign $entry kind group endpoint slack
    set slack [expr {$slack eq "none" ? $slack : [format %.1f $slack]}]
    puts [format "%-8s %-12s %-12s %-60s %9s" endpoint $name $kind $endpoint $slack]
  }
}
foreach failure $failures {
  puts $failure
}

set figure {}
foreach row $rows {
  lassign $row name register loads depth repeaters endpoints slack
  lappend figure "$name fanout $loads depth $depth endpoints $endpoints slack $slack ps"
}
set figure "[join $figure {, }] ($corner $check, parasitics $parasitics)"
if {[llength $failures] > 0} {
  append figure ", [join $failures {, }]"
}
finish [expr {[llength $failures] == 0}] $figure
