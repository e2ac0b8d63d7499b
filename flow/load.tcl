# LIBRARIES AND DESIGN
if {[string match *.odb $::env(INPUT)]} {
    read_db $::env(INPUT)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}
# From the clock tree on, setup and hold are repaired at the slow and the fast
# corner together.
if {[info exists ::env(FAST_LIB_FILES)]} {
    define_corners slow fast
    foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}
if {[string match *.v $::env(INPUT)]} {
    read_verilog $::env(INPUT)
    link_design $::env(DESIGN)
}

# CONSTRAINTS AND WIRES
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
# A session that writes constraints for delivery reads the delivered wires
# first, so that the port budgets' reference pins are chosen on extracted
# wires, as sign-off chooses them.
if {[info exists ::env(LOAD_SPEF)]} {
    read_spef $::env(LOAD_SPEF)
}
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)
set_dont_use $::env(LAYOUT_DONT_USE)
if {[string match *.odb $::env(INPUT)]} {
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

# The clock trees run on M5 and above, whose resistance is about a third of
# the platform's clock estimate.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
