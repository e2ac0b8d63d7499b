source flow/load.tcl

# ENTRY CHECK
# Detailed routing starts only from a global route without overflow, or with
# the few overflowing edges that a level allows, and with setup and hold
# nearly met at both corners.
set entry [dict create {*}[exec cat $::env(REPORTS)/5_grt_summary.txt]]
set refused {}
if {[dict get $entry overflow_edges] > $::env(ROUTE_ENTRY_OVERFLOW)} {
    lappend refused "[dict get $entry overflow_edges] gcell edges overflow"
}
foreach corner {slow fast} {
    if {[dict get $entry setup_wns_ps_$corner] < $::env(ROUTE_ENTRY_SETUP_WNS)} {
        lappend refused "setup at $corner [dict get $entry setup_wns_ps_$corner] ps"
    }
    if {[dict get $entry hold_wns_ps_$corner] < $::env(ROUTE_ENTRY_HOLD_WNS)} {
        lappend refused "hold at $corner [dict get $entry hold_wns_ps_$corner] ps"
    }
}
if {[llength $refused] > 0} {
    error "detailed routing refused: [join $refused {, }]"
}

# DETAILED ROUTE
set drc_report $::env(REPORTS)/$::env(STAGE)_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS)/$::env(STAGE)_antennas.rpt

set base [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $base.def

# Extraction drops the router's patches, so it comes after the database is
# written. A route with shorts cannot be extracted, and is then timed on
# estimates.
if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
    puts "extraction failed, timing on estimates: $message"
    estimate_parasitics -placement
} else {
    write_spef $base.spef
    read_spef $base.spef
}
source flow/report_stage.tcl
set summary [open $::env(REPORTS)/$::env(STAGE)_summary.txt a]
set markers 0
if {[file exists $drc_report]} {
    set markers [llength [lsearch -all [split [exec cat $drc_report] \n] "*violation type*"]]
}
puts $summary "router_violations $markers"
close $summary
