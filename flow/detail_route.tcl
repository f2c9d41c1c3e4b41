source [file join [file dirname [info script]] setup.tcl]

read_db $build/5_2_grt_shift.odb
if {![grt::have_routes]} { error "the database holds no global routes" }

detailed_route \
  -output_drc $build/5_3_route_drc.rpt \
  -output_maze $build/5_3_route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

# no check_antennas: after trial 4's route it ran for 27 minutes on its last net without finishing, with the routed
# database still unwritten. ASAP7's technology LEF has no antenna rules, and sign-off judges antennas on the GDS.
if {![design_is_routed]} { error "unrouted nets remain" }

finish_stage 5_3_route
