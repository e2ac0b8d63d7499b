source flow/load.tcl

# CONSTRAINTS OF ONE MODE
# The port budgets are written against the reference pins that this session
# chose on the built trees, so the file sources no helper procedures.
write_sdc -digits 4 $::env(OUTPUT)
