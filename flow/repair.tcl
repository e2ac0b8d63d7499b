source flow/load.tcl

# PORT BUFFERS
# Every input that switches gets a buffer of its own at the pin. The receive
# bits have their delay cells already, each clock input is buffered by its
# tree, and an input that only feeds a hardened block meets that block's own
# buffer. At the top such a buffer could only stand in the rows above the
# lanes, far from the pins.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_name $source]
    }
}
set port_buffers {}
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL" || $net eq "NULL"
            || [$term getName] in $clock_ports} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        # A buffer that synthesis left at the pin is kept, or repair takes it out.
        lappend port_buffers [get_cells [[[lindex $loads 0] getInst] getName]]
        continue
    }
    if {[llength $loads] == 0 || [llength [lsearch -all -not [lmap load $loads {[[$load getInst] getMaster] isBlock}] 1]] == 0} {
        continue
    }
    set name [string map {[ _ ] {}} [$term getName]]
    lappend port_buffers [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
        -buffer_name port_buffer_$name -net_name port_buffered_$name]
}
if {[llength $port_buffers] > 0} {
    set_dont_touch $port_buffers
}
puts "input port buffers: [llength $port_buffers]"

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Hold waits for the clock tree, so only setup is repaired here.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
global_connect

write_db $::env(OUTPUT)
