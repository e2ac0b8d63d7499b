source flow/load.tcl

# FINAL DATABASE
# The routed ECO database already holds its fillers.
check_placement
global_connect

set base [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $base.def
write_verilog $base.v

# FINAL REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $base.spef
read_spef $base.spef
source flow/report_stage.tcl
check_antennas -report_file $::env(REPORTS)/$::env(STAGE)_antennas.rpt
