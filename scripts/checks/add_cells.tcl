read_db $::env(INPUT)
set block [ord::get_db_block]

# A bad input for the utilization check: unplaced decap cells that add a
# quarter of the core area to the cell area.
set master [[ord::get_db] findMaster DECAPx10_ASAP7_75t_L]
set core [$block getCoreArea]
set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
set count [expr {int(ceil(0.25 * [$core dx] * [$core dy] / $cell_area))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master "added_decap_$index"
}
puts "add_cells: $count DECAPx10 cells added"
write_db $::env(OUTPUT)
