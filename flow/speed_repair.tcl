source flow/load.tcl
source flow/eco_pins.tcl
set stage $::env(REPORTS)/$::env(STAGE)

# BEFORE
# The 1.1 cells with their masters and spots, and the nets with their pins,
# to count what the repair changed. Fillers are laid anew and do not count.
proc placed_cells {block} {
    return [lsearch -all -inline -not -glob [lmap inst [$block getInsts] {
        expr {[string match FILLER* [[$inst getMaster] getName]] ? "FILLER" : $inst}
    }] FILLER]
}
set before {}
foreach inst [placed_cells $block] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}
set routed_pins {}
foreach net [$block getNets] {
    dict set routed_pins [$net getName] [net_pins $net]
}

# SPEED REPAIR
# Setup at SS on extracted wires against the 1.1 GHz grade, with threshold
# swaps to SLVT, sizing and buffering, then hold at both corners. The fillers
# leave first, so that new and larger cells find room beside their old spot.
remove_fillers
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)

# PORT BUFFERS
# Port buffers stay out of the repair, so that each port keeps exactly one
# buffer. Where a port's path misses the repair's aim on extracted wires, its
# buffer takes the SLVT cell of the same size, which keeps its footprint, pins
# and wires. The scan outputs of the lanes' rx_clk chains need this at the
# top, because their budget counts from the rx_clk pin and the chain ends in
# the lane after its receive tree.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set port_spef [file rootname $::env(OUTPUT)]_ports.spef
write_spef $port_spef
read_spef $port_spef
set port_swaps {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![$inst isDoNotTouch] || ![regexp {^(BUF\w+)_ASAP7_75t_L$} $master -> function]} {
        continue
    }
    set on_port 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
            set on_port 1
        }
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getMTerm] : [continue]}}] 0]
    set slack [get_property [get_pins [$inst getName]/[$output getName]] slack_max]
    if {$on_port && $slack < $::env(SETUP_MARGIN)} {
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster ${function}_ASAP7_75t_SL]
        $inst setDoNotTouch 1
        lappend port_swaps [$inst getName]
    }
}
puts "speed repair: [llength $port_swaps] port buffers take SLVT: [lsort $port_swaps]"

source $::env(SPEED_REPAIR)

# CHANGES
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
set swapped 0
set moved 0
set after [placed_cells $block]
foreach inst $after {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    lassign [dict get $before $name] master x y
    set now [[$inst getMaster] getName]
    if {$master ne $now} {
        regsub {_ASAP7_75t_\w+$} $master {} old_function
        regsub {_ASAP7_75t_\w+$} $now {} new_function
        if {$old_function eq $new_function} {
            incr swapped
        } else {
            incr resized
        }
    } elseif {$x != [lindex [$inst getOrigin] 0] || $y != [lindex [$inst getOrigin] 1]} {
        incr moved
    }
}
set removed [expr {[dict size $before] + $added - [llength $after]}]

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
puts $summary "repair_nets_rerouted $repair_nets"
puts $summary "repair_cells_added $added"
puts $summary "repair_cells_removed $removed"
puts $summary "repair_cells_swapped $swapped"
puts $summary "repair_cells_resized $resized"
puts $summary "repair_cells_moved $moved"
puts $summary "drc_markers $markers"
close $summary
puts [exec cat ${stage}_summary.txt]
