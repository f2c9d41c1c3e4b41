proc finish {passed figure} {
  puts "CHECK clock_share [expr {$passed ? "DONE" : "FAIL"}] $figure"
  exit [expr {$passed ? 0 : 1}]
}

set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : ""}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$root/flow/fde_func.sdc"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$design eq ""} {
  finish 0 "CHECK_DESIGN names no database"
}
foreach file [list $design $sdc $spef] {
  if {$file ne "" && ![file exists $file]} {
    finish 0 "no file $file"
  }
}
if {[file extension $design] ne ".odb"} {
  finish 0 "$design is not a database with a clock tree"
}
set path_count 20

if {[catch {
  read_db $design
  suppress_message STA 1212
  suppress_message STA 1111
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_$stamp.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
  }
  foreach lib [glob $platform/lib/NLDM/fakeram*.lib] {
    read_liberty $lib
  }

  source $platform/setRC.tcl
  # clock wires at the M5 trunk's resistance, as in the flow
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # sign-off derate. The functional SDC sets the same factors through the port constraints, and
  # set_timing_derate replaces a factor instead of scaling it, so this cannot compound. The SRAM factors of the SDC
  # stay, because a library cell's derate overrides the global one.
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay

  if {$spef ne ""} {
    read_spef $spef
    set parasitics [file tail $spef]
  } else {
    estimate_parasitics -placement
    set parasitics placement
  }
  set clock [sta::find_clock clk]
  if {$clock eq "NULL" || $clock eq ""} {
    error "the SDC defines no clock clk"
  }
  set period [expr {[$clock period] * 1e12}]
} message]} {
  finish 0 "cannot load the design: [lindex [split $message \n] 0]"
}
puts "corner SS, setup, parasitics $parasitics"
puts "design $design"
puts "sdc $sdc"
puts "spef [expr {$spef eq "" ? "none" : $spef}]"

# latest (max) or earliest (min) arrival of one edge of clk at a clock network pin, in ps
proc clock_arrival {pin mark side} {
  set found ""
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ clk ([v^]) \(clock prop\)} [$path tag] -> edge] || $edge ne $mark} continue
      set time [expr {[$path arrival] * 1e12}]
      set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
    }
    $paths finish
  }
  return $found
}

proc source_first {path} {
  return [lreverse [$path pins]]
}

proc is_output {pin} {
  return [expr {[get_property $pin direction] eq "output"}]
}

# worst setup path of each endpoint, sign-off derate
set path_ends [find_timing_paths -path_delay max -path_group clk -group_path_count $path_count -endpoint_path_count 1 \
  -sort_by_slack]
if {[llength $path_ends] == 0} {
  finish 0 "no setup path of clk"
}
set rows {}
set uncertainty ""
foreach path_end $path_ends {
  set data_path [$path_end path]
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set row [dict create start [get_full_name $start_pin] end [get_full_name $end_pin] start_pin $start_pin end_pin $end_pin \
    slack [expr {[$path_end slack] * 1e12}] arrival [expr {[$path_end data_arrival_time] * 1e12}]]
  regexp {^\S+ \S+ \S+ \S+ ([v^])} [$data_path tag] -> launch_mark

  # launch clock path up to the launch register or the input's reference pin
  set launch_pins {}
  foreach pin [source_first $data_path] {
    if {[get_full_name $pin] eq [dict get $row start]} break
    lappend launch_pins $pin
  }
  set capture_path [$path_end target_clk_path]
  set capture_pins {}
  if {$capture_path ne "NULL" && $capture_path ne ""} {
    set capture_pins [source_first $capture_path]
    regexp {^\S+ \S+ \S+ \S+ ([v^])} [$capture_path tag] -> capture_mark
  }
  if {[llength $launch_pins] == 0 || [llength $capture_pins] == 0} {
    dict set row clocked 0
    lappend rows $row
    continue
  }
  dict set row clocked 1
  dict set row launch_pin [lindex $launch_pins end]
  dict set row capture_pin [lindex $capture_pins end]
  dict set row launch_mark $launch_mark
  dict set row capture_mark $capture_mark
  dict set row launch [clock_arrival [lindex $launch_pins end] $launch_mark max]
  dict set row capture [expr {[$path_end target_clk_delay] * 1e12}]

  # last pin that both clock paths pass
  set common_index -1
  foreach launch $launch_pins capture $capture_pins {
    if {$launch eq "" || $capture eq "" || [get_full_name $launch] ne [get_full_name $capture]} break
    incr common_index
  }
  if {$common_index < 0 || $launch_mark ne $capture_mark} {
    dict set row common_pin none
    dict set row common_late 0.0
    dict set row crpr 0.0
  } else {
    set common [lindex $launch_pins $common_index]
    dict set row common_pin $common
    dict set row common_late [clock_arrival $common $launch_mark max]
    dict set row crpr [expr {[dict get $row common_late] - [clock_arrival $common $launch_mark min]}]
  }
  set launch_cells 0
  foreach pin [lrange $launch_pins [expr {$common_index + 1}] end] {
    incr launch_cells [is_output $pin]
  }
  set capture_cells 0
  foreach pin [lrange $capture_pins [expr {$common_index + 1}] end] {
    incr capture_cells [is_output $pin]
  }
  dict set row cells "$launch_cells/$capture_cells"

  # required = period + capture latency - uncertainty + crpr - setup
  if {$uncertainty eq "" && [dict get $row common_pin] ne "none"} {
    set uncertainty [expr {$period + [dict get $row capture] + [dict get $row crpr] - [$path_end margin] * 1e12 \
      - [$path_end data_required_time] * 1e12}]
  }
  dict set row skew [expr {[dict get $row launch] - [dict get $row capture]}]
  dict set row skew_cost [expr {[dict get $row skew] - [dict get $row crpr]}]
  dict set row data [expr {[dict get $row arrival] - [dict get $row launch]}]
  lappend rows $row
}

