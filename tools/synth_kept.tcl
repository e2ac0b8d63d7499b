# The count of cells by unit keeps the borders of the units in KEEP_UNITS, so
# that nothing is optimized across them, and synthesizes as the flow does.
set_keep_hierarchy -ports {*}$::env(KEEP_UNITS)
source [file join [file dirname [info script]] synth.tcl]
