source flow/load.tcl

# TIMING MODEL
# Extracted wires and the propagated tree, so that the clock arcs carry the
# lane's own insertion delay.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(OUTPUT)].spef
write_spef $spef
read_spef $spef
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $::env(OUTPUT)
