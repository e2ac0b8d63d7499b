# The router's own loop for the 1.1 GHz grade: as the routed repair of 1.1,
# but setup repair may swap cells to SLVT, and the clocks of late registers
# may move a little at the leaves.
unset_dont_use $::env(LAYOUT_DONT_USE)
set_dont_use $::env(HOLD_DONT_USE)
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    unset_dont_use $::env(HOLD_DELAY_CELLS)
}
repair_routed_timing -rounds 6 -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -all_gains \
    -hold_args [list -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) {*}$::env(HOLD_REPAIR_OPTIONS)]
