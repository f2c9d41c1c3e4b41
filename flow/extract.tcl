source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing_session.tcl]

# extraction of a routed database with the platform's rules, in a session of its own, so that the database is never
# written after extract_parasitics has dropped the router's patches. STAGE_IN names the database.
read_db $build/$::env(STAGE_IN).odb
load_timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(STAGE_IN).spef
puts "extracted $::env(STAGE_IN)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $build/$::env(STAGE_IN)_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $build/$::env(STAGE_IN)_hold_paths.rpt
