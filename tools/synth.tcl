set design $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# The standard cells come first because the first library sets the units.
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef $::env(TECH_LEF)
read_lef {*}$::env(CELL_LEFS)

# DESIGN
foreach box $::env(BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $design {*}$::env(RTL_FILES)

# Registers are paired by name with the RTL in the equivalence and sign-off
# checks, so none may be merged, dropped or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

# SYNTHESIS
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cells.rpt
write_netlist $out_dir/1_synth.v
