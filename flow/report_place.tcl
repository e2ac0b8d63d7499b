source flow/load.tcl
estimate_parasitics -placement
set reports $::env(REPORTS)

# TIMING
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/3_place_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold_paths.rpt
check_setup -verbose > $reports/3_place_check_setup.rpt
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]

# CELLS
set counts {}
set cell_area 0.0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    if {[string match TAPCELL* [$master getName]]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr counts $flavour
    if {[$master isSequential]} {
        dict incr counts [expr {[string match SDFH* [$master getName]] ? "scan_flops" : "other_flops"}]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $reports/3_place_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary [format "hold_wns_ps %.1f" $hold_wns]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "core_area_um2 %.1f" $core_area]
dict for {key value} $counts {
    puts $summary "$key $value"
}
foreach flavour {L R SL} {
    if {[dict exists $counts $flavour]} {
        puts $summary [format "share_%s_pct %.1f" $flavour [expr {100.0 * [dict get $counts $flavour] / [dict get $counts cells]}]]
    }
}
close $summary

report_worst_slack -max -digits 1 > $reports/3_place_timing.rpt
report_tns -digits 1 >> $reports/3_place_timing.rpt
report_worst_slack -min -digits 1 >> $reports/3_place_timing.rpt
report_design_area >> $reports/3_place_timing.rpt
