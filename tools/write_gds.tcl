read_db $::env(INPUT)
write_gds -tech $::env(KLAYOUT_TECH) -cells $::env(CELL_GDS) -allow_empty $::env(GDS_ALLOW_EMPTY) $::env(OUTPUT)
