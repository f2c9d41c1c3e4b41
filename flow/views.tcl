source [file join [file dirname [info script]] setup.tcl]

# Hand-off views of the routed block at one corner (VIEW_CORNER = SS or FF), in a session of its own: with both
# corners loaded the fast view would take the slow clock-to-output ('signoff help closing'). The abstract LEF and the
# netlist are written with the SS view.
set corner $::env(VIEW_CORNER)
read_db $build/6_final.odb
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
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef
# the SDC's driving cell would be counted into every arc of the model; a zero drive resistance takes its place, so
# that the top's own drivers are counted once
set_drive 0 [all_inputs]
write_timing_model -library_name fde_$corner -cell_name fde $build/6_final_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/6_final.lef
}
puts "wrote the $corner views"
