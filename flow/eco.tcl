source flow/load.tcl

# HOLD RECOVERY
# Hold repair before routing pads its ends against estimated wires. On the
# extracted wires some chains of hold cells are longer than their ends need,
# and they cost setup and area. Each chain gives up the cells that its
# worst end can spare at both corners, less the margin and a guard for the
# new wires, and the nets it joined are routed again.
if {[info exists ::env(HOLD_RECOVERY_GUARD)]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set recovery_spef [file rootname $::env(OUTPUT)]_recovery.spef
    write_spef $recovery_spef
    read_spef $recovery_spef
    set guard $::env(HOLD_RECOVERY_GUARD)
    set chains {}
    foreach inst [$block getInsts] {
        if {![regexp {^hold\d+$} [$inst getName]]} {
            continue
        }
        set input_net [[$inst findITerm A] getNet]
        set driver [$input_net getFirstOutput]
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

    # Each end keeps an account of the delay taken out ahead of it, so that
    # chains in series or on shared nets do not spend the same slack twice.
    set spent {}
    set removed {}
    set sinks {}
    foreach chain $chains {
        set names [lmap inst $chain {$inst getName}]
        set first [get_pins [lindex $names 0]/A]
        set budget {}
        set delays {}
        set ends {}
        foreach corner {slow fast} {
            set worst {}
            set available {}
            foreach path [find_timing_paths -path_delay min -through $first -corner $corner \
                -group_path_count 10000 -endpoint_path_count 1] {
                set key [get_full_name [get_property $path endpoint]],$corner
                lappend ends $key
                set used [expr {[dict exists $spent $key] ? [dict get $spent $key] : 0.0}]
                lappend available [expr {[get_property $path slack] - $::env(HOLD_MARGIN) - $guard - $used}]
                if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                    set worst $path
                }
            }
            if {$worst eq ""} {
                set budget {}
                break
            }
            dict set budget $corner [tcl::mathfunc::min {*}$available]
            set arrivals {}
            foreach point [get_property $worst points] {
                dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
            }
            foreach name $names {
                dict set delays $name,$corner [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
            }
        }
        if {$budget eq ""} {
            continue
        }
        foreach name $names {
            if {[dict get $delays $name,slow] > [dict get $budget slow] || [dict get $delays $name,fast] > [dict get $budget fast]} {
                continue
            }
            foreach corner {slow fast} {
                dict set budget $corner [expr {[dict get $budget $corner] - [dict get $delays $name,$corner]}]
            }
            foreach key $ends {
                set corner [lindex [split $key ,] end]
                dict set spent $key [expr {([dict exists $spent $key] ? [dict get $spent $key] : 0.0) + [dict get $delays $name,$corner]}]
            }
            lappend removed $name
            set output [[$block findInst $name] findITerm Y]
            foreach term [[$output getNet] getITerms] {
                if {$term ne $output} {
                    lappend sinks [list [[$term getInst] getName] [[$term getMTerm] getName]]
                }
            }
        }
    }
    puts "hold recovery: [llength $removed] of the hold cells in [llength $chains] chains are no longer needed"

    if {[llength $removed] > 0} {
        global_route -start_incremental
        remove_buffers {*}$removed
        set touched {}
        foreach sink $sinks {
            lassign $sink inst_name pin_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                continue
            }
            set net [[$inst findITerm $pin_name] getNet]
            if {$net ne "NULL"} {
                dict set touched [$net getName] $net
            }
        }
        dict for {name net} $touched {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -droute_end_iter 64
    }
    set summary [open $::env(REPORTS)/$::env(STAGE)_recovery.txt w]
    puts $summary "hold_cells_removed [llength $removed]"
    puts $summary "hold_chains [llength $chains]"
    close $summary
}

# ROUTED REPAIR
# The last setup and hold misses are mended on extracted wires of the routed
# database, and only the changed nets are routed again.
source $::env(ROUTED_REPAIR)
check_placement
global_connect

set base [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $base.def

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $base.spef
read_spef $base.spef
source flow/report_stage.tcl
set markers [detailed_route -check_only -output_drc $::env(REPORTS)/$::env(STAGE)_drc.rpt]
