read_db $::env(INPUT)

# ABSTRACT
# The top is placed in no parent, so every layer in use is blocked whole.
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
