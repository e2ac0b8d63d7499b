source flow/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ROWS AND SRAM ROW
# M5 and M6 straps cover the rows and the SRAM row, where the M5 straps take
# the SRAMs' M4 supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
# The rails are doubled on M2, as in the lane, because V1 cuts of an M1 to M5
# stack without an M2 end-cap break the V1 corner spacing (V1.S.3).
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(TOP_M5_PITCH) -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# UPPER MESH
# V6 and V8 cuts need wider spacing than the generator's default arrays give.
set mesh_spacing [expr {$::env(TOP_MESH_PITCH) / 2 - $::env(TOP_MESH_WIDTH)}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch $::env(TOP_M7_PITCH) -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width $::env(TOP_MESH_WIDTH) -spacing $mesh_spacing -pitch $::env(TOP_MESH_PITCH) -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $::env(TOP_MESH_WIDTH) -spacing $mesh_spacing -pitch $::env(TOP_MESH_PITCH) -offset 4.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# LANES
# The M7 and M9 straps of the top run on over the lanes, where M7 meets the
# lanes' M6 supply pins, and M8 straps over each lane join them.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells trg_lane -grid_over_boundary
add_pdn_stripe -grid lane -layer M8 -width $::env(TOP_MESH_WIDTH) -spacing $mesh_spacing -pitch $::env(TOP_MESH_PITCH) -offset 4.0
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lane -layers {M7 M8}
add_pdn_connect -grid lane -layers {M8 M9} -cut_pitch 0.114
pdngen

# SUPPLY PINS
# The generator makes pins of every grid layer at the die edge. Only the M9
# straps stay pins, because the top is fed from its bumps on M9.
set m9 [$tech findLayer M9]
foreach name {VDD VSS} {
    set term [$block findBTerm $name]
    set boxes {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $m9} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $term]
    $pin setPlacementStatus FIRM
    foreach box $boxes {
        odb::dbBox_create $pin $m9 {*}$box
    }
}

write_db $::env(OUTPUT)
