source flow/load.tcl

# OUTLINE
# The outline comes from the synthesized area with every flop counted as the
# scan flop that replaces it after the floorplan.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_area [expr {$cell_area / ($::env(LANE_UTILIZATION) / 100.0)}]
set core_width [expr {sqrt($core_area / $::env(LANE_ASPECT))}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {$core_area / $core_width}]
set core_height [expr {round($core_height / (2 * $row_height)) * 2 * $row_height}]
puts [format "lane outline from the cells: core %.3f x %.3f um, %.1f%% used" $core_width $core_height \
    [expr {100.0 * $cell_area / $core_width / $core_height}]]

set margin $::env(LANE_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "lane outline: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# RECEIVE PINS
# South edge, west to east in the deserializer's order: sample-major with
# sample 0 earliest, and the clock, valid and reset in the middle.
set south_pins {}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend south_pins "rx_data\[$bit\]"
}
lappend south_pins rx_valid rx_clk rx_rst_n
for {set bit 64} {$bit < 128} {incr bit} {
    lappend south_pins "rx_data\[$bit\]"
}
set m5_pitch 0.048
set m5_offset 0.012
set step [expr {$core_width / [llength $south_pins]}]
set index 0
foreach pin $south_pins {
    set x [expr {$margin + ($index + 0.5) * $step}]
    set x [expr {$m5_offset + round(($x - $m5_offset) / $m5_pitch) * $m5_pitch}]
    place_pin -pin_name $pin -layer M5 -location [list $x 0] -pin_size {0.024 0.384} -force_to_die_boundary
    incr index
}

# RING PINS
# ring_in on the west and ring_out on the east at the same heights, so that
# the hops between abutting lanes run straight across the channels.
set m4_pitch 0.048
set m4_offset 0.012
set ring_base [expr {$die_height - 12.0}]
for {set bit 0} {$bit < 8} {incr bit} {
    set y [expr {$ring_base - $bit * 4 * $m4_pitch}]
    set y [expr {$m4_offset + round(($y - $m4_offset) / $m4_pitch) * $m4_pitch}]
    place_pin -pin_name "ring_in\[$bit\]" -layer M4 -location [list 0 $y] -pin_size {0.384 0.024} -force_to_die_boundary
    place_pin -pin_name "ring_out\[$bit\]" -layer M4 -location [list $die_width $y] -pin_size {0.384 0.024} -force_to_die_boundary
}

# TOP-SIDE PINS
set north_pins {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[lsearch -exact $south_pins $name] < 0 && ![regexp {^ring_(in|out)\[} $name]} {
        lappend north_pins $name
    }
}
# A level that keeps the pin order of an earlier release takes it from that
# release's DEF, with the positions scaled to its own north edge.
if {[info exists ::env(PIN_REFERENCE)]} {
    source flow/reference_pins.tcl
    place_ordered_pins $::env(PIN_REFERENCE) $north_pins
} else {
    set_io_pin_constraint -pin_names $north_pins -region top:*
    place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

# M6 TRACKS FOR THE TOP
# Every third M6 track is blocked inside the lane and stays open in its
# abstract, so that the top can run its buses across the lane.
set m6 [$tech findLayer M6]
set m6_half [expr {[$m6 getWidth] / 2}]
set index 0
foreach y [[$block findTrackGrid $m6] getGridY] {
    if {$index % 3 == 2} {
        odb::dbObstruction_create $block $m6 0 [expr {$y - $m6_half}] [expr {round($die_width * $dbu)}] [expr {$y + $m6_half}]
    }
    incr index
}

write_db $::env(OUTPUT)
