source flow/load.tcl

# GLOBAL ROUTE
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
set congestion $::env(REPORTS)/$::env(STAGE)_congestion.rpt
global_route -congestion_report_file $congestion -congestion_iterations 100 -allow_congestion -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(LAYOUT_DONT_USE)
set_dont_use $::env(HOLD_DONT_USE)
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    unset_dont_use $::env(HOLD_DELAY_CELLS)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement
global_connect

# ANTENNAS
# The kit has no antenna rules, so this only confirms that nothing is found.
check_antennas -report_file $::env(REPORTS)/$::env(STAGE)_antennas.rpt

write_db $::env(OUTPUT)
estimate_parasitics -global_routing
source flow/report_stage.tcl

# The router writes the congestion report only where gcell edges overflow.
set overflow 0
if {[file exists $congestion]} {
    set overflow [llength [lsearch -all [split [exec cat $congestion] \n] "violation type*"]]
}
set summary [open $::env(REPORTS)/$::env(STAGE)_summary.txt a]
puts $summary "overflow_edges $overflow"
close $summary
