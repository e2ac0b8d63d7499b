# These names must not clash with the global variables of the constraints.
set grade_view $::env(VIEW)
set grade_mode $::env(SIGNOFF_MODE)
set grade_output $::env(OUTPUT)
set grade_paths_per_class 3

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
    set first ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$first eq ""} {
            set first $arrival
        }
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
    set capture [get_property $path endpoint_clock_pin]
    set skew 0.0
    if {$capture ne "" && ![get_property [get_property $path startpoint] is_port]} {
        set skew [expr {$first - [get_property $capture arrival_min_rise]}]
    }
    return [list $cells $cell_delay $wire_delay $fanout $skew $flavours]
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
    foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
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
        lassign [path_figures $worst] cells cell_delay wire_delay fanout skew flavours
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
close $summary
puts "grade paths $grade_view $grade_mode $::env(CORNER): done"
