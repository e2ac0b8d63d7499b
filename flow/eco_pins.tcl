# Each pin of a net with its cell, master and place, so that a net whose pins
# changed, were resized or moved reads differently from its 1.0 self.
proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] \
            {*}[$inst getOrigin] [$inst getOrient]]
    }
    foreach term [$net getBTerms] {
        lappend pins [list [$term getName] port]
    }
    return [lsort $pins]
}

# A net is routed again where its pins differ from those of the 1.0 database
# (a pin added or taken away, a cell resized or moved), where it is new, or
# where it lost the wire that it had in 1.0. The receive pins of the top join
# the lanes by abutment and have no wire in either. Gives the changed nets and
# how many of them only lost their wire.
proc changed_nets {block base_file} {
    set base {}
    set stream [open $base_file]
    while {[gets $stream line] >= 0} {
        lassign $line name pins wired
        dict set base $name [list $pins $wired]
    }
    close $stream

    set changed {}
    set unwired 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [net_pins $net]
        if {[llength $pins] < 2} {
            continue
        }
        set name [$net getName]
        if {![dict exists $base $name]} {
            lappend changed $net
            continue
        }
        lassign [dict get $base $name] base_pins wired
        if {$base_pins ne $pins} {
            lappend changed $net
        } elseif {$wired && [$net getWire] eq "NULL"} {
            lappend changed $net
            incr unwired
        }
    }
    return [list $changed $unwired]
}
