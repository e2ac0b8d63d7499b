read_db $::env(INPUT)
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)

# SPARE NETS
# The spares came in at an earlier session, so the incremental router has not
# seen them. Each of their pins is joined to its net again inside this one,
# which marks the net for routing, and the clock leaves lose their old wires.
global_route -start_incremental
set nets {}
foreach inst [$block getInsts] {
    if {![string match $::env(SPARE_PREFIX)* [$inst getName]]} {
        continue
    }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $term disconnect
        $term connect $net
        $net setDoNotTouch $held
        dict set nets [$net getName] $net
    }
    $inst setDoNotTouch $touch
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "spare routing: [dict size $nets] nets"
global_route -end_incremental
detailed_route -droute_end_iter 64 -output_drc $::env(REPORTS)/spare_route_drc.rpt

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set base [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $base.def
write_verilog $base.v
