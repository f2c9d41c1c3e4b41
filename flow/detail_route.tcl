source [file join [file dirname [info script]] setup.tcl]

read_db $build/5_2_grt_shift.odb
if {![grt::have_routes]} { error "the database holds no global routes" }

detailed_route \
  -output_drc $build/5_3_route_drc.rpt \
  -output_maze $build/5_3_route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

# ASAP7's technology LEF has no antenna rules; the check still runs and its report is kept
check_antennas -report_file $build/5_3_route_antennas.rpt
if {![design_is_routed]} { error "unrouted nets remain" }

finish_stage 5_3_route
