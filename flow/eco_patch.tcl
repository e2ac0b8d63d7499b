source flow/load.tcl
source $::env(PATCH)

set report [open $::env(PATCH_REPORT) w]
proc note {text} {
    global report
    puts $text
    puts $report $text
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "patch: no instance $name in the database"
    }
    return $inst
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc place_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

set changed_nets {}
proc touch {net} {
    global changed_nets
    dict set changed_nets [$net getName] 1
}

# FILLERS
# The fillers give way to the new cells. The final stage places them again.
set fillers [llength [lmap inst [$block getInsts] {expr {[string match FILLER* [[$inst getMaster] getName]] ? 1 : [continue]}}]]
remove_fillers
note "fillers removed: $fillers"

# CLOCK TREE OF THE ALIGN CONTROL
# The tree is traced from the clock pins of the registers that the patch
# removes or changes back to its root, the first net not driven by a buffer,
# and its leaves are the nets whose buffers drive registers.
set roots {}
foreach name [concat $eco_removed $eco_changed] {
    set net [[[find_inst $name] findITerm CLK] getNet]
    while {[set source [driver $net]] ne "" && [is_buffer [$source getInst]]} {
        set net [lindex [input_nets [$source getInst]] 0]
    }
    dict set roots [$net getName] $net
}
if {[dict size $roots] != 1} {
    error "patch: the changed registers hang on [dict size $roots] clock trees ([dict keys $roots])"
}
set root [lindex [dict values $roots] 0]
set leaves {}
set pending [list $root]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend pending [[lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
        } elseif {[[$inst getMaster] isSequential]} {
            incr sinks
        }
    }
    set source [driver $net]
    if {$sinks && $source ne "" && [is_buffer [$source getInst]]} {
        lappend leaves $net
    }
}
note "clock tree [$root getName]: [llength $leaves] leaf nets"

# SCAN CHAINS
# Each chain is traced from its scan output back to its scan input, through
# lockup latches and the buffers that hold repair put on the shift path. For
# every flop the pin it shifts into is kept, so that a flop can be taken out.
proc trace_chain {bit} {
    global block
    set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set load ""
    set flops {}
    while {1} {
        if {[$scan_in getNet] eq $net} {
            break
        }
        set source [driver $net]
        if {$source eq ""} {
            error "patch: chain $bit stops at net [$net getName]"
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set flops [linsert $flops 0 [list $inst $load]]
            set load [$inst findITerm SI]
        } elseif {[string match DLL* $master]} {
            set load [$inst findITerm D]
        } elseif {[llength [input_nets $inst]] == 1} {
            set load [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
        } else {
            error "patch: chain $bit passes through [$inst getName] ($master)"
        }
        set net [$load getNet]
    }
    return $flops
}
set bits [lmap entry $::env(SCAN_CHAINS) {lindex [split $entry :] 1}]
set chains {}
foreach bit $bits {
    dict set chains $bit [trace_chain $bit]
}
note "scan chains before: [join [lmap bit $bits {llength [dict get $chains $bit]}] /]"

# REMOVED REGISTERS
# A removed flop's shift successor takes the flop's own scan input.
set removed {}
set sweep {}
foreach name $eco_removed {
    set inst [find_inst $name]
    set successor ""
    dict for {bit flops} $chains {
        foreach item $flops {
            if {[lindex $item 0] eq $inst} {
                set successor [lindex $item 1]
            }
        }
    }
    if {$successor eq ""} {
        error "patch: removed register $name is on no chain"
    }
    set scan_in [[$inst findITerm SI] getNet]
    touch [$successor getNet]
    $successor disconnect
    $successor connect $scan_in
    touch $scan_in
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            touch [$iterm getNet]
            lappend sweep [$iterm getNet]
        }
    }
    lappend removed [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
}
foreach name $eco_changed {
    set iterm [[find_inst $name] findITerm D]
    touch [$iterm getNet]
    lappend sweep [$iterm getNet]
    $iterm disconnect
}

