source flow/load.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Hold waits for the clock tree, so only setup is repaired here.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
global_connect

write_db $::env(OUTPUT)
