source [file join [file dirname [info script]] setup.tcl]

read_db $build/5_4_eco.odb

# fill: plain fillers only, since decap cells added after routing can break spacing to wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

# the database and the DEF; flow/extract.tcl extracts them in a session of its own
finish_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

