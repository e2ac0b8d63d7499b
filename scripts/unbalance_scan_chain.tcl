read_db $::env(INPUT)
set block [ord::get_db_block]

# The first quarter of chain 1 moves to the head of chain 2, as a bad input
# for the chain length check. Three scan inputs trade their nets, so every
# flop stays on a chain and only the lengths change.
proc next_flop {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|HB|INV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match DLL* $master]} {
                lappend nets [[$inst findITerm Q] getNet]
            }
        }
    }
    error "unbalance_scan_chain: no scan flop after [$net getName]"
}

set bits [lmap entry $::env(SCAN_CHAINS) {lindex [split $entry :] 1}]
set first_chain [lindex $bits 1]
set second_chain [lindex $bits 2]
set chain {}
set inst [next_flop [[$block findBTerm "scan_in\[$first_chain\]"] getNet]]
while 1 {
    lappend chain $inst
    if {[catch {next_flop [[$inst findITerm QN] getNet]} inst]} {
        break
    }
}
set moved [expr {[llength $chain] / 4}]
set head [lindex $chain 0]
set rest [lindex $chain $moved]
set other [next_flop [[$block findBTerm "scan_in\[$second_chain\]"] getNet]]

set nets [lmap flop [list $head $rest $other] {[$flop findITerm SI] getNet}]
foreach flop [list $rest $other $head] net $nets {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $net
}
puts "unbalance_scan_chain: $moved flops of chain $first_chain now lead chain $second_chain"
write_db $::env(OUTPUT)
