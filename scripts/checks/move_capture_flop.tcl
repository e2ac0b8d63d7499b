source flow/load.tcl
source flow/receive_band.tcl

# A bad input for the band check: the capture flop of rx_data[5] 10 um north
# of its spot, and that of rx_data[12] of another size.
set bits [receive_bits]
set moved [lindex [lindex $bits 5] 3]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation $x [expr {$y + 10 * $dbu}]
set resized [lindex [lindex $bits 12] 3]
$resized setDoNotTouch 0
$resized swapMaster [[ord::get_db] findMaster SDFHx2_ASAP7_75t_L]
puts "move_capture_flop: [$moved getName] moved, [$resized getName] resized"

estimate_parasitics -placement
report_receive_band
