source flow/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND M5 STRAPS
define_pdn_grid -name lane -voltage_domains CORE
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(LANE_M5_PITCH) -offset 0.3
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
pdngen

# M6 STRAPS AND PINS
# The M6 straps are drawn here, not by the grid generator, because they must be
# single-track wires on the lane's own tracks (VDD on the first and VSS on the
# second track of every sixth group of three) and the generator builds no via
# onto a wire that narrow. The third track of each group stays free for the top.
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via56 [$tech findVia VIA56]
set m6_half [expr {[$m6 getWidth] / 2}]
set core [$block getCoreArea]
set tracks [[$block findTrackGrid $m6] getGridY]
set strap_groups 6

foreach net_name {VDD VSS} track_in_group {0 1} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set m5_straps {}
    set m5_low [$core yMax]
    set m5_high [$core yMin]
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m5} {
            lappend m5_straps [list [$box xMin] [$box xMax]]
            set m5_low [expr {min($m5_low, [$box yMin])}]
            set m5_high [expr {max($m5_high, [$box yMax])}]
        }
    }

    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $net_name]
    }
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    # Two V5 cuts at the least cut spacing fit under each 0.12 um M5 strap.
    set pin [odb::dbBPin_create $term]
    $pin setPlacementStatus FIRM

    # An M6 strap stands only where its vias land on the M5 straps. At some
    # core heights the generator ends the M5 straps below the last M6 track of
    # a group, and vias there would be left unconnected.
    set index 0
    foreach y $tracks {
        set group [expr {$index / 3}]
        if {$index % 3 == $track_in_group && $group % $strap_groups == 0
                && $y - $m6_half >= [$core yMin] && $y + $m6_half <= [$core yMax]
                && $y >= $m5_low && $y <= $m5_high} {
            odb::dbSBox_create $swire $m6 [$core xMin] [expr {$y - $m6_half}] [$core xMax] [expr {$y + $m6_half}] STRIPE
            odb::dbBox_create $pin $m6 [$core xMin] [expr {$y - $m6_half}] [$core xMax] [expr {$y + $m6_half}]
            foreach strap $m5_straps {
                set middle [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
                foreach shift {-0.029 0.029} {
                    odb::dbSBox_create $swire $via56 [expr {$middle + round($shift * $dbu)}] $y STRIPE
                }
            }
        }
        incr index
    }
}

# M5 STRAP ENDS
# The M5 enclosure of a V5 via on the last M6 strap reaches 2 nm past the M5
# strap end, and M5 allows rectangles only, so each end is drawn out to cover it.
foreach net_name {VDD VSS} {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set straps {}
    set vias {}
    foreach box [$swire getWires] {
        if {[$box isVia]} {
            lappend vias $box
        } elseif {[$box getTechLayer] eq $m5} {
            lappend straps $box
        }
    }
    foreach strap $straps {
        set low [$strap yMin]
        set high [$strap yMax]
        foreach via $vias {
            if {[$via xMin] < [$strap xMax] && [$via xMax] > [$strap xMin]
                    && [$via yMax] >= [$strap yMin] && [$via yMin] <= [$strap yMax]} {
                set low [expr {min($low, [$via yMin])}]
                set high [expr {max($high, [$via yMax])}]
            }
        }
        if {$high > [$strap yMax]} {
            odb::dbSBox_create $swire $m5 [$strap xMin] [$strap yMin] [$strap xMax] $high STRIPE
        }
        if {$low < [$strap yMin]} {
            odb::dbSBox_create $swire $m5 [$strap xMin] $low [$strap xMax] [$strap yMax] STRIPE
        }
    }
}

write_db $::env(OUTPUT)
