# The router's own loop: repair on extracted wires, route the edits, extract
# again, and undo a round that made things worse. Setup repair keeps the
# threshold flavours, so that RVT serves hold alone.
unset_dont_use $::env(LAYOUT_DONT_USE)
set_dont_use $::env(HOLD_DONT_USE)
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    unset_dont_use $::env(HOLD_DELAY_CELLS)
}
repair_routed_timing -rounds 4 -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -repair_args -skip_vt_swap \
    -hold_args [list -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) {*}$::env(HOLD_REPAIR_OPTIONS)]
