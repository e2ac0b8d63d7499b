source flow/load.tcl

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

# CHAINS BY DOMAIN
# Each chain holds the flops of one domain, as the constraints time its scan
# output. SCAN_CHAINS gives the domain and the scan port bit of every chain,
# and a domain with several chains is cut into pieces of equal length.
set chains {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] domain bit
    dict lappend chains $domain $bit
}
dict for {domain flops} $domains {
    puts [format "domain %-12s %6d flops, chains %s" $domain [llength $flops] \
        [expr {[dict exists $chains $domain] ? [dict get $chains $domain] : "none"}]]
    if {![dict exists $chains $domain]} {
        error "scan: no chain for domain $domain"
    }
}

# ORDER BY PLACE
# Within a domain the flops run in bands of 20 rows, west to east and back, so
# that each piece of a chain stays local.
set site [[lindex [$block getRows] 0] getSite]
set band [expr {20 * [$site getHeight]}]
set members {}
dict for {domain bits} $chains {
    if {![dict exists $domains $domain]} {
        error "scan: domain $domain has chains but no flops"
    }
    set keyed {}
    foreach inst [dict get $domains $domain] {
        lassign [$inst getLocation] x y
        set row_band [expr {$y / $band}]
        set along [expr {$row_band % 2 ? -$x : $x}]
        lappend keyed [list $row_band $along [$inst getName] $inst]
    }
    set sequence [lmap item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
        lindex $item 3
    }]
    set count [llength $sequence]
    set pieces [llength $bits]
    for {set piece 0} {$piece < $pieces} {incr piece} {
        set first [expr {$piece * $count / $pieces}]
        set last [expr {($piece + 1) * $count / $pieces - 1}]
        dict set members [lindex $bits $piece] [lrange $sequence $first $last]
    }
}

# STITCHING
# SDFH has only QN, so each flop shifts in the complement of the one before.
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
dict for {bit chain} $members {
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    if {[llength [[$scan_in getNet] getITerms]] != 0} {
        error "scan: scan_in\[$bit\] already drives logic"
    }

    # A chain must not end on the first stage of a synchronizer, which would
    # then reach a port without being synchronized.
    set end [expr {[llength $chain] - 1}]
    while {$end > 0 && [string match *stage1* [[lindex $chain $end] getName]]} {
        incr end -1
    }
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]

    set previous [$scan_in getNet]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]"]
            [$inst findITerm QN] connect $previous
        }
    }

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

    puts [format "chain %2d: %5d flops, last %s" $bit [llength $chain] [[lindex $chain end] getName]]
}
global_connect

write_db $::env(OUTPUT)
