source flow/load.tcl
source flow/eco_pins.tcl
set stage $::env(REPORTS)/$::env(STAGE)

# CHANGED NETS
lassign [changed_nets $block $::env(BASE_PINS)] changed unwired
puts "eco route: [llength $changed] nets changed since 1.0, $unwired of them only unwired"

# INCREMENTAL ROUTE
remove_fillers
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
global_route -start_incremental
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc ${stage}_drc_first.rpt -droute_end_iter 64 -verbose 1
set open_nets [lsearch -all -inline [lmap net $changed {expr {[$net getWire] eq "NULL" ? [$net getName] : ""}}] ?*]
if {[llength $open_nets] > 0} {
    error "eco route: [llength $open_nets] changed nets have no wire after detailed routing: [lrange $open_nets 0 9]"
}

# ROUTED REPAIR
# Setup at SS and hold at both corners on extracted wires. New and resized
# cells are placed, their neighbours legalized, and the nets they touch routed
# again. The cells that were there before the repair are kept to see which moved.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}
set routed_pins {}
foreach net [$block getNets] {
    dict set routed_pins [$net getName] [net_pins $net]
}
source $::env(ROUTED_REPAIR)

set repair_nets 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && [llength [net_pins $net]] > 1 &&
        (![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net])} {
        incr repair_nets
    }
}

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    lassign [dict get $before $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {$x != [lindex [$inst getOrigin] 0] || $y != [lindex [$inst getOrigin] 1]} {
        incr moved
    }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_antennas -report_file ${stage}_antennas.rpt

set output_base [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $output_base.def

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output_base.spef
read_spef $output_base.spef
source flow/report_stage.tcl
detailed_route -check_only -output_drc ${stage}_drc.rpt
set markers 0
if {[file exists ${stage}_drc.rpt]} {
    set markers [llength [lsearch -all [split [exec cat ${stage}_drc.rpt] \n] "*violation type*"]]
}
set summary [open ${stage}_summary.txt a]
puts $summary "nets_rerouted [llength $changed]"
puts $summary "repair_nets_rerouted $repair_nets"
puts $summary "repair_cells_added $added"
puts $summary "repair_cells_removed $removed"
puts $summary "repair_cells_resized $resized"
puts $summary "repair_cells_moved $moved"
puts $summary "drc_markers $markers"
close $summary
puts [exec cat ${stage}_summary.txt]
