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
