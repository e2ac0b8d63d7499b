source constraints/trg_lane.sdc

# PORT HOLD GUARD
# The router's timer reads a budget's reference pin a few picoseconds more kindly than sign-off does
# (ring_in[7] in shift at FF: +0.8 ps at sign-off in release 1.0). The ECO stages, which name no mode,
# therefore take the minimum delay of every port on a slow budget (ring and scan, 6 ns) 10 ps early, as
# the top's flow does, so that hold repair pads those paths for both timers. Ports on core_clk and
# receive budgets keep theirs, since their hold cells would cost setup. Sign-off and the 1.0 flow read
# constraints/trg_lane.sdc alone.
if {$mode eq ""} {
    set port_hold_guard 10

    set ring [at_mean_arrival ring_clk]
    set scan [at_mean_arrival scan_clk]
    set_input_delay {*}$ring -add_delay -min -$port_hold_guard [get_ports ring_in*]
    set_output_delay {*}$ring -add_delay -min -$port_hold_guard [get_ports {ring_out* scan_out[3]}]
    set_input_delay {*}$scan -add_delay -min -$port_hold_guard [get_ports {ring_in* scan_in* scan_en}]
    set_output_delay {*}$scan -add_delay -min -$port_hold_guard [get_ports {ring_out* scan_out*}]
}
