# Timing in a session on a database with a built tree: both corners, the platform's wire estimates, the functional SDC
# read with the tree marked as built (so that port budgets follow it), and propagated clocks.
proc ::load_timing {} {
  global dont_use_cells
  read_corners
  set_parasitics
  set_dont_use $dont_use_cells
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
