# The constraints set variables of their own at the global level, so these
# names must not clash with theirs.
set flat_mode $::env(SIGNOFF_MODE)
set flat_corner $::env(CORNER)
set flat_period [expr {[info exists ::env(CLOCK_PERIOD)] ? $::env(CLOCK_PERIOD) : 1000}]
set lane_instances $::env(LANE_INSTANCES)
set failures 0

proc check {name value limit passed unit} {
    set verdict [expr {$passed ? "PASS" : "FAIL"}]
    set figure [format [expr {[string is integer $value] ? "%8d" : "%8.1f"}] $value]
    puts [format "%s %s %s %-28s %s %s, %s" $verdict $::flat_mode $::flat_corner $name $figure $unit $limit]
    if {!$passed} {
        incr ::failures
    }
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# DESIGN
# Timing only: the netlists are linked from Liberty, and the tap cells,
# which no library holds, stay empty boxes.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
link_design -hier trg_top

# CONSTRAINTS
# The top's constraints with propagated clocks. The receive crossing inside
# each lane is bounded as the lane's own constraints bound it.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {$flat_mode eq "func"} {
    # The top's constraints were written for one grade, and the crossing
    # bound must be that of the same grade.
    set flat_sdc_period [get_property [get_clocks core_clk] period]
    if {abs($flat_sdc_period - $flat_period) > 0.5} {
        error "flat timing: core_clk has a period of $flat_sdc_period ps in $::env(SDC_FILE), but CLOCK_PERIOD is $flat_period"
    }
    puts "NOTE $flat_mode $flat_corner core_clk and rx_clk period $flat_period ps"
    set_max_delay $flat_period -ignore_clock_latency -from [get_clocks rx_clk*] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks rx_clk*] -to [get_clocks core_clk]
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach lane $lane_instances {
    read_spef -path $lane $::env(LANE_SPEF)
}
puts "NOTE $flat_mode $flat_corner parasitics $::env(TOP_SPEF), and $::env(LANE_SPEF) for each of $lane_instances"
report_parasitic_annotation -report_unannotated > $::env(DETAILS).unannotated
set unannotated [open $::env(DETAILS).unannotated]
regexp {Found (\d+) unannotated drivers} [read $unannotated] -> unannotated_count
close $unannotated
puts "NOTE $flat_mode $flat_corner $unannotated_count drivers without parasitics, listed in $::env(DETAILS).unannotated"
if {$::env(SPEF_SHARED)} {
    puts "NOTE $flat_mode $flat_corner one extraction corner, so the same SPEF serves SS and FF"
}
set clock_buffers [llength [get_cells -hierarchical -quiet -filter "ref_name =~ *BUF*" *clk*]]
if {$clock_buffers == 0} {
    puts "NOTE $flat_mode $flat_corner no clock tree buffers found, so insertion and skew are those of unbuffered clock nets"
}

# WHOLE DESIGN
# Setup is held at SS and hold at both corners. Setup at FF is only noted.
foreach {side delay} {setup max hold min} {
    set slack [worst_slack -$delay]
    set failing [sta::endpoint_violation_count $delay]
    if {abs($slack) > 1e6} {
        error "flat timing: no $side path in the design"
    }
    if {$side eq "setup" && $flat_corner ne "SS"} {
        puts [format "NOTE %s %s hierarchy setup_slack %.1f ps, %d endpoints below 0, no limit at this corner" \
            $flat_mode $flat_corner $slack $failing]
        continue
    }
    check "hierarchy ${side}_slack" $slack "at least 0 ps, $failing endpoints below 0" [expr {$slack >= 0}] ps
}

set details [open $::env(DETAILS) w]
puts $details "mode,corner,lane,pin,flop,setup_slack_ps,hold_slack_ps,late_delay_ps,early_delay_ps,clock_arrival_ps"

