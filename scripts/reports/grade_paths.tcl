# These names must not clash with the global variables of the constraints.
set grade_view $::env(VIEW)
set grade_mode $::env(SIGNOFF_MODE)
set grade_output $::env(OUTPUT)
set grade_paths_per_class 3
# Ends under this slack are listed, 0 ps unless a run asks for those that
# meet narrowly too.
set grade_slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]

# DESIGN
# A level alone with its macros' views, or the whole hierarchy flat.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design -hier $::env(DESIGN)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {$grade_view eq "flat" && $grade_mode eq "func"} {
    # The lanes' receive crossing, bounded as the lane's own constraints bound it.
    set_max_delay $::env(CLOCK_PERIOD) -ignore_clock_latency -from [get_clocks rx_clk*] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks rx_clk*] -to [get_clocks core_clk]
}

read_spef $::env(SPEF)
if {$grade_view eq "flat"} {
    foreach lane $::env(LANE_INSTANCES) {
        read_spef -path $lane $::env(LANE_SPEF)
    }
}

# CLASSES
# An end is sorted by where its path starts and ends: a port, an SRAM pin, a
# lane pin (at the top alone), a receive capture flop, the other level in
# flat timing, or else the unit of the end register.
proc pin_place {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set instance [get_property $pin instance]
    if {[get_property $instance is_memory] || [get_property [get_property $instance liberty_cell] name] eq "fakeram_256x64"} {
        return sram
    }
    if {[get_property $instance is_macro]} {
        return lane_pin
    }
    set name [get_full_name $instance]
    if {[regexp {^(u_lane\d)/} $name -> lane]} {
        return lane
    }
    return own
}

proc unit_of {pin} {
    set name [get_full_name $pin]
    regsub {^u_lane\d/} $name {} name
    if {[regexp {^(u_[a-z_]+)/} $name -> unit]} {
        return $unit
    }
    if {[regexp {^(u_[a-z_]+)[\.\[]} $name -> unit]} {
        return $unit
    }
    return other
}

proc path_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set from [pin_place $start]
    set to [pin_place $end]
    if {$::grade_view eq "flat"} {
        set start_level [expr {$from eq "lane" ? [lindex [split [get_full_name $start] /] 0] : "top"}]
        set end_level [expr {$to eq "lane" ? [lindex [split [get_full_name $end] /] 0] : "top"}]
        if {$from eq "port" || $to eq "port"} {
            return top_ports
        }
        if {$start_level ne $end_level} {
            return border
        }
        return [expr {$start_level eq "top" ? "top_internal" : "lane_internal"}]
    }
    if {$from eq "sram" || $to eq "sram"} {
        return sram_pins
    }
    if {$from eq "lane_pin" || $to eq "lane_pin"} {
        return lane_pins
    }
    if {$from eq "port" && [string match rx_* [get_full_name $start]]} {
        return capture
    }
    if {$from eq "port" || $to eq "port"} {
        return ports
    }
    if {$::grade_view eq "lane"} {
        return "unit [unit_of $end]"
    }
    return internal
}

# CAUSE
# The figures that tell a path's cause apart: cells in series, the share of
# wire delay, the largest fanout, the clock skew against it and the slowest
# threshold flavour on it.
proc path_figures {path} {
    set cells 0
    set cell_delay 0.0
    set wire_delay 0.0
    set fanout 0
    set flavours {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                incr cells
                set cell_delay [expr {$cell_delay + $step}]
                set master [get_property [get_property [get_property $pin instance] liberty_cell] name]
                if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
                    dict incr flavours $flavour
                }
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne ""} {
                    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                    set fanout [expr {max($fanout, $loads)}]
                }
            } else {
                set wire_delay [expr {$wire_delay + $step}]
            }
        }
        set previous $arrival
    }
    return [list $cells $cell_delay $wire_delay $fanout $flavours]
}

# The skew that a path pays is read from its report: the launch clock's
# arrival at the first register less the capture clock's at the second, less
# the edge and the reconvergence credit.
proc path_skew {delay from to} {
    set report [file rootname $::grade_output].path
    report_checks -path_delay $delay -from $from -to $to -format full_clock_expanded -digits 2 > $report
    set lines [split [exec cat $report] \n]
    file delete $report
    set clocks {}
    set edges {}
    set credit 0.0
    foreach line $lines {
        if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+\^?v?\s*clock \S+ \((rise|fall) edge\)} $line -> time]} {
            lappend edges $time
        } elseif {[regexp {\s([-0-9.]+)\s+[\^v] \S+/(CLK|CLK_N|clk) \(} $line -> time]} {
            lappend clocks $time
        } elseif {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
            set credit $value
        }
    }
    if {[llength $clocks] < 2 || [llength $edges] < 2} {
        return 0.0
    }
    set launch [expr {[lindex $clocks 0] - [lindex $edges 0]}]
    set capture [expr {[lindex $clocks end] - [lindex $edges end]}]
    return [expr {$launch - $capture - $credit}]
}