# insertion delay of clk at every register clock pin, late, sign-off derate
set insertion {}
foreach {option mark} {-rise_clock ^ -fall_clock v} {
  foreach pin [all_registers $option clk -clock_pins -edge_triggered] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set time [clock_arrival $pin $mark max]
    if {$time ne ""} {
      lappend insertion $time
    }
  }
}

# the same paths and pins without derate
unset_timing_derate
sta::worst_slack_cmd max
set launch_derated 0.0
set launch_nominal 0.0
set capture_derated 0.0
set capture_nominal 0.0
set index 0
foreach row $rows {
  if {![dict get $row clocked]} {
    incr index
    continue
  }
  set launch [clock_arrival [dict get $row launch_pin] [dict get $row launch_mark] max]
  set capture [clock_arrival [dict get $row capture_pin] [dict get $row capture_mark] min]
  set common 0.0
  set crpr 0.0
  if {[dict get $row common_pin] ne "none"} {
    set common [clock_arrival [dict get $row common_pin] [dict get $row launch_mark] max]
    set crpr [expr {$common - [clock_arrival [dict get $row common_pin] [dict get $row launch_mark] min]}]
  }
  set from [dict get $row launch_pin]
  if {[string first / [dict get $row start]] < 0} {
    set from [dict get $row start_pin]
  }
  set nominal [lindex [find_timing_paths -path_delay max -from $from -to [dict get $row end_pin] \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$nominal eq ""} {
    finish 0 "no path from [dict get $row start] to [dict get $row end] without derate"
  }
  set data [expr {[$nominal data_arrival_time] * 1e12 - $launch}]
  dict set row common_nominal $common
  dict set row cost_nominal [expr {$launch - $capture - $crpr}]
  dict set row clock_derate [expr {[dict get $row skew_cost] - [dict get $row cost_nominal]}]
  dict set row data_derate [expr {[dict get $row data] - $data}]
  dict set row slack_nominal [expr {[$nominal slack] * 1e12}]
  set rest [expr {[dict get $row slack_nominal] - [dict get $row slack] - [dict get $row clock_derate] \
    - [dict get $row data_derate]}]
  dict set row rest [expr {abs($rest) < 0.05 ? 0.0 : $rest}]
  lset rows $index $row
  set launch_derated [expr {$launch_derated + [dict get $row launch]}]
  set launch_nominal [expr {$launch_nominal + $launch}]
  set capture_derated [expr {$capture_derated + [dict get $row capture]}]
  set capture_nominal [expr {$capture_nominal + $capture}]
  incr index
}
if {$launch_nominal <= 0 || $capture_nominal <= 0} {
  finish 0 "no path of clk with a propagated clock on both sides"
}

# the clock paths hold cells and nets only, so their ratio shows the factor in force
set late_factor [expr {$launch_derated / $launch_nominal}]
set early_factor [expr {$capture_derated / $capture_nominal}]
puts [format "derate on the clock paths: late %.3f, early %.3f" $late_factor $early_factor]
puts [format "setup uncertainty from the worst path's required time: %.1f ps" $uncertainty]
if {abs($late_factor - 1.05) > 0.002 || abs($early_factor - 0.95) > 0.002} {
  finish 0 [format "derate in force is late %.3f early %.3f, not the sign-off 1.05 and 0.95" $late_factor $early_factor]
}

set columns {slack launch capture common_late crpr skew skew_cost cost_nominal clock_derate data_derate}
set header [format "%3s %7s %7s %7s %7s %6s %7s %7s %7s %7s %7s  %s" \
  # slack launch capture common crpr skew cost cost_0 clk_der data_der "startpoint -> endpoint"]
puts ""
puts "setup paths of clk in ps, with the latency at each register clock pin and the late arrival at the last shared pin."
puts "cost is skew less crpr, cost_0 the same without derate, clk_der and data_der what the derate adds on the clock"
puts "paths after the shared pin and on the data path."
puts $header
set index 0
foreach row $rows {
  incr index
  if {![dict get $row clocked]} {
    puts [format "%3d %7.1f %7s %7s %7s %7s %6s %7s %7s %7s %7s  %s -> %s" $index [dict get $row slack] \
      - - - - - - - - - [dict get $row start] [dict get $row end]]
    continue
  }
  set values [lmap column $columns {dict get $row $column}]
  puts [format "%3d %7.1f %7.1f %7.1f %7.1f %7.1f %6.1f %7.1f %7.1f %7.1f %7.1f  %s -> %s" $index {*}$values \
    [dict get $row start] [dict get $row end]]
}

# mean and least favourable value of each column
set worst_side {slack min launch max capture min common_late min crpr min skew max skew_cost max cost_nominal max \
  clock_derate max data_derate max}
set means {}
set worsts {}
foreach column $columns {
  set values {}
  foreach row $rows {
    if {[dict exists $row $column]} {
      lappend values [dict get $row $column]
    }
  }
  lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend worsts [tcl::mathfunc::[dict get $worst_side $column] {*}$values]
}
puts [format "%3s %7.1f %7.1f %7.1f %7.1f %7.1f %6.1f %7.1f %7.1f %7.1f %7.1f  %s" mean {*}$means \
  "over [llength $rows] paths"]
puts [format "%3s %7.1f %7.1f %7.1f %7.1f %7.1f %6.1f %7.1f %7.1f %7.1f %7.1f  %s" worst {*}$worsts \
  "least favourable"]

puts ""
puts "shared clock path in ps, with the cells after the shared pin on the launch and capture paths. slack_0 is the"
puts "slack of the same path without derate, and rest is slack_0 less slack, clk_der and data_der."
puts [format "%3s %7s %7s %7s %7s %8s %6s  %s" # common nominal crpr cells slack_0 rest "last shared pin"]
set index 0
foreach row $rows {
  incr index
  if {![dict get $row clocked]} continue
  set pin [dict get $row common_pin]
  puts [format "%3d %7.1f %7.1f %7.1f %7s %8.1f %6.1f  %s" $index [dict get $row common_late] \
    [dict get $row common_nominal] [dict get $row crpr] [dict get $row cells] [dict get $row slack_nominal] \
    [dict get $row rest] [expr {$pin eq "none" ? $pin : [get_full_name $pin]}]]
}

if {[llength $insertion] == 0} {
  finish 0 "no register clock pin of clk has a clock arrival"
}
set least [tcl::mathfunc::min {*}$insertion]
set most [tcl::mathfunc::max {*}$insertion]
set mean [expr {[tcl::mathop::+ {*}$insertion] / [llength $insertion]}]
puts ""
puts [format "clk insertion delay (late) over %d register clock pins: least %.1f, mean %.1f, most %.1f, skew %.1f ps" \
  [llength $insertion] $least $mean $most [expr {$most - $least}]]

set figure [format "%d paths, worst slack %.1f ps, mean skew cost %.1f, clock derate %.1f, data derate %.1f ps" \
  [llength $rows] [lindex $worsts 0] [lindex $means [lsearch $columns skew_cost]] \
  [lindex $means [lsearch $columns clock_derate]] [lindex $means [lsearch $columns data_derate]]]
append figure [format ", clk insertion %.1f to %.1f ps, skew %.1f ps (SS setup, parasitics %s)" $least $most \
  [expr {$most - $least}] $parasitics]
finish 1 $figure
