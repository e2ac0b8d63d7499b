set readback_mode $::env(SIGNOFF_MODE)
set readback_corner $::env(CORNER)

# VIEWS
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEF) $::env(LANE_LEF)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design trg_top

# CONSTRAINTS AND PARASITICS
read_sdc $::env(SDC_FILE)
read_spef $::env(TOP_SPEF)
report_parasitic_annotation -report_unannotated > $::env(DETAILS).unannotated
set unannotated [open $::env(DETAILS).unannotated]
regexp {Found (\d+) unannotated drivers} [read $unannotated] -> unannotated_count
close $unannotated
puts "NOTE $readback_mode $readback_corner $unannotated_count drivers without parasitics"

# WORST SLACK
# One path per group is found, sorted by slack, so the first is the worst
# of the design.
foreach {side delay} {setup max hold min} {
    set slack [worst_slack -$delay]
    if {abs($slack) > 1e6} {
        error "read-back timing: no $side path in the design"
    }
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    set endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]
    puts [format "SLACK %s %s %s %.2f ps %s" $readback_mode $readback_corner $side $slack $endpoint]
}
puts "read-back timing $readback_mode $readback_corner: done"
