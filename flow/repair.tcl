source flow/load.tcl

# CAPTURE FLOPS
if {[info exists ::env(RX_CLOCK_PORT)]} {
    source flow/receive_band.tcl
    set flops [lmap bit [receive_bits] {get_cells [[lindex $bit 3] getName]}]
    set_dont_touch $flops
    puts "capture flops kept: [llength $flops]"
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own at the pin. The receive
# bits have their delay cells already and each clock input is buffered by its
# tree. A port whose pin abuts a hardened block meets that block's own buffer,
# since at the top such a buffer could only stand in the rows above the lanes.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_name $source]
    }
}

proc abuts_block {term terms} {
    lassign [$term getFirstPinLocation] found pin_x pin_y
    foreach other $terms {
        set inst [$other getInst]
        if {![[$inst getMaster] isBlock]} {
            return 0
        }
        set box [$inst getBBox]
        if {$pin_x < [$box xMin] || $pin_x > [$box xMax] || $pin_y < [$box yMin] - 1000 || $pin_y > [$box yMax] + 1000} {
            return 0
        }
    }
    return 1
}

# Place near the pin, inside the rows.
proc pin_location {term} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [$term getFirstPinLocation] found pin_x pin_y
    set core [$block getCoreArea]
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 1000)}]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set port_buffers {}
set output_buffers 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getSigType] ne "SIGNAL" || $net eq "NULL" || [$term getName] in $clock_ports} {
        continue
    }
    set name [string map {[ _ ] {}} [$term getName]]
    set terms [$net getITerms]
    if {[$term getIoType] eq "OUTPUT"} {
        if {[llength $terms] == 1 && [[[[lindex $terms 0] getInst] getMaster] isBlock] && ![abuts_block $term $terms]} {
            lappend port_buffers [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
                -location [pin_location $term] -buffer_name port_buffer_$name -net_name port_buffered_$name]
            incr output_buffers
        }
        continue
    }
    if {[$term getIoType] ne "INPUT"} {
        continue
    }
    if {[llength $terms] == 1 && [regexp {^(BUF|HB)} [[[[lindex $terms 0] getInst] getMaster] getName]]} {
        # A buffer that synthesis left at the pin is kept, or repair takes it out.
        lappend port_buffers [get_cells [[[lindex $terms 0] getInst] getName]]
        continue
    }
    if {[llength $terms] == 0 || [abuts_block $term $terms]} {
        continue
    }
    lappend port_buffers [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
        -location [pin_location $term] -buffer_name port_buffer_$name -net_name port_buffered_$name]
}
if {[llength $port_buffers] > 0} {
    set_dont_touch $port_buffers
}
puts "port buffers: [llength $port_buffers], of them on outputs: $output_buffers"

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Hold waits for the clock tree, so only setup is repaired here.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
global_connect

write_db $::env(OUTPUT)
