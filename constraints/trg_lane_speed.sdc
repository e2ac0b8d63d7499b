source constraints/trg_lane_eco.sdc

# SCAN OUTPUT GUARD
# In func the top times scan_out[4L], the end of lane chain 0 on rx_clk, against a 500 ps output delay counted
# from its own rx_clk pin, and its port buffer and wire take about 40 ps of what is left. The lane's budget for
# scan_out[0] counts from the mean rx_clk arrival and leaves that path far inside it, so the 1.2 stages, which
# name no mode, also hold scan_out[0] to the top's need from the pin. Sign-off reads constraints/trg_lane.sdc.
if {$mode eq ""} {
    set scan_out_guard [expr {500 + 40}]
    set_output_delay -clock rx_clk -add_delay -max $scan_out_guard [get_ports {scan_out[0]}]
}
