source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing_session.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] flavor_swap.tcl]

# Clock buffers of the routed tree swapped one flavor toward the registers' mean, in a session of its own. The same
# session's hold figures cannot be trusted after the swaps: on trial 10's database one session read +5.3 ps after
# these and the timing swaps, where a new session on the written database read -0.3 ps on est_data inputs whose
# leaf had been slowed.
read_db $build/5_3_route.odb
load_timing
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_route.spef
}

# A band of 12 ps on each side of the mean keeps the registers inside the stage budget's 35 ps, with room for the
# spread within one leaf.
balance_clock_flavors clk 12

finish_stage 5_4_clock
