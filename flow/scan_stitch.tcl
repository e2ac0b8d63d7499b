source flow/load.tcl

# Whether a flop's clock comes from a clock gate.
proc behind_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# SCAN FLOPS BY DOMAIN
# The shift clock reaches every flop through the clock muxes, so it names no
# domain.
set shift_clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_name $source] eq "scan_clk"} {
            lappend shift_clocks [get_name $clock]
        }
    }
}
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clocks {}
    foreach clock [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] {
        if {[get_name $clock] ni $shift_clocks} {
            lappend clocks [get_name $clock]
        }
    }
    if {[llength $clocks] != 1} {
        error "scan: [$inst getName] is clocked by [llength $clocks] functional clocks"
    }
    dict lappend domains [lindex $clocks 0] $inst
}

# CHAINS
# SCAN_CHAINS lists each chain as its domains in shift order and its scan
# port bit (core_clk+rx_clk:0). The last domain ends the chain and is the
# clock its scan output is timed against in func. Every chain gets the same
# length to within one flop.
set chains {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] order bit
    dict set chains $bit [split $order +]
}
set bits [lsort -integer [dict keys $chains]]
set total 0
dict for {domain flops} $domains {
    incr total [llength $flops]
}
set lengths {}
set index 0
foreach bit $bits {
    dict set lengths $bit [expr {($index + 1) * $total / [llength $bits] - $index * $total / [llength $bits]}]
    incr index
}
dict for {domain flops} $domains {
    set takers [lmap bit $bits {expr {$domain in [dict get $chains $bit] ? $bit : [continue]}}]
    puts [format "domain %-12s %6d flops, chains %s" $domain [llength $flops] [expr {[llength $takers] ? $takers : "none"}]]
    if {[llength $takers] == 0} {
        error "scan: no chain takes domain $domain"
    }
}
dict for {bit order} $chains {
    foreach domain $order {
        if {![dict exists $domains $domain]} {
            error "scan: chain $bit names domain $domain, which has no flops"
        }
    }
}

# ORDER BY PLACE
# Within a domain the flops run in bands of 20 rows, west to east and back, so
# that each piece of a chain stays local.
set site [[lindex [$block getRows] 0] getSite]
set band [expr {20 * [$site getHeight]}]
set sequences {}
set heights {}
dict for {domain flops} $domains {
    set keyed {}
    set height_sum 0.0
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row_band [expr {$y / $band}]
        set along [expr {$row_band % 2 ? -$x : $x}]
        lappend keyed [list $row_band $along [$inst getName] $inst]
        set height_sum [expr {$height_sum + $y}]
    }
    dict set sequences $domain [lmap item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
        lindex $item 3
    }]
    dict set heights $domain [expr {$height_sum / [llength $flops]}]
}

# SHARES
# The smallest domain is shared out first over the chains that list it, and
# each larger one fills what is left. A domain hands out its flops south to
# north, in the order of the mean height of the other domains of each chain,
# so that a piece lies near the flops it joins.
set need $lengths
set parts {}
foreach domain [lmap item [lsort -integer -index 0 [lmap {domain flops} $domains {list [llength $flops] $domain}]] {
    lindex $item 1
}] {
    set sequence [dict get $sequences $domain]
    set takers {}
    set wanted 0
    foreach bit $bits {
        set order [dict get $chains $bit]
        if {$domain ni $order} {
            continue
        }
        set others [lsearch -all -inline -not -exact $order $domain]
        set height [expr {[llength $others] ? [tcl::mathop::+ 0.0 {*}[lmap other $others {dict get $heights $other}]] / [llength $others] : [dict get $heights $domain]}]
        lappend takers [list $height $bit]
        incr wanted [dict get $need $bit]
    }
    if {[llength $sequence] > $wanted} {
        error "scan: $domain has [llength $sequence] flops, its chains take $wanted"
    }
    set first 0
    set count 0
    foreach taker [lsort -real -index 0 $takers] {
        set bit [lindex $taker 1]
        set share [expr {($count + [dict get $need $bit]) * [llength $sequence] / $wanted - $count * [llength $sequence] / $wanted}]
        incr count [dict get $need $bit]
        dict set parts $bit $domain [lrange $sequence $first [expr {$first + $share - 1}]]
        dict set need $bit [expr {[dict get $need $bit] - $share}]
        incr first $share
    }
}
dict for {bit left} $need {
    if {$left != 0} {
        error "scan: chain $bit is $left flops short"
    }
}

