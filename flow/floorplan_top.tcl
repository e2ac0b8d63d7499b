source flow/load.tcl

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Index in a name such as g_lane[2].u_lane or u_lane2, for ordering.
proc name_order {inst} {
    regexp {(\d+)\D*$} [$inst getName] -> number
    return $number
}

# MACROS AND CELL AREA
set lanes {}
set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "trg_lane"} {
        lappend lanes $inst
    } elseif {[$master getName] eq "fakeram_256x64"} {
        lappend srams $inst
    } elseif {![$master isBlock]} {
        if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
            set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
        }
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
if {[llength $lanes] != 4 || [llength $srams] != 12} {
    error "top floorplan: found [llength $lanes] lanes and [llength $srams] SRAMs, expected 4 and 12"
}
set lanes [lsort -command {apply {{a b} {expr {[name_order $a] - [name_order $b]}}}} $lanes]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set halo $::env(MACRO_ROW_HALO)

# WIDTH
# The lanes with their channels and side margins set the width, unless the
# SRAM row needs more: six facing pairs with a pin channel each.
set lane_channel $::env(TOP_LANE_CHANNEL)
set side_margin $::env(TOP_SIDE_MARGIN)
set edge_gap $site_width
set lanes_width [expr {2 * $side_margin + 4 * $lane_width + 3 * $lane_channel}]
set srams_width [expr {12 * $sram_width + 6 * $::env(TOP_SRAM_CHANNEL_MIN) + 2 * $edge_gap}]
set die_width [snap [expr {max($lanes_width, $srams_width)}] $site_width]
set side_margin [expr {($die_width - 4 * $lane_width - 3 * $lane_channel) / 2}]
set sram_pitch [snap $sram_width $site_width]
# Pairs that stand back to back keep two sites apart, since the SRAMs' M4
# obstructions reach their edges.
set pair_gap [expr {2 * $site_width}]
set sram_channel [expr {floor(($die_width - 12 * $sram_pitch - 5 * $pair_gap - 2 * $edge_gap) / 6 / $site_width) * $site_width}]

# HEIGHT
# The top's own rows are the spine band above the lanes and the north band
# above the SRAMs. Their area is the cell area at the starting utilization,
# shared between the two bands, and the die height follows from it. The SRAM
# channels carry wires only, so the hold buffers of the SRAM inputs stand in
# the spine right below them.
set row_area [expr {$cell_area / ($::env(TOP_UTILIZATION) / 100.0)}]
set band_step [expr {2 * $row_height}]
set band_least [snap $::env(TOP_BAND_MIN) $band_step]
set spine_height [expr {max($band_least, round($::env(TOP_SPINE_SHARE) * $row_area / $die_width / $band_step) * $band_step)}]
set north_height [expr {max($band_least, round(($row_area / $die_width - $spine_height) / $band_step) * $band_step)}]
set core_bottom [snap [expr {$lane_height + $halo}] $band_step]
set sram_y [expr {$core_bottom + $spine_height + $halo}]
set sram_top [expr {$sram_y + $sram_height}]
set north_bottom [snap [expr {$sram_top + $halo}] $band_step]
set die_height [expr {$north_bottom + $north_height}]
puts [format "top outline: cells %.1f um2, die %.3f x %.3f um, side margins %.2f um, SRAM channels %.2f um" \
    $cell_area $die_width $die_height $side_margin $sram_channel]
puts [format "top bands: spine %.2f um, north %.2f um, rows %.0f um2 for %.0f um2" \
    $spine_height $north_height [expr {($spine_height + $north_height) * $die_width}] $row_area]

# The die reaches a margin above the last row, so that the supply straps stop
# short of the north pins.
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width [expr {$die_height + $::env(TOP_NORTH_MARGIN)}]] \
    -core_area [list 0 0 $die_width $die_height]
