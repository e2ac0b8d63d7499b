source flow/load.tcl

# TIMING MODEL
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $::env(OUTPUT)
