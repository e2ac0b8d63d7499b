source flow/load.tcl
read_spef $::env(SPEF)

# HOLD CHAINS
set chains {}
foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} {
        continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {^hold\d+$} [[$driver getInst] getName]]} {
        continue
    }
    set chain [list $inst]
    while {1} {
        set output [[lindex $chain end] findITerm Y]
        set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
        if {[llength $loads] != 1 || ![regexp {^hold\d+$} [[[lindex $loads 0] getInst] getName]]} {
            break
        }
        lappend chain [[lindex $loads 0] getInst]
    }
    lappend chains $chain
}

# PATH CLASSES
# A chain counts for the worst hold path through its first cell, at the
# corner where that path has the least slack.
proc side {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set master [get_property [get_property $pin instance] ref_name]
    if {$master eq $::env(LANE_MASTER)} {
        return lane
    }
    if {$master eq $::env(SRAM_MASTER)} {
        return SRAM
    }
    return top
}

set cells {}
set counts {}
set names {}
foreach chain $chains {
    set first [get_pins [[lindex $chain 0] getName]/A]
    set worst {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -through $first -corner $corner] {
            if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
    }
    if {$worst eq ""} {
        set class "no hold path"
    } else {
        set class "[side [get_property $worst startpoint]] to [side [get_property $worst endpoint]]"
    }
    dict incr counts $class
    dict incr cells $class [llength $chain]
    foreach inst $chain {
        dict incr names "$class [[$inst getMaster] getName]"
    }
}

set report [open $::env(OUTPUT) w]
puts $report [format "%-16s %8s %8s" class chains cells]
set total 0
foreach class [lsort [dict keys $cells]] {
    puts $report [format "%-16s %8d %8d" $class [dict get $counts $class] [dict get $cells $class]]
    incr total [dict get $cells $class]
}
puts $report [format "%-16s %8d %8d" total [llength $chains] $total]
puts $report ""
foreach key [lsort [dict keys $names]] {
    puts $report [format "%-40s %6d" $key [dict get $names $key]]
}
close $report
puts "hold cells by path: $total cells in [llength $chains] chains, see $::env(OUTPUT)"