# A piece cut from a domain that several chains share runs in the direction
# that ends nearer the part after it, or starts nearer the part before it.
proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
set members {}
foreach bit $bits {
    set order [dict get $chains $bit]
    set pieces [lmap domain $order {dict get $parts $bit $domain}]
    for {set index 0} {$index < [llength $order]} {incr index} {
        set domain [lindex $order $index]
        set piece [lindex $pieces $index]
        set shared [llength [lmap other $bits {expr {$domain in [dict get $chains $other] ? $other : [continue]}}]]
        if {$shared < 2 || [llength $order] < 2 || [llength $piece] < 2} {
            continue
        }
        if {$index < [llength $order] - 1} {
            set next [lindex $pieces $index+1 0]
            set turn [expr {[distance [lindex $piece 0] $next] < [distance [lindex $piece end] $next]}]
        } else {
            set before [lindex $pieces $index-1 end]
            set turn [expr {[distance [lindex $piece end] $before] < [distance [lindex $piece 0] $before]}]
        }
        if {$turn} {
            lset pieces $index [lreverse $piece]
        }
    }
    # A piece followed by another domain ends on a lockup latch, whose D input
    # is a load in every mode. The first stage of a synchronizer must feed its
    # second stage alone, so the last flop before a latch is the nearest
    # other flop of the piece, moved to its end.
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
        set piece [lindex $pieces $index]
        set end [expr {[llength $piece] - 1}]
        while {$end >= 0 && [string match *stage1* [[lindex $piece $end] getName]]} {
            incr end -1
        }
        if {$end < 0} {
            error "scan: the [lindex $order $index] piece of chain $bit holds only first stages of synchronizers"
        }
        if {$end < [llength $piece] - 1} {
            set moved [lindex $piece $end]
            puts "chain $bit: [$moved getName] moved to the end of its piece, ahead of a lockup latch"
            lset pieces $index [concat [lreplace $piece $end $end] [list $moved]]
        }
    }
    set chain {}
    foreach domain $order piece $pieces {
        foreach inst $piece {
            lappend chain [list $domain $inst]
        }
    }
    dict set members $bit $chain
}

# STITCHING
# SDFH has only QN, so each flop shifts in the complement of the one before.
# Where the chain passes from one domain to the next it meets a lockup latch,
# clocked by the flop before it and open while that clock is low, so that the
# next tree may be up to half a shift period later or earlier. The latch is
# put beside the flop after it, since the wire from the flop before it only
# adds to the hold margin there.
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
set lockup_total 0
foreach bit $bits {
    set chain [dict get $members $bit]
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    if {[llength [[$scan_in getNet] getITerms]] != 0} {
        error "scan: scan_in\[$bit\] already drives logic"
    }

    # A chain must not end on the first stage of a synchronizer, which would
    # then reach a port without being synchronized, nor behind a clock gate,
    # whose insertion the scan output's budget does not allow for.
    set end [expr {[llength $chain] - 1}]
    while {$end > 0 && ([string match *stage1* [[lindex $chain $end 1] getName]] || [behind_gate [lindex $chain $end 1]])} {
        incr end -1
    }
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]

    set previous [$scan_in getNet]
    set previous_domain ""
    set previous_inst ""
    set lockups 0
    set order {}
    foreach item $chain {
        lassign $item domain inst
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${bit}_$lockups"]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set previous [odb::dbNet_create $block "scan_lockup_${bit}_${lockups}_q"]
            [$latch findITerm Q] connect $previous
            $latch setLocation {*}[$inst getLocation]
            $latch setPlacementStatus PLACED
            puts [format "chain %2d: [$latch getName] on %s, %.1f um from the flop before it to the flop after it" $bit \
                $previous_domain [expr {double([distance $previous_inst $inst]) / $dbu}]]
            incr lockups
        }
        if {$domain ne $previous_domain} {
            lappend order $domain
        }
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]"]
            [$inst findITerm QN] connect $previous
        }
        set previous_domain $domain
        set previous_inst $inst
    }
    incr lockup_total $lockups

    # The RTL ties scan_out low: its tie cell, and a port buffer behind it,
    # give way to a buffer from the last flop.
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
            error "scan: scan_out\[$bit\] is driven by [$driver getName], not by a tie"
        }
        $iterm disconnect
        set input NULL
        foreach term [$driver getITerms] {
            if {[$term isInputSignal]} {
                set input [$term getNet]
            }
        }
        odb::dbInst_destroy $driver
        if {$input ne "NULL" && [llength [$input getITerms]] == 1} {
            set tie [[lindex [$input getITerms] 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [$scan_out getFirstPinLocation] found pin_x pin_y
    $buffer setLocation $pin_x [expr {min($pin_y, [[$block getCoreArea] yMax] - [$buffer_master getHeight])}]
    $buffer setPlacementStatus PLACED

    puts [format "chain %2d: %5d flops, %d lockup latches, domains %s, last %s" $bit [llength $chain] $lockups \
        [join $order " > "] [[lindex $chain end 1] getName]]
}
puts "lockup latches: $lockup_total"
global_connect

write_db $::env(OUTPUT)
