source flow/load.tcl

# ROUTED REPAIR
# The last setup and hold misses are mended on extracted wires of the routed
# database, and only the changed nets are routed again.
source $::env(ROUTED_REPAIR)
check_placement
global_connect

set base [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $base.def

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $base.spef
read_spef $base.spef
source flow/report_stage.tcl
set markers [detailed_route -check_only -output_drc $::env(REPORTS)/$::env(STAGE)_drc.rpt]