proc cause_of {cells cell_delay wire_delay fanout skew} {
    set total [expr {$cell_delay + $wire_delay}]
    if {$total > 0 && $wire_delay / $total > 0.35} {
        return wire
    }
    if {$fanout > 24} {
        return fanout
    }
    if {$skew > 40} {
        return "clock skew"
    }
    if {$cells >= 14} {
        return "logic depth"
    }
    return "cell choice"
}

# REPORT
set summary [open $grade_output w]
set details [file rootname $grade_output].paths
close [open $details w]
puts $summary "view,mode,corner,check,class,count,wns_ps,tns_ps,worst_start,worst_end,cells,cell_ps,wire_ps,fanout,skew_ps,flavours,cause"
foreach {check delay} {setup max hold min} {
    set classes {}
    foreach path [find_timing_paths -path_delay $delay -slack_max $grade_slack_max -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [get_property $path slack]
        set class [path_class $path]
        dict lappend classes $class [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    puts "NOTE $grade_view $grade_mode $::env(CORNER) $check: [dict size $classes] classes with failing ends"
    dict for {class ends} $classes {
        set ends [lsort -real -index 0 $ends]
        set tns 0.0
        foreach end $ends {
            set tns [expr {$tns + [lindex $end 0]}]
        }
        lassign [lindex $ends 0] wns start end
        set worst [lindex [find_timing_paths -path_delay $delay -from $start -to $end] 0]
        lassign [path_figures $worst] cells cell_delay wire_delay fanout flavours
        set skew [expr {$check eq "setup" ? [path_skew $delay $start $end] : 0.0}]
        set cause [expr {$check eq "setup" ? [cause_of $cells $cell_delay $wire_delay $fanout $skew] : "hold"}]
        puts $summary [format "%s,%s,%s,%s,%s,%d,%.1f,%.1f,%s,%s,%d,%.1f,%.1f,%d,%.1f,%s,%s" $grade_view $grade_mode \
            $::env(CORNER) $check $class [llength $ends] $wns $tns $start $end $cells $cell_delay $wire_delay $fanout \
            $skew [string map {" " ":"} $flavours] $cause]
        puts [format "%-6s %-28s %6d ends  WNS %8.1f ps  TNS %10.1f ps  %s" $check $class [llength $ends] $wns $tns $cause]
        set heading [open $details a]
        puts $heading "== $check $class: [llength $ends] ends, WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps"
        close $heading
        foreach end [lrange $ends 0 [expr {$grade_paths_per_class - 1}]] {
            report_checks -path_delay $delay -from [lindex $end 1] -to [lindex $end 2] -format full_clock_expanded \
                -fields {fanout cap slew} -digits 1 >> $details
        }
    }
}
# PORT BUDGETS
# The worst setup slack on each side of the lane's core_clk ports: inside the
# lane against its budgets, and across the border in flat timing.
if {$grade_mode eq "func" && $grade_view in {lane flat}} {
    set prefix [expr {$grade_view eq "lane" ? "" : "u_lane*/"}]
    set inputs [get_pins -quiet "${prefix}strobe_in* ${prefix}config_apply ${prefix}align_start"]
    set outputs [get_pins -quiet "${prefix}sample_out* ${prefix}cross_out* ${prefix}align_ready ${prefix}burst_window* ${prefix}mask_hit* ${prefix}status_run"]
    if {$grade_view eq "lane"} {
        set inputs [get_ports {strobe_in* config_apply align_start}]
        set outputs [get_ports {sample_out* cross_out* align_ready burst_window* mask_hit* status_run}]
        set into [find_timing_paths -path_delay max -from $inputs]
        set out_of [find_timing_paths -path_delay max -to $outputs]
    } else {
        set into [find_timing_paths -path_delay max -through $inputs]
        set out_of [find_timing_paths -path_delay max -through $outputs]
    }
    if {[llength $into] != 1 || [llength $out_of] != 1} {
        error "grade paths: no path through the lane's core_clk ports"
    }
    foreach {side path} [list inputs [lindex $into 0] outputs [lindex $out_of 0]] {
        set line [format "%s,%s,%s,ports,lane core_clk %s,1,%.1f,0.0,%s,%s,,,,,,," $grade_view $grade_mode $::env(CORNER) $side \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        puts $summary $line
        puts "ports  lane core_clk $side worst setup slack [format %.1f [get_property $path slack]] ps"
    }
}

close $summary
puts "grade paths $grade_view $grade_mode $::env(CORNER): done"
