source flow/load.tcl

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement
global_connect

# OUTPUTS
set base [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $base.def
write_verilog $base.v
