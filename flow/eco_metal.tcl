read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)

proc refuse {message} {
    puts "FAIL metal_only: $message"
    exit 1
}

# PLACEMENT BEFORE
set placement {}
foreach inst [$block getInsts] {
    dict set placement [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# CHANGES
# One line a gate: drive NET FUNCTION PIN=NET ..., which gives the net a new
# driver of that function with the named nets on its inputs.
set changes {}
set source [open $::env(CHANGES)]
set number 0
while {[gets $source line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[lindex $line 0] ne "drive" || [llength $line] < 4} {
        refuse "$::env(CHANGES) line $number is not 'drive NET FUNCTION PIN=NET ...': $line"
    }
    lappend changes [lrange $line 1 end]
}
close $source
if {[llength $changes] == 0} {
    refuse "$::env(CHANGES) holds no change"
}

proc tied {term} {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return 0
    }
    return [string match CORE_TIE* [[[[$net getFirstOutput] getInst] getMaster] getType]]
}

proc free_output {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# MAPPING
# Each new gate takes the nearest free spare of its function to the cell that
# drives the net now. A spare is free while its output is open.
set taken {}
set mapping {}
foreach change $changes {
    set inputs [lassign $change net_name function]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        refuse "no net $net_name"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        refuse "net $net_name has no cell driver to replace"
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set best {}
    set of_function 0
    foreach inst [$block getInsts] {
        if {![string match ${prefix}* [$inst getName]]
                || ![regexp "^${function}(x|_)" [[$inst getMaster] getName]]} {
            continue
        }
        incr of_function
        if {[dict exists $taken $inst] || ![free_output $inst]} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $inst $distance]
        }
    }
    if {$best eq ""} {
        refuse "net $net_name needs a new $function cell, and none of the $of_function spares of that function is free"
    }
    lassign $best spare distance
    dict set taken $spare 1

    # Every tied input must be given. A spare flop keeps its clock leaf
    # unless the line names another net for it.
    set pins {}
    foreach term [$spare getITerms] {
        if {[$term isInputSignal] && [tied $term]} {
            dict set pins [[$term getMTerm] getName] {}
        }
    }
    foreach input $inputs {
        lassign [split $input =] pin input_name
        set term [$spare findITerm $pin]
        if {$term eq "NULL" || ![$term isInputSignal]} {
            refuse "[[$spare getMaster] getName] has no input $pin"
        }
        set input_net [$block findNet $input_name]
        if {$input_net eq "NULL"} {
            refuse "no net $input_name"
        }
        dict set pins $pin $input_net
    }
    dict for {pin input_net} $pins {
        if {$input_net eq ""} {
            refuse "$net_name: input $pin of $function is not given"
        }
    }
    lappend mapping [list $net $driver $spare $pins]
    puts [format "metal_only: %s takes %s (%s) %.2f um from %s, %s" $net_name [$spare getName] \
        [[$spare getMaster] getName] [expr {double($distance) / $dbu}] [[$driver getInst] getName] $inputs]
}

# REWIRING
# Connections only: the replaced driver stays in place with its output open,
# and the spare keeps its spot.
global_route -start_incremental
set touched {}
foreach item $mapping {
    lassign $item net driver spare pins
    set held_spare [$spare isDoNotTouch]
    $spare setDoNotTouch 0
    foreach term [$spare getITerms] {
        set old [$term getNet]
        if {$old ne "NULL" && [dict exists $pins [[$term getMTerm] getName]]} {
            set held [$old isDoNotTouch]
            $old setDoNotTouch 0
            $term disconnect
            $old setDoNotTouch $held
            dict set touched [$old getName] $old
        }
    }
    $driver disconnect
    foreach term [$spare getITerms] {
        if {[$term isOutputSignal]} {
            $term connect $net
        }
    }
    dict for {pin input_net} $pins {
        [$spare findITerm $pin] connect $input_net
    }
    $spare setDoNotTouch $held_spare
    dict set touched [$net getName] $net
    dict for {pin input_net} $pins {
        dict set touched [$input_net getName] $input_net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "metal_only: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
global_route -end_incremental
set drc_report $::env(REPORTS)/metal_drc.rpt
detailed_route -droute_end_iter 64 -output_drc $drc_report
set markers [expr {[file exists $drc_report] ? [llength [regexp -all -inline -line {^violation type} [read [open $drc_report]]]] : 0}]
if {$markers > 0} {
    refuse "$markers routing violations left, see $drc_report"
}

# PLACEMENT AFTER
set changed {}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $placement [$inst getName]]} {
        lappend changed "[$inst getName] is new"
    } elseif {[dict get $placement [$inst getName]] ne $now} {
        lappend changed "[$inst getName] moved or changed"
    }
}
if {[llength [$block getInsts]] != [dict size $placement]} {
    lappend changed "[expr {[dict size $placement] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $changed] > 0} {
    refuse "[llength $changed] cells placed anew: [lrange $changed 0 4]"
}
check_placement

set base [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $base.def
write_verilog $base.v
puts "PASS metal_only [llength $mapping] gates on spares, no cell added, moved or removed"
