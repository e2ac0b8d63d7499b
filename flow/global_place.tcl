source flow/load.tcl

# RECEIVE DELAY CELLS
# Every rx data and valid bit gets the same HB delay cell between pin and
# capture flop, for hold at the slow corner against the rx_clk insertion. The
# platform bars the HB cells, so they are put in here by name and kept.
set rx_ports {}
foreach term [$block getBTerms] {
    if {[regexp {^rx_(data\[\d+\]|valid)$} [$term getName]]} {
        lappend rx_ports $term
    }
}
set delay_cells {}
foreach term $rx_ports {
    set name [string map {[ _ ] {}} [$term getName]]
    lappend delay_cells [insert_buffer -net [[$term getNet] getName] -buffer_cell $::env(RX_DELAY_CELL) \
        -buffer_name rx_delay_$name -net_name rx_delayed_$name]
}
if {[llength $delay_cells] > 0} {
    set_dont_touch $delay_cells
}
puts "receive delay cells: [llength $delay_cells]"

# TEST CLOCK MUXES
# Each test clock mux stands at the pin of its functional clock, so that the
# tree starts there. Left to placement, the receive clock's mux went to the
# north edge next to scan_clk, which sent rx_clk across the lane and back.
source flow/receive_band.tcl
collect_fixed_spots
set muxes {}
set scan_net [[$block findBTerm scan_clk] getNet]
foreach mux [lsort -unique [lmap load [$scan_net getITerms] {$load getInst}]] {
    if {[[$mux getMaster] isSequential]} {
        continue
    }
    set term ""
    foreach input [$mux getITerms] {
        set net [$input getNet]
        if {![$input isInputSignal] || $net eq "NULL" || $net eq $scan_net} {
            continue
        }
        foreach port [$net getBTerms] {
            if {[llength [get_clocks -quiet [$port getName]]] > 0} {
                set term $port
            }
        }
        # The select inverter is kept with its mux.
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match INV* [[[$driver getInst] getMaster] getName]]} {
                lappend muxes [get_cells [[$driver getInst] getName]]
            }
        }
    }
    if {$term eq ""} {
        error "[$mux getName] takes scan_clk but no functional clock"
    }
    lassign [$term getFirstPinLocation] found pin_x pin_y
    place_firm $mux [expr {$pin_x - [[$mux getMaster] getWidth] / 2}] $pin_y
    lappend muxes [get_cells [$mux getName]]
    puts [format "clock mux %s (%s) of %s at (%.3f, %.3f)" [$mux getName] [[$mux getMaster] getName] [$term getName] \
        {*}[lmap value [$mux getLocation] {expr {double($value) / $dbu}}]]
}
if {[llength $muxes] > 0} {
    set_dont_touch $muxes
}

# CAPTURE BAND
# Each delay cell stands in the bottom row over its pin, and each capture flop
# over its pin in one of the four rows above, in turn, all of one type and
# fixed. The nets between pin and flop get no buffer, so that every bit has the
# same cells and nearly the same wires. The flops are kept from resizing only
# after the scan chains are stitched, since a kept cell takes no new connection.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]
set band_nets {}
set capture_master [[ord::get_db] findMaster $::env(RX_CAPTURE_FLOP)]
set index 0
foreach bit [receive_bits] {
    lassign $bit pin_x term cell flop
    if {$flop eq ""} {
        error "[$term getName] does not reach its capture flop through its delay cell alone"
    }
    if {[$flop getMaster] ne $capture_master} {
        $flop swapMaster $capture_master
    }
    place_firm $cell [expr {$pin_x - [[$cell getMaster] getWidth] / 2}] $core_bottom
    place_firm $flop [expr {$pin_x - [$capture_master getWidth] / 2}] [expr {$core_bottom + (1 + $index % 4) * $row_height}]
    lappend band_nets [get_nets [[$term getNet] getName]] [get_nets [[[$cell findITerm Y] getNet] getName]]
    incr index
}
if {$index > 0} {
    set_dont_touch $band_nets
}
puts "capture band: $index bits placed over their pins"

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

write_db $::env(OUTPUT)
