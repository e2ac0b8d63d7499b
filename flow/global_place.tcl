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

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# CAPTURE BAND
# Each capture flop goes straight above its pin, in one of four rows above the
# delay cells, so that the pin-to-flop delays of the 129 bits stay alike.
# Detailed placement later moves them only as far as legality needs.
set rows [lsort -integer -index 1 [lmap row [$block getRows] {
    list $row [[$row getBBox] yMin]
}]]
set row_height [[lindex [lindex $rows 0] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set band_bottom [lindex [lindex $rows 0] 1]
set index 0
foreach term $rx_ports cell $delay_cells {
    set pin_x [lindex [$term getFirstPinLocation] 1]
    set cell [$block findInst [get_name $cell]]
    $cell setLocation [expr {$pin_x - [[$cell getMaster] getWidth] / 2}] $band_bottom
    # rx_valid may pass a reset gate on its way to the flop.
    set sinks [lsearch -all -inline -not -exact [[[$cell findITerm Y] getNet] getITerms] [$cell findITerm Y]]
    set gate [[lindex $sinks 0] getInst]
    if {[llength $sinks] == 1 && ![[$gate getMaster] isSequential]} {
        foreach term [$gate getITerms] {
            if {[$term isOutputSignal]} {
                set sinks [[$term getNet] getITerms]
            }
        }
    }
    foreach sink $sinks {
        set flop [$sink getInst]
        if {![[$flop getMaster] isSequential] || [[$sink getMTerm] getName] ne "D"} {
            continue
        }
        set row [expr {1 + $index % 4}]
        $flop setLocation [expr {$pin_x - [[$flop getMaster] getWidth] / 2}] [expr {$band_bottom + $row * $row_height}]
        incr index
    }
}
puts "capture flops placed over their pins: $index"

write_db $::env(OUTPUT)
