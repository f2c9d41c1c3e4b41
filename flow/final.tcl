source [file join [file dirname [info script]] setup.tcl]

read_db $build/$::env(FINAL_IN).odb

# fill: plain fillers of each flavor, since each flavor fills its own implant, and no decap cells, since cells added
# after routing can break spacing to wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# the database and the DEF; flow/extract.tcl extracts them in a session of its own
finish_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

