# Clock tree figures at one corner: insertion delay and skew of every clock's registers, and the clock arrival of
# each port register against its clock's mean. Run by checks/clock_tree.py, one session a corner.
# CHECK_DESIGN: a database with a built tree. CHECK_CORNER: SS, TT or FF. CHECK_SDC: the functional SDC by default.
# CHECK_SPEF: parasitics to read. Without it a routed database is extracted with the platform's rules, and an
# unrouted one is timed on placement estimates.

proc fail {message} {
  puts "CLOCKTREE ERROR $message"
  exit 1
}

set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
foreach name {CHECK_DESIGN CHECK_CORNER} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set design $::env(CHECK_DESIGN)
set corner $::env(CHECK_CORNER)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$root/flow/fde_func.sdc"}]
if {$corner ni {SS TT FF}} { fail "unknown corner $corner" }
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
foreach file [concat [list $design $sdc] [expr {$spef ne "" ? [list $spef] : {}}]] {
  if {![file exists $file]} { fail "no file $file" }
}

if {[catch {
  read_db $design
  suppress_message STA 1212
  suppress_message STA 1111
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach lib [glob $platform/lib/NLDM/fakeram*.lib] { read_liberty $lib }
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
  }
  if {$spef ne ""} {
    # the hand-off SPEF; extraction in this session read about 100 ps less insertion than the SPEF on trial 4's
    # routed block, and the SPEF agrees with sign-off's slack
    read_spef $spef
    set parasitics [file tail $spef]
  } elseif {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set parasitics extracted
  } else {
    estimate_parasitics -placement
    set parasitics placement
  }
} message]} {
  fail "cannot load the design: [lindex [split $message \n] 0]"
}

# latency of the rising clock edge at a register's clock pin, midway between the earliest and the latest arrival, in ps
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set values {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![string match "*(clock prop)*" [$path tag]]} continue
      lappend values [$path arrival]
    }
    $paths finish
  }
  if {[llength $values] == 0} { return "" }
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 * 1e12}]
}

proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} { return "" }
  return [get_name [lindex $clocks 0]]
}

sta::worst_slack_cmd max
set register_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} continue
  set clock [clock_of $pin]
  if {$clock eq ""} continue
  set value [latency $pin]
  if {$value eq ""} { fail "no clock arrival at [get_full_name $pin]" }
  dict lappend register_pins $clock [list [get_full_name $pin] $value]
}
if {[dict size $register_pins] == 0} { fail "no clocked register found" }

set means {}
dict for {clock entries} $register_pins {
  set values [lmap entry $entries {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock $mean
  puts [format "CLOCKTREE clock %s corner %s registers %d min %.1f mean %.1f max %.1f skew %.1f parasitics %s" \
    $clock $::corner [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $::parasitics]
}

# port registers: the registers that a clocked input reaches first, and those that drive a clocked output. Clocks,
# resets and the mode ports are left out.
set skip {clk clk_reg rst_n rst_reg_n scan_en test_mode}
# registers and macros end the search; every other cell passes it on, so that inputs which meet logic ahead of their
# first register (eng_bin_first, for one) are covered too
proc is_register {inst} {
  return [expr {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]}]
}
proc is_repeater {inst} {
  return [expr {![is_register $inst] && ![string match ICG* [[$inst getMaster] getName]]}]
}
proc clock_pin_name {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
  error "[$inst getName] has no clock pin"
}
# the registers met from a port's net: forward from an input through the loads, or back from an output through the
# drivers
proc registers_from_port {bterm} {
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set frontier [list [$bterm getNet]]
  set seen {}
  set found {}
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          lappend found [clock_pin_name $inst]
        } elseif {[is_repeater $inst] && ![dict exists $seen [$inst getName]]} {
          dict set seen [$inst getName] 1
          foreach other [$inst getITerms] {
            if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

set port_registers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {$name in $skip || [$bterm getSigType] in {POWER GROUND}} continue
  set found [registers_from_port $bterm]
  if {[llength $found] == 0} { fail "port $name reaches no register" }
  foreach pin $found { dict set port_registers $pin $name }
}
if {[dict size $port_registers] == 0} { fail "no port register found" }

dict for {pin_name port} $port_registers {
  set pin [get_pins $pin_name]
  set clock [clock_of $pin]
  if {$clock eq "" || ![dict exists $means $clock]} { fail "port register $pin_name of $port has no clock" }
  set value [latency $pin]
  if {$value eq ""} { fail "no clock arrival at $pin_name" }
  puts [format "CLOCKTREE port %s register %s clock %s corner %s latency %.1f offset %.1f" \
    $port $pin_name $clock $corner $value [expr {$value - [dict get $means $clock]}]]
}
puts "CLOCKTREE done"