# DEAD GATES
# Gates whose outputs no longer drive anything go, back to the registers,
# ports and macros, and so do nets left with no pin.
set swept {}
set sweep [lmap net $sweep {$net getName}]
while {[llength $sweep]} {
    set name [lindex $sweep 0]
    set sweep [lrange $sweep 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [loads $net]]} {
        continue
    }
    set source [driver $net]
    if {$source ne ""} {
        set inst [$source getInst]
        set master [$inst getMaster]
        set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? [$term getNet] : [continue]}}]
        if {[$master isSequential] || [$master isBlock] || [llength [lmap output $outputs {expr {[llength [loads $output]] ? 1 : [continue]}}]]} {
            note "warning: net $name is left without loads on [$inst getName]"
            continue
        }
        foreach input [input_nets $inst] {
            touch $input
            lappend sweep [$input getName]
        }
        lappend removed [list [$inst getName] [$master getName]]
        lappend swept [$inst getName]
        set output_names [lmap output $outputs {$output getName}]
        odb::dbInst_destroy $inst
        foreach output_name $output_names {
            set output [$block findNet $output_name]
            if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
                dict unset changed_nets $output_name
                odb::dbNet_destroy $output
            }
        }
    } elseif {[llength [$net getITerms]] == 0} {
        dict unset changed_nets $name
        odb::dbNet_destroy $net
    }
}
note "cells removed: [llength $removed] ([llength $swept] gates of the old cones)"

# NEW CELLS
set added {}
foreach item $eco_new_flops {
    lassign $item name master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "patch: no master $master_name"
    }
    lappend added [odb::dbInst_create $block $master $name]
}
set new_flops $added
foreach item $eco_cells {
    lassign $item name master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "patch: no master $master_name"
    }
    lappend added [odb::dbInst_create $block $master $name]
}

proc reference {ref} {
    global block
    lassign $ref kind first second
    switch $kind {
        net {
            set net [$block findNet $first]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $first]
            }
        }
        port {
            set net [[$block findBTerm $first] getNet]
        }
        pin {
            set iterm [[find_inst $first] findITerm $second]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_[regsub -all {[^A-Za-z0-9_]+} $first _]_$second"]
                $iterm connect $net
            }
        }
    }
    touch $net
    return $net
}
foreach item $eco_cells {
    lassign $item name master connections
    set inst [find_inst $name]
    foreach connection $connections {
        lassign $connection pin ref
        [$inst findITerm $pin] connect [reference $ref]
    }
}
foreach item $eco_register_inputs {
    lassign $item name pin ref
    [[find_inst $name] findITerm $pin] connect [reference $ref]
}
note "cells added: [llength $added] ([llength $new_flops] flops)"

# FIRST PLACES
# Each new cell goes to the mean place of the pins it meets, the old pins
# where they stand and the new cells where the last round put them. A new
# load on an old net counts that net's driver eight times, so that the new
# cell sits by the driver and the old net, whose paths are closed, keeps its
# wire. Counted once, the reset inverter of the align control went 40 um from
# the reset synchronizer and put 15 fF on its output.
set old_driver_weight 8
set anchors {}
set neighbours {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [$iterm getMTerm] eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {$other_inst in $added} {
                dict lappend neighbours $inst $other_inst
            } elseif {[string match eco_net_* [$net getName]]} {
                dict lappend anchors $inst [place_of $other]
            } elseif {[$other isOutputSignal]} {
                for {set weight 0} {$weight < $::old_driver_weight} {incr weight} {
                    dict lappend anchors $inst [place_of $other]
                }
            }
        }
    }
}
set anchor_all {}
dict for {inst points} $anchors {
    lappend anchor_all {*}$points
}
proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}
set places {}
foreach inst $added {
    dict set places $inst [mean $anchor_all]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $added {
        set points [expr {[dict exists $anchors $inst] ? [dict get $anchors $inst] : {}}]
        if {[dict exists $neighbours $inst]} {
            foreach other [dict get $neighbours $inst] {
                lappend points [dict get $places $other]
            }
        }
        if {[llength $points]} {
            dict set places $inst [mean $points]
        }
    }
}
set core [$block getCoreArea]
foreach inst $added {
    lassign [dict get $places $inst] x y
    set master [$inst getMaster]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# CLOCK AND SCAN ENABLE
# Each new flop takes the nearest leaf of the align control's tree, and the
# scan enable of the nearest old flop.
set old_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $new_flops} {
        lappend old_flops $inst
    }
}
foreach inst $new_flops {
    set here [$inst getLocation]
    set best ""
    foreach leaf $leaves {
        set gap [distance $here [[[driver $leaf] getInst] getLocation]]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $leaf]
        }
    }
    set leaf [lindex $best 1]
    [$inst findITerm CLK] connect $leaf
    touch $leaf
    set best ""
    foreach flop $old_flops {
        set gap [distance $here [$flop getLocation]]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $flop]
        }
    }
    set enable [[[lindex $best 1] findITerm SE] getNet]
    [$inst findITerm SE] connect $enable
    touch $enable
    note [format "clock [$inst getName]: leaf %s from [[[driver $leaf] getInst] getName], %.1f um, scan enable %s" \
        [$leaf getName] [expr {double([distance $here [[[driver $leaf] getInst] getLocation]]) / $dbu}] [$enable getName]]
}

