source flow/load.tcl

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. Their clock pins are taken off for the build and
# hung on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
        set term [$inst findITerm clk]
        dict set sram_clocks [$inst getName] [$term getNet]
        $term disconnect
    }
}

# CLOCK TREES
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -apply_ndr none

# Removes the tree buffers below a net and hangs their sinks on it.
proc remove_tree {net} {
    set block [ord::get_db_block]
    set sinks {}
    set frontier [list $net]
    while {[llength $frontier] > 0} {
        set next {}
        foreach current $frontier {
            foreach term [$current getITerms] {
                if {![$term isInputSignal]} {
                    continue
                }
                set inst [$term getInst]
                if {![string match clkbuf_* [$inst getName]]} {
                    lappend sinks $term
                    continue
                }
                set output [lindex [lmap item [$inst getITerms] {expr {[$item isOutputSignal] ? $item : [continue]}}] 0]
                lappend next [$output getNet]
                odb::dbInst_destroy $inst
            }
            if {$current ne $net} {
                odb::dbNet_destroy $current
            }
        }
        set frontier $next
    }
    foreach term $sinks {
        $term disconnect
        $term connect $net
    }
    return $sinks
}

# DIRECT CLOCKS
# The lanes' receive clocks run straight from the top's pins to the lane pins
# below them. A buffer of the tree builder can only stand in the rows above
# the lanes, which adds a long detour.
foreach port [expr {[info exists ::env(DIRECT_CLOCK_PORTS)] ? $::env(DIRECT_CLOCK_PORTS) : {}}] {
    set sinks [remove_tree [[$block findBTerm $port] getNet]]
    puts "direct clock $port: [llength $sinks] sinks"
}

# Splits a sorted list into the fewest runs of at most size items, all of
# nearly the same length.
proc split_runs {items size} {
    if {[llength $items] == 0} {
        return {}
    }
    set count [expr {int(ceil(double([llength $items]) / $size))}]
    set run_size [expr {int(ceil(double([llength $items]) / $count))}]
    set runs {}
    for {set start 0} {$start < [llength $items]} {incr start $run_size} {
        lappend runs [lrange $items $start [expr {$start + $run_size - 1}]]
    }
    return $runs
}

# RECEIVE CLOCK TREE
# The tree builder gives rx_clk four levels and over 200 ps of insertion at
# SS, which the receive delay cells cannot cover for hold. Its tree is
# replaced by a root buffer at the test clock mux and one leaf buffer for each
# group of nearby registers.
if {[info exists ::env(RX_CLOCK_PORT)]} {
    # The kept mux and capture flops are released while their clock pins are
    # joined anew, and kept again after.
    set kept [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
    foreach inst $kept {
        $inst setDoNotTouch 0
    }
    set port_net [[$block findBTerm $::env(RX_CLOCK_PORT)] getNet]
    set mux_input [lindex [remove_tree $port_net] 0]
    set mux [$mux_input getInst]

    # One small buffer at the pin, so that the port drives no logic.
    set input_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] rx_clock_input]
    set input_net [odb::dbNet_create $block rx_clock_input_net]
    $input_net setSigType CLOCK
    $mux_input disconnect
    [$input_buffer findITerm A] connect $port_net
    [$input_buffer findITerm Y] connect $input_net
    $mux_input connect $input_net
    lassign [$mux getLocation] mux_x mux_y
    $input_buffer setLocation $mux_x $mux_y
    $input_buffer setPlacementStatus PLACED
    set root_net [lindex [lmap term [$mux getITerms] {expr {[$term isOutputSignal] ? [$term getNet] : [continue]}}] 0]
    set sinks [remove_tree $root_net]
    foreach term $sinks {
        $term disconnect
    }

    # Groups of sinks. The capture flops get leaf buffers of their own, in runs
    # along the band, so that their skew does not follow where the FIFO lands.
    # The other registers go in bands by height, then in runs along each band.
    source flow/receive_band.tcl
    set group_size $::env(RX_LEAF_FANOUT)
    set capture_flops {}
    foreach bit [receive_bits] {
        dict set capture_flops [[lindex $bit 3] getName] 1
    }
    set keyed {}
    set capture_keyed {}
    foreach term $sinks {
        lassign [$term getAvgXY] found x y
        if {[dict exists $capture_flops [[$term getInst] getName]]} {
            lappend capture_keyed [list $x $y $term]
        } else {
            lappend keyed [list $x $y $term]
        }
    }
    set groups [split_runs [lsort -real -index 0 $capture_keyed] $group_size]
    set capture_groups [llength $groups]
    set keyed [lsort -real -index 1 $keyed]
    set band_count [expr {max(1, int(round(sqrt(double([llength $keyed]) / $group_size / 4))))}]
    set band_size [expr {int(ceil(double([llength $keyed]) / $band_count))}]
    for {set first 0} {$first < [llength $keyed]} {incr first $band_size} {
        set band [lsort -real -index 0 [lrange $keyed $first [expr {$first + $band_size - 1}]]]
        lappend groups {*}[split_runs $band $group_size]
    }

    set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(RX_ROOT_BUFFER)] rx_clock_root]
    [$root findITerm A] connect $root_net
    set trunk [odb::dbNet_create $block rx_clock_trunk_net]
    $trunk setSigType CLOCK
    [$root findITerm Y] connect $trunk
    $root setLocation $mux_x [expr {$mux_y + [[$mux getMaster] getHeight]}]
    $root setPlacementStatus PLACED

    # The capture leaves hang on a buffer of their own beside the root. Straight
    # on the trunk they took rx_clk 46 ps before the mean of the domain, whose
    # FIFO spreads 75 um north, against the sign-off's 50 ps for port registers.
    set leaf_master [[ord::get_db] findMaster $::env(RX_LEAF_BUFFER)]
    set band_feed [odb::dbInst_create $block $leaf_master rx_clock_band]
    set band_net [odb::dbNet_create $block rx_clock_band_net]
    $band_net setSigType CLOCK
    [$band_feed findITerm A] connect $trunk
    [$band_feed findITerm Y] connect $band_net
    $band_feed setLocation $mux_x [expr {$mux_y + 2 * [[$mux getMaster] getHeight]}]
    $band_feed setPlacementStatus PLACED

    set index 0
    foreach group $groups {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
        set leaf [odb::dbInst_create $block $leaf_master rx_clock_leaf_$index]
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
        [$leaf findITerm A] connect [expr {$index < $capture_groups ? $band_net : $trunk}]
        set leaf_net [odb::dbNet_create $block rx_clock_leaf_net_$index]
        $leaf_net setSigType CLOCK
        [$leaf findITerm Y] connect $leaf_net
        foreach item $group {
            [lindex $item 2] connect $leaf_net
        }
        incr index
    }
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
    puts "receive clock tree: [llength $sinks] sinks on $index leaf buffers"
}
detailed_placement

