# STAGE REPORTS
set prefix $::env(REPORTS)/$::env(STAGE)
set corners [lmap corner [sta::corners] {$corner name}]
set summary [open ${prefix}_summary.txt w]
foreach corner $corners {
    puts $summary [format "setup_wns_ps_%s %.1f" $corner [worst_slack -max -corner $corner]]
    puts $summary [format "setup_tns_ps_%s %.1f" $corner [total_negative_slack -max -corner $corner]]
    puts $summary [format "hold_wns_ps_%s %.1f" $corner [worst_slack -min -corner $corner]]
    puts $summary [format "hold_tns_ps_%s %.1f" $corner [total_negative_slack -min -corner $corner]]
}

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
    -corner [lindex $corners 0] > ${prefix}_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
    -corner [lindex $corners end] > ${prefix}_hold_paths.rpt
report_clock_skew -digits 1 > ${prefix}_skew.rpt
report_clock_skew -hold -digits 1 >> ${prefix}_skew.rpt

report_clock_latency -digits 1 > ${prefix}_latency.rpt

set cell_area 0.0
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    dict incr counts cells
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr counts cells_$flavour
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $summary [format "cell_area_um2 %.1f" $cell_area]
dict for {key value} $counts {
    puts $summary "$key $value"
}

# RECEIVE BAND
if {[info exists ::env(RX_CLOCK_PORT)]} {
    source flow/receive_band.tcl
    puts $summary [format "rx_spread_ps %.1f" [report_receive_band]]
}
close $summary
puts [exec cat ${prefix}_summary.txt]
