proc fail {message} {
  puts "LIBARCS ERROR $message"
  exit 1
}

set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {CHECK_DESIGN CHECK_CORNER CHECK_SPEF} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set design $::env(CHECK_DESIGN)
set corner $::env(CHECK_CORNER)
set spef $::env(CHECK_SPEF)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$root/flow/fde_func.sdc"}]
if {$corner ni {SS FF}} { fail "unknown corner $corner" }
foreach file [list $design $spef $sdc] {
  if {![file exists $file]} { fail "no file $file" }
}
# flow/setup.tcl reads both, though the check needs only its platform and library lists
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) [file dirname $design] }
source $root/flow/setup.tcl

# the corner as flow/views.tcl times it
if {[catch {
  read_db $design
  suppress_message STA 1212
  suppress_message STA 1111
  foreach flavor $vt_flavors {
    set vt [string map {L LVT R RVT SL SLVT} $flavor]
    foreach group {AO INVBUF OA SIMPLE} {
      set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach sram $srams {
    read_liberty $platform/lib/NLDM/$sram.lib
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  set_drive 0 [all_inputs]
  # write_timing_model sets the SDC's derates aside while it writes the model and counts no clock uncertainty in
  # its arcs, so both are taken out here as well
  unset_timing_derate
  set_clock_uncertainty 0 [all_clocks]
  # clk and clk_reg share no period, which every query would report
  suppress_message STA 1010
} message]} {
  fail "cannot load the design: [lindex [split $message \n] 0]"
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# clock and edge of a data path, from its tag
proc launch {path} {
  if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
    fail "no launching clock in path tag [$path tag]"
  }
  return [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
}

proc edge_name {clock_edge} {
  return [expr {[$clock_edge transition] eq "^" ? "rise" : "fall"}]
}

# input arcs: the port's arrival plus its worst setup slack (or less its worst hold slack) is the latest (earliest)
# arrival that still meets every check, and the arc is its distance from the capture edge. An end under
# set_max_delay takes the bound, as the block times it, in place of the edge.
proc input_arcs {pin name} {
  set worst {}
  foreach transition {rise fall} {
    foreach path_end [find_timing_paths -${transition}_from $pin -path_delay min_max -group_path_count 100 \
                        -endpoint_path_count 1] {
      if {[$path_end is_output_delay]} { fail "$name reaches output [get_full_name [$path_end pin]] through logic" }
      set start [[$path_end path] start_path]
      if {[get_full_name [$start pin]] ne $name} { fail "a path from $name starts at [get_full_name [$start pin]]" }
      set setup [expr {[$path_end min_max] eq "max"}]
      set clock_edge [$path_end target_clk_edge]
      if {$clock_edge eq "NULL"} { fail "a path from $name ends at [get_full_name [$path_end pin]] with no clock" }
      set clock [get_name [$clock_edge clock]]
      set edge [edge_name $clock_edge]
      set arrival [ps [$start arrival]]
      set slack [ps [$path_end slack]]
      set margin [ps [$path_end margin]]
      if {[$path_end is_path_delay]} {
        set capture [expr {[ps [$path_end data_required_time]] + ($setup ? $margin : -$margin)}]
        set kind bound
      } else {
        lassign [launch $start] source source_edge
        if {$source ne $clock || $source_edge ne "rise" || $edge ne "rise"} {
          fail "$name is launched by $source $source_edge and captured by $clock $edge"
        }
        set capture [expr {[ps [$clock_edge time]] + ($setup ? [ps [[$clock_edge clock] period]] : 0)}]
        set kind edge
      }
      set value [expr {$setup ? $capture - ($arrival + $slack) : ($arrival - $slack) - $capture}]
      set key [list [expr {$setup ? "setup" : "hold"}] $transition $clock $edge]
      if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $value $kind [get_full_name [$path_end pin]]]
      }
    }
  }
  dict for {key entry} $worst {
    lassign $entry value kind endpoint
    puts [format "LIBARCS check %s %s %s %s %s %.3f %s %s" $name {*}$key $value $kind $endpoint]
  }
}

# output arcs: the latest arrival at the port after its launching clock edge, at the SDC's load
proc output_arcs {pin name} {
  set port [$pin port]
  set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
  set latest {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      lassign [launch $path] clock edge
      set value [expr {[ps [$path arrival]] - [ps [[sta::find_clock $clock] time $edge]]}]
      set key [list $transition $clock $edge]
      if {![dict exists $latest $key] || $value > [dict get $latest $key]} {
        dict set latest $key $value
      }
    }
    $paths finish
  }
  dict for {key value} $latest {
    puts [format "LIBARCS output %s %s %s %s %.3f %.4f" $name {*}$key $value $load]
  }
}

sta::worst_slack_cmd max
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    puts "LIBARCS port $name supply"
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { fail "port $name is not in the timing network" }
  if {[$bterm getIoType] eq "OUTPUT"} {
    puts "LIBARCS port $name output"
    output_arcs $pin $name
  } elseif {[$bterm getIoType] ne "INPUT"} {
    fail "port $name is [$bterm getIoType]"
  } elseif {[sta::is_clock_src $pin]} {
    puts "LIBARCS port $name clock"
  } else {
    puts "LIBARCS port $name input"
    input_arcs $pin $name
  }
}
puts "LIBARCS done"
