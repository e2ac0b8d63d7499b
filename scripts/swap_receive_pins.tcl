read_db $::env(INPUT)
set block [ord::get_db_block]

# Two receive pins trade places, as a bad input for the floorplan check.
set places {}
foreach name {rx_data[0] rx_data[1]} {
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    lappend places [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBPin_destroy $pin
}
foreach name {rx_data[1] rx_data[0]} place $places {
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $pin {*}$place
    $pin setPlacementStatus FIRM
}
if {[string match *.def $::env(OUTPUT)]} {
    write_def $::env(OUTPUT)
} else {
    write_db $::env(OUTPUT)
}
