read_db $::env(INPUT)
set block [ord::get_db_block]
source flow/eco_pins.tcl

# NET PINS OF THE BASE
set stream [open $::env(OUTPUT) w]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    puts $stream [list [$net getName] [net_pins $net] [expr {[$net getWire] ne "NULL"}]]
}
close $stream
puts "net pins: [llength [$block getNets]] nets written to $::env(OUTPUT)"