# STITCHING
# A new flop joins the shortest chain just ahead of that chain's nearest flop
# on the same tree, so that the chains stay within one flop of each other and
# no lockup latch is needed. Every flop inverts the shift data, which the
# chain trace of the scan check follows.
foreach bit $bits {
    dict set chains $bit [trace_chain $bit]
}
foreach inst $new_flops {
    set here [$inst getLocation]
    set shortest [tcl::mathfunc::min {*}[lmap bit $bits {llength [dict get $chains $bit]}]]
    set best ""
    foreach bit $bits {
        if {[llength [dict get $chains $bit]] != $shortest} {
            continue
        }
        foreach item [dict get $chains $bit] {
            set flop [lindex $item 0]
            if {[[$flop findITerm CLK] getNet] ni $leaves} {
                continue
            }
            set gap [distance $here [$flop getLocation]]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $bit $flop]
            }
        }
    }
    if {$best eq ""} {
        error "patch: no chain of length $shortest has a flop on the tree of [$inst getName]"
    }
    lassign $best gap bit next
    set shift_in [$next findITerm SI]
    set net [$shift_in getNet]
    touch $net
    $shift_in disconnect
    [$inst findITerm SI] connect $net
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "eco_scan_q_[regsub -all {[^A-Za-z0-9_]+} [$inst getName] _]"]
        [$inst findITerm QN] connect $output
    }
    $shift_in connect $output
    touch $output
    note [format "scan [$inst getName]: chain %d ahead of [$next getName], %.1f um" $bit [expr {double($gap) / $dbu}]]
    dict set chains $bit [trace_chain $bit]
}
note "scan chains after: [join [lmap bit $bits {llength [dict get $chains $bit]}] /]"
global_connect

# LEGALIZATION
# Only the new cells may move: the others are locked for the placer and set
# free again after it.
set locked {}
set before {}
foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    dict set before $inst [list [$inst getLocation] [[$inst getMaster] getName]]
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
set moved 0
set resized 0
foreach inst [$block getInsts] {
    lassign [dict get $before $inst] place master
    if {$inst ni $added && $place ne [$inst getLocation]} {
        incr moved
    }
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set shift 0.0
foreach inst $added {
    set shift [expr {max($shift, double([distance [lindex [dict get $before $inst] 0] [$inst getLocation]]) / $dbu)}]
}
note "cells resized: $resized"
note "cells moved: $moved old cells, new cells up to [format %.1f $shift] um from their first places"

# CONNECTIONS
# Every changed net must have a driver and a load, or be a port's.
set faults 0
dict for {name _} $changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset changed_nets $name
        continue
    }
    set ports [llength [$net getBTerms]]
    if {!$ports && ([driver $net] eq "" || [llength [loads $net]] == 0)} {
        note "fault: net $name has [expr {[driver $net] eq {} ? {no driver} : {no load}}]"
        incr faults
    }
}
if {$faults} {
    error "patch: $faults changed nets are left open"
}

# WIRES
# The next stage routes every changed net afresh.
set rerouted 0
dict for {name _} $changed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
note "nets changed: [dict size $changed_nets], wires taken off $rerouted"

# LISTS
puts $report "\nremoved:"
foreach item [lsort -index 0 $removed] {
    puts $report "  [lindex $item 0] [lindex $item 1]"
}
puts $report "added:"
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $report [format "  %s %s (%.3f %.3f)" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $report "nets:"
foreach name [lsort [dict keys $changed_nets]] {
    puts $report "  $name"
}

# TIMING AT THE NEW FLOPS
# Placement estimates only, and the clock leaves carry one more load each.
estimate_parasitics -placement
set corners [lmap corner [sta::corners] {$corner name}]
puts $report "timing:"
foreach inst [concat $new_flops [lmap name $eco_changed {find_inst $name}]] {
    set pin [sta::db_to_sta_pin [$inst findITerm D]]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $report [format "  %s setup %.1f ps hold %.1f ps" [$inst getName] $setup $hold]
}
close $report

set base [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $base.def
write_verilog $base.v