source $::env(TRACKS_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# LANES
# Lanes 0 to 3 abut the south edge, west to east, so that their receive pins
# lie on the die edge.
# Each lane's origin is a common multiple of the M5 pitch and the site width,
# so that the lane's own pins and tracks fall on those of the top.
set lane_step [expr {9 * 0.048}]
set index 0
foreach lane $lanes {
    set x [expr {$side_margin + $index * ($lane_width + $lane_channel)}]
    set x [expr {round($x / $lane_step) * $lane_step}]
    place_macro -macro_name [$lane getName] -location [list $x 0] -orientation R0 -exact
    $lane setPlacementStatus FIRM
    incr index
}

# ROWS
# The rows, and with them the core, start above the lane band: the channels
# and margins between the lanes carry wires only. The core is cut back after
# the floorplan is made, which refuses a core lower than a lane. Rows beside
# the SRAMs go too.
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round($core_bottom * $dbu)
            || ([$box yMax] > round(($sram_y - $halo) * $dbu) && [$box yMin] < round($north_bottom * $dbu))} {
        odb::dbRow_destroy $row
        incr removed
    }
}
set core [odb::Rect]
$core init 0 [expr {round($core_bottom * $dbu)}] [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
$block setCoreArea $core
puts "rows removed over the lanes and beside the SRAMs: $removed"

# SRAM OWNERS
# Each SRAM belongs to the lane whose output pins reach its write data in the
# fewest cells; the three of a lane keep their name order.
proc owner_lane {sram lanes} {
    set frontier {}
    foreach term [$sram getITerms] {
        if {[string match wd_in* [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
            lappend frontier [$term getNet]
        }
    }
    set seen {}
    for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
        set votes {}
        set next {}
        foreach net $frontier {
            if {[dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            foreach term [$net getITerms] {
                if {![$term isOutputSignal]} {
                    continue
                }
                set driver [$term getInst]
                set lane [lsearch -exact $lanes $driver]
                if {$lane >= 0} {
                    dict incr votes $lane
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        if {[dict size $votes] > 0} {
            return [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
        }
        set frontier $next
    }
    return -1
}
set owned {}
foreach sram [lsort -command {apply {{a b} {expr {[name_order $a] - [name_order $b]}}}} $srams] {
    set lane [owner_lane $sram $lanes]
    if {$lane < 0} {
        error "top floorplan: no lane drives the write data of [$sram getName]"
    }
    dict lappend owned $lane $sram
}
set sram_order {}
foreach lane {0 1 2 3} {
    if {![dict exists $owned $lane] || [llength [dict get $owned $lane]] != 3} {
        error "top floorplan: lane $lane owns [expr {[dict exists $owned $lane] ? [llength [dict get $owned $lane]] : 0}] SRAMs, expected 3"
    }
    lappend sram_order {*}[dict get $owned $lane]
}

# SRAM ROW
# Six pairs, each a mirrored SRAM with its pins on the east edge, a pin
# channel, and an SRAM with its pins on the west edge. Pairs stand back to
# back, so each channel serves the two SRAMs that face it.
set x $edge_gap
set index 0
# place_macro puts the pins on the routing tracks, which a bare location misses.
foreach sram $sram_order {
    place_macro -macro_name [$sram getName] -location [list $x $sram_y] -orientation [expr {$index % 2 == 0 ? "MY" : "R0"}]
    $sram setPlacementStatus FIRM
    set x [expr {$x + $sram_pitch + ($index % 2 == 0 ? $sram_channel : $pair_gap)}]
    incr index
}

# RECEIVE PINS
# Each lane's receive ports sit on the die edge right over the lane's pins.
set m5 [$tech findLayer M5]
foreach lane $lanes {
    lassign [$lane getLocation] lane_x lane_y
    foreach term [$lane getITerms] {
        if {![regexp {^rx_} [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} {
            continue
        }
        set ports [[$term getNet] getBTerms]
        if {[llength $ports] != 1} {
            error "top floorplan: [$lane getName]/[[$term getMTerm] getName] reaches [llength $ports] top ports"
        }
        foreach shape [[lindex [[$term getMTerm] getMPins] 0] getGeometry] {
            if {[$shape getTechLayer] eq $m5} {
                set center_x [microns [expr {$lane_x + ([$shape xMin] + [$shape xMax]) / 2}]]
                set center_y [microns [expr {$lane_y + ([$shape yMin] + [$shape yMax]) / 2}]]
                place_pin -pin_name [[lindex $ports 0] getName] -layer M5 -location [list $center_x $center_y] \
                    -pin_size [list [microns [$shape dx]] [microns [$shape dy]]]
            }
        }
    }
}

# NORTH PINS
set north_pins {}
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        lappend north_pins [$term getName]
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

write_db $::env(OUTPUT)
