set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set vt_flavors {L R SL}
set srams {fakeram_256x64 fakeram7_256x32}

proc read_views {} {
  global platform vt_flavors srams
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach sram $srams {
    read_lef $platform/lef/$sram.lef
  }
}

# SS and FF Liberty of every flavor; the SRAMs have one typical view for both
proc read_corners {} {
  global platform vt_flavors srams
  suppress_message STA 1212
  # the FF SIMPLE Liberty lacks a few XOR and half-adder arcs that the SS one has
  suppress_message STA 1111
  define_corners slow fast
  foreach {corner process} {slow SS fast FF} {
    foreach flavor $vt_flavors {
      set vt [string map {L LVT R RVT SL SLVT} $flavor]
      foreach group {AO INVBUF OA SIMPLE} {
        set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$stamp.lib.gz
      }
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach sram $srams {
      read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
    }
  }
}

proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  # M5 carries the clock trunk, so estimate clock wires at its resistance and not the stock 51 ohm/um
  set_wire_rc -clock -layer M5
  # signals stay on M2 to M7, and M8 and M9 are left to the top's supply
  set_routing_layers -signal M2-M7 -clock M4-M7
}

proc finish_stage {name} {
  global build
  write_db $build/$name.odb
  puts "wrote $build/$name.odb"
}

# the platform's dont-use list without the scan flops and clock gates, which the design instantiates
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