# RECEIVE TABLE
# Every rx data and valid bit of a lane is followed from the top's pin to its
# capture flop. The data delay is the arrival at the flop less the arrival at
# the pin, and the clock arrival is the late one at the flop's clock pin. The
# points of a found path are not read, because the router reused their storage
# after some hundred searches.
foreach lane $lane_instances {
    set index [string index $lane end]
    set ports [get_ports [list "rx_data${index}\[*\]" "rx_valid$index"]]
    set flops {}
    set setup_slacks {}
    set hold_slacks {}
    set late_delays {}
    set early_delays {}
    set clock_arrivals {}
    foreach port $ports {
        set row {}
        foreach {delay slacks delays} {max setup_slacks late_delays min hold_slacks early_delays} {
            set ends [find_timing_paths -from $port -path_delay $delay]
            if {[llength $ends] != 1} {
                error "flat timing: no $delay path from [get_full_name $port]"
            }
            set end [lindex $ends 0]
            set delay [expr {[get_property $end arrival] - [get_property $port arrival_$delay]}]
            lappend $slacks [get_property $end slack]
            lappend $delays $delay
            lappend row [get_property $end slack] $delay
        }
        set clock_pin [get_property $end endpoint_clock_pin]
        set flop [get_full_name [get_property $clock_pin instance]]
        dict set flops $flop 1
        lappend clock_arrivals [get_property $clock_pin arrival_max_rise]
        lassign $row setup late hold early
        puts $details [format "%s,%s,%s,%s,%s,%.1f,%.1f,%.1f,%.1f,%.1f" $flat_mode $flat_corner $lane \
            [get_full_name $port] $flop $setup $hold $late $early [lindex $clock_arrivals end]]
    }
    set count [dict size $flops]
    check "$lane capture_flops" $count "129 expected" [expr {$count == 129 && [llength $ports] == 129}] "flops"
    check "$lane rx_setup_slack" [tcl::mathfunc::min {*}$setup_slacks] "at least 0 ps" \
        [expr {[tcl::mathfunc::min {*}$setup_slacks] >= 0}] ps
    check "$lane rx_hold_slack" [tcl::mathfunc::min {*}$hold_slacks] "at least 0 ps" \
        [expr {[tcl::mathfunc::min {*}$hold_slacks] >= 0}] ps
    set data_spread [expr {max([spread $late_delays], [spread $early_delays])}]
    check "$lane rx_data_spread" $data_spread "at most 40 ps" [expr {$data_spread <= 40}] ps
    if {$flat_mode eq "func"} {
        check "$lane rx_clk_skew" [spread $clock_arrivals] "at most 80 ps" [expr {[spread $clock_arrivals] <= 80}] ps
        set insertion [tcl::mathfunc::max {*}$clock_arrivals]
        check "$lane rx_clk_insertion" $insertion "at most 350 ps" [expr {$insertion <= 350}] ps
    } else {
        puts [format "NOTE %s %s %s scan_clk skew %.1f ps and insertion %.1f ps at the capture flops, no limit" \
            $flat_mode $flat_corner $lane [spread $clock_arrivals] [tcl::mathfunc::max {*}$clock_arrivals]]
    }
}

# CORE CLOCK
# Late arrivals at the clock pins of every register, SRAMs aside, grouped by
# partition. A lane's own insertion counts from the driver of the net that
# enters its core_clk pin.
proc lane_entry {lane clock_port} {
    set net [get_nets -of_objects [get_pins $lane/$clock_port]]
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            return [get_property $pin arrival_max_rise]
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        return [get_property $port arrival_max_rise]
    }
    error "flat timing: no driver found for $lane/$clock_port"
}

set tree_clock [expr {$flat_mode eq "func" ? "core_clk" : "scan_clk"}]
set arrivals [dict create]
foreach pin [all_registers -clock_pins -clock $tree_clock] {
    set instance [get_property $pin instance]
    if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
        continue
    }
    set partition top
    regexp {^(u_lane\d)/} [get_full_name $pin] -> partition
    dict lappend arrivals $partition [get_property $pin arrival_max_rise]
}
set everything {}
dict for {partition values} $arrivals {
    lappend everything {*}$values
}
if {$flat_mode eq "func"} {
    foreach partition [concat top $lane_instances] {
        if {![dict exists $arrivals $partition]} {
            error "flat timing: no core_clk registers in $partition"
        }
        set values [dict get $arrivals $partition]
        check "$partition core_clk_skew" [spread $values] "at most 80 ps" [expr {[spread $values] <= 80}] ps
        if {$partition ne "top"} {
            set insertion [expr {[tcl::mathfunc::max {*}$values] - [lane_entry $partition core_clk]}]
            check "$partition core_clk_insertion" $insertion "at most 350 ps" [expr {$insertion <= 350}] ps
        }
    }
    check "hierarchy core_clk_skew" [spread $everything] "at most 100 ps" [expr {[spread $everything] <= 100}] ps
    set insertion [tcl::mathfunc::max {*}$everything]
    check "hierarchy core_clk_insertion" $insertion "at most 600 ps" [expr {$insertion <= 600}] ps
} else {
    puts [format "NOTE %s %s scan_clk spread %.1f ps and insertion %.1f ps over %d registers, no limit" \
        $flat_mode $flat_corner [spread $everything] [tcl::mathfunc::max {*}$everything] [llength $everything]]
}

close $details
puts "flat timing $flat_mode $flat_corner: $failures failed"
exit [expr {$failures > 0}]
