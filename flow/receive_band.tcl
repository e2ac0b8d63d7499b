# FIRM PLACEMENT
# Cells that the flow places itself are set FIRM on a free spot of a row, so
# that legalization and repair place everything else around them.
proc row_key {y} {
    return [expr {int($y)}]
}

proc collect_fixed_spots {} {
    set ::fixed_spots [dict create]
    set rows [[ord::get_db_block] getRows]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isFixed]} {
            add_fixed_spot [$inst getBBox] $rows
        }
    }
}

proc add_fixed_spot {box rows} {
    foreach row $rows {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= [$box yMin] && [$row_box yMin] < [$box yMax]} {
            dict lappend ::fixed_spots [row_key [$row_box yMin]] [list [$box xMin] [$box xMax]]
        }
    }
}

proc spot_is_free {row_y x0 x1} {
    if {![dict exists $::fixed_spots [row_key $row_y]]} {
        return 1
    }
    foreach span [dict get $::fixed_spots [row_key $row_y]] {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

# Puts an instance with its lower left corner as near (x, y) as a free spot
# in the rows allows, and fixes it there. Coordinates are in database units.
proc place_firm {inst x y} {
    set block [ord::get_db_block]
    set rows [$block getRows]
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row $rows {
        set box [$row getBBox]
        set dy [expr {abs([$box yMin] - $y)}]
        if {$dy > 4 * [$box dy] || [$box dx] < $width} {
            continue
        }
        set site [[$row getSite] getWidth]
        set column [expr {round(double($x - [$box xMin]) / $site)}]
        set column [expr {max(0, min($column, ([$box dx] - $width) / $site))}]
        set last_column [expr {([$box dx] - $width) / $site}]
        for {set step 0} {$step <= $last_column} {incr step} {
            set found {}
            foreach candidate [list [expr {$column + $step}] [expr {$column - $step}]] {
                if {$candidate < 0 || $candidate > $last_column} {
                    continue
                }
                set x0 [expr {[$box xMin] + $candidate * $site}]
                if {[spot_is_free [$box yMin] $x0 [expr {$x0 + $width}]]} {
                    set found $x0
                    break
                }
            }
            if {$found ne ""} {
                set cost [expr {abs($found - $x) + $dy}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $found [$box yMin] [$row getOrient]]
                }
                break
            }
        }
    }
    if {$best eq ""} {
        error "no free row spot for [$inst getName] near ($x, $y)"
    }
    lassign $best cost spot_x spot_y orient
    $inst setOrient $orient
    $inst setLocation $spot_x $spot_y
    $inst setPlacementStatus FIRM
    add_fixed_spot [$inst getBBox] $rows
    return $cost
}

# RECEIVE BITS
# Each rx data and valid bit as its port, delay cell and capture flop, in the
# order of the pins along the south edge. A bit that has anything else on its
# way from pin to flop comes back with an empty flop.
proc receive_bits {} {
    set bits {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {![regexp {^rx_(data\[\d+\]|valid)$} [$term getName]]} {
            continue
        }
        lassign [$term getFirstPinLocation] found pin_x pin_y
        set cell {}
        set flop {}
        set loads [[$term getNet] getITerms]
        if {[llength $loads] == 1} {
            set cell [[lindex $loads 0] getInst]
            set output [$cell findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                set sinks [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
                if {[llength $sinks] == 1 && [[[lindex $sinks 0] getMTerm] getName] eq "D"} {
                    set flop [[lindex $sinks 0] getInst]
                }
            }
        }
        lappend bits [list $pin_x $term $cell $flop]
    }
    return [lsort -integer -index 0 $bits]
}

# BAND REPORT
# Checks that every bit runs pin, delay cell, capture flop with nothing else,
# each cell of its own type over its pin in its row, and prints the spread of the pin to
# flop delays at each corner. The delay is the arrival at the flop's D less the
# arrival at the pin on the same path.
proc report_receive_band {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core_bottom [[$block getCoreArea] yMin]
    set faults {}
    set offsets {}
    set index -1
    foreach bit [receive_bits] {
        lassign $bit pin_x term cell flop
        incr index
        set name [$term getName]
        if {$flop eq ""} {
            lappend faults "$name has more than its delay cell between pin and flop"
            continue
        }
        if {[[$cell getMaster] getName] ne $::env(RX_DELAY_CELL)} {
            lappend faults "$name delay cell is [[$cell getMaster] getName]"
        }
        if {[[$flop getMaster] getName] ne $::env(RX_CAPTURE_FLOP)} {
            lappend faults "$name capture flop is [[$flop getMaster] getName]"
        }
        set flop_y [expr {$core_bottom + (1 + $index % 4) * $row_height}]
        foreach inst [list $cell $flop] row_y [list $core_bottom $flop_y] {
            set box [$inst getBBox]
            set offset [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs([$box yMin] - $row_y)) / double($dbu)}]
            lappend offsets $offset
            if {$offset > $::env(RX_BAND_MAX_OFFSET) || ![$inst isFixed]} {
                lappend faults [format "%s %s stands %.2f um from its pin, %s" $name [$inst getName] $offset \
                    [$inst getPlacementStatus]]
            }
        }
    }

    set corners [lmap corner [sta::corners] {$corner name}]
    set spreads {}
    foreach corner $corners {
        foreach side {max min} {
            set delays {}
            foreach bit [receive_bits] {
                set term [lindex $bit 1]
                set end [lindex [find_timing_paths -from [get_ports [$term getName]] -path_delay $side -corner $corner] 0]
                # The points are read at once, because the next search reuses their storage.
                set start [get_property [lindex [get_property $end points] 0] arrival]
                lappend delays [expr {[get_property $end arrival] - $start}]
            }
            set low [tcl::mathfunc::min {*}$delays]
            set high [tcl::mathfunc::max {*}$delays]
            lappend spreads [expr {$high - $low}]
            puts [format "receive band %s %s: %d bits, pin to flop %.1f to %.1f ps, spread %.1f ps" \
                $corner [expr {$side eq "max" ? "late" : "early"}] [llength $delays] $low $high [expr {$high - $low}]]
        }
    }
    set spread [tcl::mathfunc::max {*}$spreads]
    puts [format "receive band: spread %.1f ps (limit %s), cells up to %.2f um from their pins, %d faults" \
        $spread $::env(RX_SPREAD_LIMIT) [tcl::mathfunc::max {*}$offsets] [llength $faults]]
    foreach fault $faults {
        puts "receive band fault: $fault"
    }
    if {[llength $faults] > 0 || $spread > $::env(RX_SPREAD_LIMIT)} {
        error "receive band broken"
    }
    return $spread
}
