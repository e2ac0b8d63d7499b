# SCAN ORDER BY CLOCK LEAF
# Sourced by the clock tree stage once the trees are built. The chains were
# stitched after global placement in bands by place, before any tree existed,
# so neighbours in a chain often hang on different leaves of the tree, and
# the shift path from one to the next, with no logic on it, then needs hold
# cells for the skew between the two leaves. Here each piece of a chain
# between two ends (a port, a lockup latch, a kept capture flop or the chain's
# last flop) keeps its flops, its first and its last, and orders the flops in between by the leaf
# net at their clock pins: the leaves follow one another in the mean place
# that the old order gave their flops, and the flops of one leaf keep their
# old order. Chains, lengths, domains, lockup latches and ends are unchanged.

# The scan input of a flop, a lockup latch's D or the scan output buffer's A,
# traced back through the buffers and inverter pairs that the placement
# repair may have put on the way, to the flop, latch or port that drives it.
proc scan_source {term} {
    set net [$term getNet]
    set inversions 0
    while {1} {
        if {$net eq "NULL"} {
            error "scan order: [[$term getInst] getName]/[[$term getMTerm] getName] is not connected"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            if {[llength [$net getBTerms]] != 1} {
                error "scan order: net [$net getName] has no driver"
            }
            set source [list port [lindex [$net getBTerms] 0]]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set source [list flop $inst]
            break
        }
        if {$master eq $::env(SCAN_LOCKUP_CELL)} {
            set source [list latch $inst]
            break
        }
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB)} $master]} {
            error "scan order: [[$term getInst] getName] is reached through [$inst getName] ($master)"
        }
        set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
    if {$inversions % 2} {
        error "scan order: [[$term getInst] getName] is reached through an odd number of inverters"
    }
    return $source
}

proc clock_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# The successor of every flop and latch in the chains, and the chain heads.
set next {}
set heads {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
        set term [$inst findITerm SI]
    } elseif {$master eq $::env(SCAN_LOCKUP_CELL)} {
        set term [$inst findITerm D]
    } elseif {[string match scan_out_buffer_* [$inst getName]]} {
        set term [$inst findITerm A]
    } else {
        continue
    }
    lassign [scan_source $term] kind source
    if {$kind eq "port"} {
        dict set heads [$source getName] $inst
    } else {
        if {[dict exists $next $source]} {
            error "scan order: [$source getName] feeds two scan inputs"
        }
        dict set next $source $inst
    }
}

set reordered 0
set left_nets {}
set moved_pins 0
set transitions_before 0
set transitions_after 0
set chain_count 0
dict for {port head} $heads {
    # The chain as a list of items, then cut into pieces of flops.
    set chain {}
    set inst $head
    while {1} {
        lappend chain $inst
        if {![dict exists $next $inst]} {
            break
        }
        set inst [dict get $next $inst]
        if {[llength $chain] > [llength $scan_flops] + 100} {
            error "scan order: the chain from $port does not end"
        }
    }
    if {![string match scan_out_buffer_* [[lindex $chain end] getName]]} {
        error "scan order: the chain from $port ends at [[lindex $chain end] getName]"
    }
    incr chain_count
    set pieces {}
    set piece {}
    foreach inst $chain {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            lappend piece $inst
        } else {
            if {[llength $piece]} {
                lappend pieces $piece
            }
            set piece {}
        }
    }

    foreach piece $pieces {
        set count [llength $piece]
        for {set index 1} {$index < $count} {incr index} {
            if {[clock_leaf [lindex $piece $index]] ne [clock_leaf [lindex $piece $index-1]]} {
                incr transitions_before
            }
        }
        if {$count < 4} {
            continue
        }
        set first [lindex $piece 0]
        set last [lindex $piece end]
        set inner [lrange $piece 1 end-1]
        # Leaves in the mean position of their flops in the old order; the
        # leaf of the first flop leads and that of the last one closes.
        set members {}
        set index 0
        foreach inst $inner {
            dict lappend members [clock_leaf $inst] [list $index $inst]
            incr index
        }
        set keyed {}
        dict for {leaf items} $members {
            set mean [expr {[tcl::mathop::+ 0.0 {*}[lmap item $items {lindex $item 0}]] / [llength $items]}]
            if {$leaf eq [clock_leaf $first]} {
                set mean -1.0
            } elseif {$leaf eq [clock_leaf $last]} {
                set mean 1e9
            }
            lappend keyed [list $mean $leaf]
        }
        set order {}
        foreach item [lsort -real -index 0 [lsort -index 1 $keyed]] {
            foreach member [dict get $members [lindex $item 1]] {
                lappend order [lindex $member 1]
            }
        }
        set new_piece [concat [list $first] $order [list $last]]
        for {set index 1} {$index < $count} {incr index} {
            if {[clock_leaf [lindex $new_piece $index]] ne [clock_leaf [lindex $new_piece $index-1]]} {
                incr transitions_after
            }
        }
        # Each scan input from the second flop to the last takes the output
        # of the flop now before it.
        for {set index 1} {$index < $count} {incr index} {
            set inst [lindex $new_piece $index]
            set source [lindex $new_piece $index-1]
            set si [$inst findITerm SI]
            set wanted [[$source findITerm QN] getNet]
            if {[$si getNet] ne $wanted} {
                lappend left_nets [$si getNet]
                $si disconnect
                $si connect $wanted
                incr moved_pins
            }
        }
        incr reordered
    }
}
if {$chain_count == 0} {
    error "scan order: no chain found"
}

# Buffers that only fed the old scan inputs are left without loads.
proc loads {net} {
    return [expr {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] \
        + [llength [$net getBTerms]]}]
}
set removed 0
set left_nets [lsort -unique [lmap net $left_nets {$net getName}]]
while {[llength $left_nets]} {
    set net [$block findNet [lindex $left_nets 0]]
    set left_nets [lrange $left_nets 1 end]
    if {$net eq "NULL" || [loads $net] > 0} {
        continue
    }
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
        continue
    }
    set input [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
        lappend left_nets [$input getName]
    }
}
puts [format "scan order by leaf: %d chains, %d pieces reordered, %d scan inputs joined anew, leaf changes %d before and %d after, %d unloaded buffers removed" \
    $chain_count $reordered $moved_pins $transitions_before $transitions_after $removed]
