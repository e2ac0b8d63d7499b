read_db $::env(INPUT)
set block [ord::get_db_block]

# A spare tie cell goes into the row of the capture flops just above the
# delay cells, as a bad input for the floorplan check.
set spare [$block findInst $::env(SPARE_PREFIX)00_tie]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$spare setPlacementStatus PLACED
$spare setLocation [lindex [$spare getLocation] 0] [expr {[$core yMin] + $row_height}]
$spare setPlacementStatus FIRM
write_db $::env(OUTPUT)
