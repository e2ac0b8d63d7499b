read_db $::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
source flow/eco_pins.tcl

# UNCHANGED LANE
lassign [changed_nets $block $::env(BASE_PINS)] changed unwired
if {[llength $changed] == 0} {
    puts "PASS eco_changed_nets: the 1.0 lane has no changed net"
} else {
    puts "FAIL eco_changed_nets: the 1.0 lane has [llength $changed] changed nets"
}

# BAD INPUT
# Three buffers take a larger master and are legalized, and one net that
# nothing else touches loses its wire.
remove_fillers
set expected {}
foreach inst [$block getInsts] {
    # Buffers that the flow keeps untouched are left out.
    if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_L" && [llength $expected] < 6 && ![$inst isDoNotTouch]} {
        $inst swapMaster [$db findMaster BUFx6f_ASAP7_75t_L]
        lappend expected [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
    }
}
detailed_placement
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getName] ni $expected && [$net getSigType] eq "SIGNAL"} {
        odb::dbWire_destroy [$net getWire]
        lappend expected [$net getName]
        break
    }
}

lassign [changed_nets $block $::env(BASE_PINS)] changed unwired
set names [lmap net $changed {$net getName}]
set missed [lmap name $expected {expr {$name in $names ? [continue] : $name}}]
if {[llength $changed] == 0} {
    puts "PASS eco_changed_nets: no changed net"
} else {
    puts "FAIL eco_changed_nets: [llength $changed] changed nets, $unwired only unwired, [expr {[llength $expected] - [llength $missed]}] of the [llength $expected] edited nets among them"
}
