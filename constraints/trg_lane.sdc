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

# The speed grade sets the period of core_clk and rx_clk: 1000 ps for the 1.0 GHz grade, 909 ps for 1.1 GHz.
set period [constraint_setting CLOCK_PERIOD]
if {$period eq ""} { set period 1000 }
if {![string is integer -strict $period] || $period < 909 || $period > 1000} { error "CLOCK_PERIOD is 909 to 1000 ps, not $period" }

# CLOCKS

if {$functional} {
    create_clock -name core_clk -period $period [get_ports core_clk]
    create_clock -name rx_clk -period $period [get_ports rx_clk]
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
    set_clock_uncertainty -setup 30 [get_clocks {core_clk rx_clk}]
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
    # Each domain takes scan_clk or its own clock through a test clock mux, never both at once.
    set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk rx_clk ring_clk}]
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
    set_case_analysis 0 [get_ports {core_clk rx_clk ring_clk}]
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

# PORT BUDGETS

source /opt/signoff/sdc.tcl

proc port_budget {command reference maximum minimum ports args} {
    $command {*}$reference {*}$args -max $maximum $ports
    $command {*}$reference {*}$args -min $minimum $ports
}

set core_inputs [get_ports {strobe_in* config_apply align_start}]
set core_outputs [get_ports {sample_out* cross_out* align_ready burst_window* mask_hit* status_run}]
set receive [get_ports {rx_data* rx_valid}]

# A lane port on core_clk leaves 300 ps to the lane at either grade and the rest of the period to the top.
set lane_share 300
set core_budget [expr {$period - $lane_share}]

if {$functional} {
    set core [at_mean_arrival core_clk]
    port_budget set_input_delay $core $core_budget 0 $core_inputs {*}$together
    port_budget set_output_delay $core $core_budget 0 $core_outputs {*}$together

    set ring [at_mean_arrival ring_clk]
    port_budget set_input_delay $ring 6000 0 [get_ports ring_in*] {*}$together
    port_budget set_output_delay $ring 6000 0 [get_ports ring_out*] {*}$together

    set_input_delay -clock rx_clk -max 450 {*}$together $receive
    set_input_delay -clock rx_clk -min 120 {*}$together $receive

    # A scan output switches with the last flop of its chain, so it takes that flop's clock and budget.
    # Chain 0 ends in rx_clk, chains 1 and 2 in core_clk and chain 3 in ring_clk.
    port_budget set_output_delay [at_mean_arrival rx_clk] $core_budget 0 [get_ports {scan_out[0]}] {*}$together
    port_budget set_output_delay $core $core_budget 0 [get_ports {scan_out[1] scan_out[2]}] {*}$together
    port_budget set_output_delay $ring 6000 0 [get_ports {scan_out[3]}] {*}$together
}

if {$shifting} {
    set scan [at_mean_arrival scan_clk]
    port_budget set_input_delay $scan 700 0 $core_inputs {*}$together
    port_budget set_output_delay $scan 700 0 $core_outputs {*}$together
    port_budget set_input_delay $scan 6000 0 [get_ports ring_in*] {*}$together
    port_budget set_output_delay $scan 6000 0 [get_ports ring_out*] {*}$together
    port_budget set_input_delay $scan 450 120 $receive {*}$together
    port_budget set_input_delay $scan 6000 0 [get_ports scan_in*] {*}$together
    port_budget set_output_delay $scan 6000 0 [get_ports scan_out*] {*}$together

    # The flow times scan_en too, because it switches between shift and capture on scan_clk.
    if {$functional} {
        port_budget set_input_delay $scan 6000 0 [get_ports scan_en]
    }
}

# RESETS

set resets [get_ports {core_rst_n rx_rst_n ring_rst_n}]
# Resets are asynchronous at the pins and released through reset synchronizers, so only their spread is bounded.
set_max_delay $period -ignore_clock_latency -from $resets
# Asynchronous resets have no hold relation to any clock.
set_false_path -hold -from $resets

# CLOCK CROSSINGS

if {$functional} {
    # FIFO Gray pointers pass two-stage synchronizers and FIFO words are read only after the pointer shows them.
    set_max_delay $period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
    # The receive clock has no fixed phase to core_clk, so a hold check between them means nothing.
    set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

    # Ring requests pass synchronizers and the command bytes they qualify are held until acknowledged.
    set_max_delay $period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
    # The ring clock is asynchronous to core_clk, so hold between them means nothing.
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

    # Acknowledges pass synchronizers and read data is held until the ring side has taken it.
    set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
    # core_clk has no fixed phase to ring_clk, so hold into the ring domain means nothing.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}