# SRAM CLOCK PINS ON THE TREE
# Each SRAM gets a buffer of its own beside the leaf buffer of its clock that
# stands nearest to its clock pin. Hung on the leaf net itself, the SRAM's
# 25 fF clock pin slowed the edge at the leaf's registers past the slew limit.
# The buffer is fed SRAM_CLOCK_ADVANCE tree levels above that leaf, so that
# the SRAM sees the clock some 30 ps a level before its registers do. Its
# inputs need 50 ps of hold, which at the registers' own clock took some
# 1,700 chains of delay cells, and its outputs come 218 ps after the clock.
proc leaf_nets {root} {
    set leaves {}
    set frontier [list $root]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            set drives_registers 0
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} {
                    continue
                }
                set inst [$term getInst]
                if {[[$inst getMaster] isSequential]} {
                    set drives_registers 1
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
            if {$drives_registers} {
                lappend leaves $net
            }
        }
        set frontier $next
    }
    return $leaves
}

set sram_trunks {}
dict for {name root} $sram_clocks {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best NULL
    set best_distance 1e30
    foreach net [leaf_nets $root] {
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                lassign [$term getAvgXY] found x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq "NULL"} {
        $pin connect $root
        continue
    }
    set leaf [lindex [lmap term [$best getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] 0]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
        $pin connect $best
        continue
    }
    set leaf_input [lindex [lmap term [$leaf getITerms] {expr {[$term isInputSignal] ? [$term getNet] : [continue]}}] 0]
    for {set level 0} {$level < $::env(SRAM_CLOCK_ADVANCE)} {incr level} {
        set parent [lindex [lmap term [$leaf_input getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] 0]
        if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
            break
        }
        set leaf_input [lindex [lmap term [$parent getITerms] {expr {[$term isInputSignal] ? [$term getNet] : [continue]}}] 0]
    }
    # Where the climb ends on the output of a test clock mux, the SRAM buffers
    # hang on a buffer of their own beside the mux. With all twelve on the mux
    # output, the top's mux took 162 ps at SS.
    set driver [lindex [lmap term [$leaf_input getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] 0]
    if {$driver ne "" && ![string match BUF* [[$driver getMaster] getName]]} {
        set key [$leaf_input getName]
        if {![dict exists $sram_trunks $key]} {
            set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] sram_clock_trunk_[dict size $sram_trunks]]
            set trunk_net [odb::dbNet_create $block sram_clock_trunk_net_[dict size $sram_trunks]]
            $trunk_net setSigType CLOCK
            [$trunk findITerm A] connect $leaf_input
            [$trunk findITerm Y] connect $trunk_net
            $trunk setLocation {*}[$driver getLocation]
            $trunk setPlacementStatus PLACED
            dict set sram_trunks $key $trunk_net
        }
        set leaf_input [dict get $sram_trunks $key]
    }
    set safe_name [regsub -all {[^A-Za-z0-9_]} $name _]
    set buffer [odb::dbInst_create $block [$leaf getMaster] ${safe_name}_clock]
    set sram_net [odb::dbNet_create $block ${safe_name}_clock_net]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $leaf_input
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    $buffer setLocation {*}[$leaf getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "SRAM %s clock beside %s, %.1f um away, fed %d levels above it from %s" $name [$leaf getName] \
        [expr {$best_distance / $dbu}] $level [$leaf_input getName]]
}
detailed_placement

# SCAN ORDER
source flow/scan_by_leaf.tcl

# CONSTRAINTS WITH THE TREE
# The flow's constraints add the port delays of both modes with -add_delay, so
# the delays from before the tree are removed before they are read again.
foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew

# TIMING REPAIR
# RVT and the HB delay cells are freed for hold repair only. Setup repair with
# RVT at hand trades most of the LVT base for it.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(LAYOUT_DONT_USE)
set_dont_use $::env(HOLD_DONT_USE)
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    unset_dont_use $::env(HOLD_DELAY_CELLS)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# LEGALIZATION
detailed_placement
check_placement
global_connect

set base [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $base.def

source flow/report_stage.tcl
