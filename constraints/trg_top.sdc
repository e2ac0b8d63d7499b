# MODE

proc constraint_setting {name} {
    if {[info exists ::$name]} { return [set ::$name] }
    if {[info exists ::env($name)]} { return $::env($name) }
    return ""
}

# Sign-off names func or shift. The flow names neither and gets both sets of port delays, with
# test_mode and scan_en left free so that shift paths are repaired along with functional ones.
set mode [constraint_setting SIGNOFF_MODE]
if {$mode ni {"" func shift}} { error "SIGNOFF_MODE is func, shift or unset, not $mode" }
set functional [expr {$mode ne "shift"}]
set shifting [expr {$mode ne "func"}]
set together [expr {$functional && $shifting ? "-add_delay" : ""}]
set lanes {0 1 2 3}

# The speed grade sets the period of core_clk and the rx clocks: 1000 ps for the 1.0 GHz grade, 909 ps for 1.1 GHz.
# The port budgets are absolute and stay as they are at either grade.
set period [constraint_setting CLOCK_PERIOD]
if {$period eq ""} { set period 1000 }
if {![string is integer -strict $period] || $period < 909 || $period > 1000} { error "CLOCK_PERIOD is 909 to 1000 ps, not $period" }

# CLOCKS

if {$functional} {
    create_clock -name core_clk -period $period [get_ports core_clk]
    foreach lane $lanes {
        create_clock -name rx_clk$lane -period $period [get_ports rx_clk$lane]
    }
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
    set_clock_uncertainty -setup 30 [get_clocks {core_clk rx_clk*}]
    set_clock_uncertainty -setup 300 [get_clocks ring_clk]
}
if {$shifting} {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_clock_uncertainty -setup 300 [get_clocks scan_clk]
}
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

if {$mode eq ""} {
    # Every domain, in the top and in the lanes, takes scan_clk or its own clock through a test clock mux.
    set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk rx_clk* ring_clk}]
}

# TEST CONTROLS

if {$mode eq "func"} {
    # Functional operation holds test_mode and scan_en low, and the test clock stands still.
    set_case_analysis 0 [get_ports {test_mode scan_en scan_clk}]
    # With scan_en low the chain inputs reach only deselected scan inputs, so any value serves.
    set_case_analysis 0 [get_ports scan_in*]
} elseif {$mode eq "shift"} {
    # Shift runs every register on scan_clk with scan_en high, while the functional clocks stand still.
    set_case_analysis 1 [get_ports {test_mode scan_en}]
    # The functional clocks are held so that their idle inputs of the test clock muxes start no path.
    set_case_analysis 0 [get_ports {core_clk rx_clk* ring_clk}]
}

# DRIVERS AND LOADS

# Timing views are written without drivers, because the model would add the clock port's driver to every arc.
if {[constraint_setting TIMING_VIEWS] ne "1"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# DERATES

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The history SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# PORT BUDGETS

source /opt/signoff/sdc.tcl

# The router's timer reads a budget's reference pin a few picoseconds more kindly than sign-off does
# (ring_in in shift at FF: +16.8 ps against +9.2 ps). The flow, which names no mode, therefore takes
# the minimum delay of every port on a slow budget (ring and scan, 4 ns) 10 ps early, so that hold
# repair pads those paths for both timers. Ports on core_clk budgets keep theirs, since their hold
# cells would cost setup.
set port_hold_guard [expr {$mode eq "" ? 10 : 0}]

proc port_budget {command reference maximum minimum ports args} {
    set guard [expr {$maximum >= 1000 ? $::port_hold_guard : 0}]
    $command {*}$reference {*}$args -max $maximum $ports
    $command {*}$reference {*}$args -min [expr {$minimum - $guard}] $ports
}

set trigger [get_ports {trig_pulse trig_timestamp* trig_lane*}]
set readout [get_ports {hist_data* hist_valid}]

if {$functional} {
    set core [at_mean_arrival core_clk]
    port_budget set_output_delay $core 400 0 $trigger {*}$together
    port_budget set_output_delay $core 500 0 $readout {*}$together
    port_budget set_input_delay $core 500 0 [get_ports hist_ready] {*}$together

    set ring [at_mean_arrival ring_clk]
    port_budget set_input_delay $ring 4000 0 [get_ports ring_in*] {*}$together
    port_budget set_output_delay $ring 4000 0 [get_ports ring_out*] {*}$together

    foreach lane $lanes {
        set receive [get_ports "rx_data$lane* rx_valid$lane"]
        set_input_delay -clock rx_clk$lane -max 450 {*}$together $receive
        set_input_delay -clock rx_clk$lane -min 120 {*}$together $receive
    }

    # A scan output switches with the last flop of its chain, so it takes that flop's clock and budget.
    # In lane L, chain 4L ends in rx_clkL, chains 4L+1 and 4L+2 in core_clk and chain 4L+3 in ring_clk.
    # The top's own chains 16 to 18 end in core_clk and chain 19 in ring_clk.
    set core_chains {16 17 18}
    set ring_chains {19}
    foreach lane $lanes {
        set first [expr {4 * $lane}]
        port_budget set_output_delay [at_mean_arrival rx_clk$lane] 500 0 [get_ports [format {scan_out[%d]} $first]] {*}$together
        lappend core_chains [expr {$first + 1}] [expr {$first + 2}]
        lappend ring_chains [expr {$first + 3}]
    }
    port_budget set_output_delay $core 500 0 [get_ports [lmap bit $core_chains { format {scan_out[%d]} $bit }]] {*}$together
    port_budget set_output_delay $ring 4000 0 [get_ports [lmap bit $ring_chains { format {scan_out[%d]} $bit }]] {*}$together
}

if {$shifting} {
    set scan [at_mean_arrival scan_clk]
    port_budget set_output_delay $scan 400 0 $trigger {*}$together
    port_budget set_output_delay $scan 500 0 $readout {*}$together
    port_budget set_input_delay $scan 500 0 [get_ports hist_ready] {*}$together
    port_budget set_input_delay $scan 4000 0 [get_ports ring_in*] {*}$together
    port_budget set_output_delay $scan 4000 0 [get_ports ring_out*] {*}$together
    port_budget set_input_delay $scan 450 120 [get_ports {rx_data* rx_valid*}] {*}$together
    port_budget set_input_delay $scan 4000 0 [get_ports scan_in*] {*}$together
    port_budget set_output_delay $scan 4000 0 [get_ports scan_out*] {*}$together

    # The flow times scan_en too, because it switches between shift and capture on scan_clk.
    if {$functional} {
        port_budget set_input_delay $scan 4000 0 [get_ports scan_en]
    }
}

# RESETS

set resets [get_ports {core_rst_n ring_rst_n rx_rst_n*}]
# Resets are asynchronous at the pins and released through reset synchronizers, so only their spread is bounded.
set_max_delay $period -ignore_clock_latency -from $resets
# Asynchronous resets have no hold relation to any clock.
set_false_path -hold -from $resets

# CLOCK CROSSINGS

if {$functional} {
    # Ring requests and the apply pass synchronizers, and the command bytes they qualify are held until acknowledged.
    set_max_delay $period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
    # The ring clock is asynchronous to core_clk, so hold between them means nothing.
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

    # Acknowledges pass synchronizers and read data is held until the ring side has taken it.
    set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
    # core_clk has no fixed phase to ring_clk, so hold into the ring domain means nothing.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}
