source flow/load.tcl

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement
global_connect

# RECEIVE BAND
if {[info exists ::env(RX_CLOCK_PORT)]} {
    source flow/receive_band.tcl
    estimate_parasitics -placement
    report_receive_band
}

# OUTPUTS
set base [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $base.def
write_verilog $base.v
