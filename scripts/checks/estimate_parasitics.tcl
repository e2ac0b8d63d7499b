source flow/load.tcl

# Until the routed SPEF exists, flat timing reads wire estimates from the placement.
estimate_parasitics -placement -spef_file $::env(OUTPUT)
