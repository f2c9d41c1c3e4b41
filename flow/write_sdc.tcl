source [file join [file dirname [info script]] setup.tcl]

# the hand-off SDC of one mode (SDC_FILE), with the port budgets resolved against the routed tree, so that the top
# reads plain commands without the project's helper; one mode a session
read_db $build/6_final.odb
read_corners
set_parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 1 $build/6_final_$::env(VIEW_MODE).sdc
puts "wrote the $::env(VIEW_MODE) SDC"
