read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set design [$block getName]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc check {name passed detail} {
    puts [format "%-4s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc area_of {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc pin_box {term} {
    set pins [$term getBPins]
    if {[llength $pins] == 0} {
        return {}
    }
    return [lindex [[lindex $pins 0] getBoxes] 0]
}

# CELL AREA
# Fill cells only take up what the routed rows leave, so they stay out of the
# cell area like the taps.
set cell_area 0.0
set tap_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} {
        continue
    }
    if {[string match TAPCELL* [$master getName]]} {
        lappend tap_cells $inst
        continue
    }
    set cell_area [expr {$cell_area + [area_of $master]}]
}

# ROUTING LAYERS
set top_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1]
set expected_top [expr {$design eq "trg_lane" ? "M6" : "M7"}]
check routing_layers [expr {$top_layer eq $expected_top}] "signal routing up to $top_layer, specified $expected_top"
set highest 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
}
check signal_pin_layers [expr {$highest <= [[$tech findLayer $expected_top] getRoutingLevel]}] \
    "highest signal pin on routing level $highest"

if {$design eq "trg_lane"} {
    # LANE OUTLINE
    set width [microns [$core dx]]
    set height [microns [$core dy]]
    set aspect [expr {$height / $width}]
    check aspect [expr {abs($aspect / $::env(LANE_ASPECT) - 1) <= 0.1}] \
        [format "core %.2f x %.2f um, height over width %.2f, specified %.2f" $width $height $aspect $::env(LANE_ASPECT)]
    set utilization [expr {100 * $cell_area / ($width * $height)}]
    if {$::env(CHECK_STAGE) eq "floorplan"} {
        check utilization [expr {abs($utilization - $::env(LANE_UTILIZATION)) <= 1}] \
            [format "%.1f%% of the core with scan flops, specified %s%%" $utilization $::env(LANE_UTILIZATION)]
    } else {
        check $::env(CHECK_STAGE)_utilization [expr {$utilization <= 70}] \
            [format "%.1f%% of the core after repair, at most 70%%" $utilization]
    }

    # LANE PINS
    set south {}
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend south "rx_data\[$bit\]"
    }
    lappend south rx_valid rx_clk rx_rst_n
    for {set bit 64} {$bit < 128} {incr bit} {
        lappend south "rx_data\[$bit\]"
    }
    set found_south {}
    set misplaced {}
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        set box [pin_box $term]
        if {$box eq ""} {
            lappend misplaced "$name (no pin)"
            continue
        }
        if {[$box yMin] == [$die yMin]} {
            lappend found_south [list [$box xMin] $name]
            set side south
        } elseif {[$box yMax] == [$die yMax]} {
            set side north
        } elseif {[$box xMin] == [$die xMin]} {
            set side west
        } elseif {[$box xMax] == [$die xMax]} {
            set side east
        } else {
            set side inside
        }
        if {[string match ring_in* $name]} {
            set wanted west
        } elseif {[string match ring_out* $name]} {
            set wanted east
        } elseif {[lsearch -exact $south $name] >= 0} {
            set wanted south
        } else {
            set wanted north
        }
        if {$side ne $wanted} {
            lappend misplaced "$name ($side, not $wanted)"
        }
    }
    check pin_sides [expr {[llength $misplaced] == 0}] \
        "[llength $misplaced] pins off their side [lrange $misplaced 0 4]"
    set order [lmap item [lsort -integer -index 0 $found_south] {lindex $item 1}]
    set detail "[llength $order] pins west to east in deserializer order"
    foreach found $order wanted $south {
        if {$found ne $wanted} {
            set detail "$found stands where $wanted belongs"
            break
        }
    }
    check receive_pin_order [expr {$order eq $south}] $detail

    # RESERVED M6 TRACKS
    set m6 [$tech findLayer M6]
    set reserved {}
    set index 0
    foreach y [[$block findTrackGrid $m6] getGridY] {
        if {$index % 3 == 2} {
            dict set reserved $y 1
        }
        incr index
    }
    set blocked 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box getTechLayer] eq $m6 && [dict exists $reserved $middle]
                && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
            incr blocked
        }
    }
    check reserved_m6_tracks [expr {$blocked == [dict size $reserved]}] \
        "$blocked of [dict size $reserved] reserved M6 tracks blocked across the lane"
    set on_reserved 0
    set supply_straps 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $m6} {
                    incr supply_straps
                    if {[dict exists $reserved [expr {([$box yMin] + [$box yMax]) / 2}]] || [$box dy] != [$m6 getWidth]} {
                        incr on_reserved
                    }
                }
            }
        }
    }
    check m6_supply_on_own_tracks [expr {$supply_straps > 0 && $on_reserved == 0}] \
        "$supply_straps M6 supply straps, $on_reserved on a reserved track or wider than one track"
} else {
    # LANES
    set lanes {}
    set srams {}
    foreach inst [$block getInsts] {
        switch [[$inst getMaster] getName] {
            trg_lane { lappend lanes [list [lindex [$inst getLocation] 0] $inst] }
            fakeram_256x64 { lappend srams $inst }
        }
    }
    set lanes [lmap item [lsort -integer -index 0 $lanes] {lindex $item 1}]
    check lane_count [expr {[llength $lanes] == 4}] "[llength $lanes] lanes"
    set lane_faults {}
    set previous_edge [$die xMin]
    set gaps {}
    foreach lane $lanes {
        set box [$lane getBBox]
        if {[$lane getOrient] ne "R0"} {
            lappend lane_faults "[$lane getName] is [$lane getOrient]"
        }
        if {[$box yMin] != [$die yMin]} {
            lappend lane_faults "[$lane getName] is off the south edge"
        }
        lappend gaps [microns [expr {[$box xMin] - $previous_edge}]]
        set previous_edge [$box xMax]
    }
    lappend gaps [microns [expr {[$die xMax] - $previous_edge}]]
    set channels [lrange $gaps 1 end-1]
    check lanes_on_south_edge [expr {[llength $lane_faults] == 0}] "[join $lane_faults {, }]"
    check lane_channels [expr {[tcl::mathfunc::max {*}$channels] <= 12 && [tcl::mathfunc::min {*}$channels] > 0}] \
        "channels [lmap gap $channels {format %.2f $gap}] um, at most 12"
    check side_margins [expr {[lindex $gaps 0] > 0 && [lindex $gaps end] > 0}] \
        [format "west %.2f um, east %.2f um" [lindex $gaps 0] [lindex $gaps end]]
    set lane_top [[[lindex $lanes 0] getBBox] yMax]

    # SRAM ROW
    # An SRAM's pins are on its west edge, or on its east edge when mirrored;
    # that edge must face a channel free of other macros.
    set sram_faults {}
    foreach sram $srams {
        set box [$sram getBBox]
        switch [$sram getOrient] {
            R0 { set x1 [expr {[$box xMin] - round(2 * $dbu)}]; set x2 [$box xMin] }
            MY { set x1 [$box xMax]; set x2 [expr {[$box xMax] + round(2 * $dbu)}] }
            default { lappend sram_faults "[$sram getName] is [$sram getOrient]"; continue }
        }
        foreach other $srams {
            set other_box [$other getBBox]
            if {$other ne $sram && [$other_box xMin] < $x2 && [$other_box xMax] > $x1
                    && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
                lappend sram_faults "[$sram getName] pins face [$other getName]"
            }
        }
        if {[$box yMin] < $lane_top} {
            lappend sram_faults "[$sram getName] is not north of the lanes"
        }
    }
    check sram_row [expr {[llength $srams] == 12 && [llength $sram_faults] == 0}] \
        "[llength $srams] SRAMs [lrange $sram_faults 0 3]"

    # TOP ROWS AND TAPS
    set tapped {}
    foreach tap $tap_cells {
        dict set tapped [lindex [$tap getLocation] 1] [lindex [$tap getLocation] 0] 1
    }
    set row_area 0.0
    set untapped 0
    set over_lanes 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $lane_top} {
            incr over_lanes
        }
        set has_tap 0
        if {[dict exists $tapped [$box yMin]]} {
            foreach x [dict keys [dict get $tapped [$box yMin]]] {
                if {$x >= [$box xMin] && $x < [$box xMax]} {
                    set has_tap 1
                }
            }
        }
        if {$has_tap} {
            set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
        } else {
            incr untapped
        }
    }
    check rows_clear_of_lanes [expr {$over_lanes == 0}] "$over_lanes rows in the lane band"
    check rows_tapped [expr {$untapped == 0}] "$untapped rows without a tap"
    set utilization [expr {100 * $cell_area / $row_area}]
    if {$::env(CHECK_STAGE) eq "floorplan"} {
        check utilization [expr {abs($utilization - $::env(TOP_UTILIZATION)) <= 2}] \
            [format "%.1f%% of %.0f um2 of tapped rows with scan flops, specified %s%%" $utilization $row_area $::env(TOP_UTILIZATION)]
    } else {
        check $::env(CHECK_STAGE)_utilization [expr {$utilization <= 75}] \
            [format "%.1f%% of the tapped rows after repair, at most 75%%" $utilization]
    }

    # TOP PINS
    set misplaced {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        set box [pin_box $term]
        if {$box eq ""} {
            lappend misplaced "[$term getName] (no pin)"
        } elseif {[string match rx_* [$term getName]]} {
            set over_lane 0
            foreach lane $lanes {
                if {[$box xMin] >= [[$lane getBBox] xMin] && [$box xMax] <= [[$lane getBBox] xMax]} {
                    set over_lane 1
                }
            }
            if {[$box yMin] != [$die yMin] || !$over_lane} {
                lappend misplaced [$term getName]
            }
        } elseif {[$box yMax] != [$die yMax]} {
            lappend misplaced [$term getName]
        }
    }
    check pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their side [lrange $misplaced 0 4]"
    set supply_layers {}
    foreach name {VDD VSS} {
        foreach pin [[$block findBTerm $name] getBPins] {
            foreach box [$pin getBoxes] {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
    check supply_pins [expr {[dict keys $supply_layers] eq "M9"}] "supply pins on [dict keys $supply_layers]"

    # Every lane takes both supplies from the top's M7 straps through V6 vias
    # onto its M6 pins.
    set m6 [$tech findLayer M6]
    set unfed {}
    foreach lane $lanes {
        set box [$lane getBBox]
        foreach name {VDD VSS} {
            set vias 0
            foreach swire [[$block findNet $name] getSWires] {
                foreach wire [$swire getWires] {
                    if {![$wire isVia]} {
                        continue
                    }
                    set via [$wire getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$wire getTechVia]
                    }
                    if {[$via getBottomLayer] eq $m6 && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
                            && [$wire yMax] <= [$box yMax]} {
                        incr vias
                    }
                }
            }
            if {$vias == 0} {
                lappend unfed "[$lane getName]/$name"
            }
        }
    }
    check lane_supplies [expr {[llength $unfed] == 0}] "lane supply pins without V6 vias: [llength $unfed] $unfed"
}

# SPARE CELLS
# Spares stand in rows clear of the lane's capture band, of macros and their
# halos and of placement blockages, and keep their places.
set keep_outs {}
set band_top ""
set halo [expr {round($::env(MACRO_ROW_HALO) * $dbu)}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend keep_outs [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {$master in [list $::env(RX_DELAY_CELL) $::env(RX_CAPTURE_FLOP)] && [$inst isFixed]
            && ![string match $::env(SPARE_PREFIX)* [$inst getName]]
            && ($band_top eq "" || [$box yMax] > $band_top)} {
        set band_top [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spares 0
set spare_faults {}
foreach inst [$block getInsts] {
    if {![string match $::env(SPARE_PREFIX)* [$inst getName]]} {
        continue
    }
    incr spares
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend spare_faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {$band_top ne "" && [$box yMin] < $band_top} {
        lappend spare_faults "[$inst getName] in the capture band"
    }
    foreach keep_out $keep_outs {
        lassign $keep_out name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend spare_faults "[$inst getName] on $name"
        }
    }
}
check spare_cells [expr {[llength $spare_faults] == 0}] \
    "$spares spare cells, [llength $spare_faults] misplaced [lrange $spare_faults 0 3]"

# SCAN CHAINS
# Repair may have put buffers or inverter pairs between a flop and the next
# one in its chain, and a lockup latch stands where the chain changes domain.
proc follow_buffers {net wanted} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach port [$net getBTerms] {
            if {[$port getName] eq $wanted} {
                return $port
            }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set pin [[$term getMTerm] getName]
            if {$pin eq $wanted} {
                return $term
            }
            set master [[$term getInst] getMaster]
            if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
                lappend nets [[[$term getInst] findITerm Y] getNet]
            } elseif {[$master getName] eq $::env(SCAN_LOCKUP_CELL) && $pin eq "D"} {
                incr ::lockups_seen
                lappend nets [[[$term getInst] findITerm Q] getNet]
            }
        }
    }
    return ""
}

if {$::env(CHECK_STAGE) in {placed routed}} {
    # A spare flop stays off the chains while it is unused, that is while its
    # output drives nothing. Once a fix takes it, it must join a chain.
    set scan_flops 0
    set spare_flops 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm QN]
        if {[string match $::env(SPARE_PREFIX)* [$inst getName]]
                && ([$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] == 1)} {
            incr spare_flops
            continue
        }
        incr scan_flops
    }
    set lengths {}
    set latches {}
    set visited {}
    set chain_faults {}
    foreach entry $::env(SCAN_CHAINS) {
        lassign [split $entry :] domain bit
        set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
        set length 0
        set last ""
        set ::lockups_seen 0
        while 1 {
            set next [follow_buffers $net SI]
            if {$next eq ""} {
                break
            }
            set next [$next getInst]
            if {[dict exists $visited $next]} {
                lappend chain_faults "chain $bit meets [$next getName] twice"
                break
            }
            dict set visited $next 1
            incr length
            set last $next
            set net [[$next findITerm QN] getNet]
        }
        set reaches_port [expr {[follow_buffers $net "scan_out\[$bit\]"] ne ""}]
        if {!$reaches_port} {
            lappend chain_faults "chain $bit does not reach scan_out\[$bit\]"
        }
        if {$last ne "" && [string match *stage1* [$last getName]]} {
            lappend chain_faults "chain $bit ends on [$last getName]"
        }
        dict set lengths $bit $length
        dict set latches $bit $::lockups_seen
    }
    set chain_count [llength $::env(SCAN_CHAINS)]
    check scan_chain_count [expr {$chain_count == 4}] "$chain_count chains"
    check scan_coverage [expr {[dict size $visited] == $scan_flops}] "[dict size $visited] of $scan_flops scan flops on a chain"

    # Shift time follows the longest chain, so each must lie within 10% of
    # the level's mean.
    set mean [expr {double([tcl::mathop::+ {*}[dict values $lengths]]) / $chain_count}]
    set uneven {}
    dict for {bit length} $lengths {
        if {abs($length - $mean) > 0.1 * $mean} {
            lappend uneven $bit
        }
    }
    set detail [format "lengths %s, mean %.1f, chains outside 10%%: %s" [join [dict values $lengths] /] $mean \
        [expr {[llength $uneven] ? $uneven : "none"}]]
    check scan_chain_lengths [expr {[llength $uneven] == 0}] $detail
    check scan_chain_ends [expr {[llength $chain_faults] == 0}] [join $chain_faults {, }]
    puts [format "%-4s %-28s %s" NOTE scan_lockup_latches "[join [dict values $latches] /] on the chains"]
    puts [format "%-4s %-28s %s" NOTE spare_flops "$spare_flops unused spare flops off the chains"]
}

puts "$design $::env(CHECK_STAGE): $failures failed"
exit [expr {$failures > 0}]
