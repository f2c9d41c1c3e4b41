source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing_session.tcl]

# extraction of a routed database with the platform's rules, in a session of its own, so that the database is never
# written after extract_parasitics has dropped the router's patches. STAGE_IN names the database.
read_db $build/$::env(STAGE_IN).odb
load_timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(STAGE_IN).spef
puts "extracted $::env(STAGE_IN)"

# The figures below are timed on the written SPEF at both corners, as the later stages and sign-off read it. Timed
# straight after extract_parasitics, trial 12's hand-off database read +44.8 ps of setup and -53.8 ps of hold, where
# sign-off read +3.7 and +8.0.
foreach corner {slow fast} {
  read_spef -corner $corner $build/$::env(STAGE_IN).spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $build/$::env(STAGE_IN)_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $build/$::env(STAGE_IN)_hold_paths.rpt
