# PINS IN REFERENCE ORDER
# Places the named pins on the north edge in the order that a reference DEF
# gives them, each at its reference position scaled to the new die width and
# moved to the nearest free track of its layer, at least two tracks from the
# pin before it. Fails on a pin that the reference lacks, on one that is not
# on its north edge, and on pins that the edge cannot hold.
proc place_ordered_pins {def_file names} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set wanted [dict create]
    foreach name $names {
        dict set wanted $name 1
    }
    set dbu_per_micron 1000.0
    set reference_top ""
    set reference_width ""
    set shapes [dict create]
    set handle [open $def_file]
    set in_pins 0
    set name ""
    while {[gets $handle line] >= 0} {
        if {!$in_pins} {
            if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
                set dbu_per_micron [expr {double($units)}]
            } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
                set reference_width [expr {($x1 - $x0) / $dbu_per_micron}]
                set reference_top [expr {$y1 / $dbu_per_micron}]
            } elseif {[regexp {^PINS } $line]} {
                set in_pins 1
            }
            continue
        }
        if {[regexp {^END PINS} $line]} {
            break
        }
        if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
            set name [string map {\\ {}} $name]
            set layer ""
            continue
        }
        if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
            set box [list $x0 $y0 $x1 $y1]
            continue
        }
        if {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
            if {[dict exists $wanted $name]} {
                if {$orient ne "N" || $layer eq ""} {
                    error "ordered pins: $name is placed $orient on '$layer' in $def_file"
                }
                lassign $box x0 y0 x1 y1
                dict set shapes $name [list $layer \
                    [expr {($x + ($x0 + $x1) / 2.0) / $dbu_per_micron}] [expr {($y + ($y0 + $y1) / 2.0) / $dbu_per_micron}] \
                    [expr {($x1 - $x0) / $dbu_per_micron}] [expr {($y1 - $y0) / $dbu_per_micron}]]
            }
        }
    }
    close $handle
    if {$reference_width eq ""} {
        error "ordered pins: $def_file has no die area"
    }

    # Reference order along the edge
    set layers {}
    set order {}
    foreach name $names {
        if {![dict exists $shapes $name]} {
            error "ordered pins: $def_file has no placed pin $name"
        }
        lassign [dict get $shapes $name] layer x y width height
        if {$reference_top - ($y + $height / 2.0) > 0.001} {
            error "ordered pins: $name is not on the north edge of $def_file"
        }
        if {[lsearch -exact $layers $layer] < 0} {
            lappend layers $layer
        }
        lappend order [list $name $x]
    }
    if {[llength $layers] != 1} {
        error "ordered pins: the north pins of $def_file lie on [llength $layers] layers ($layers), expected one"
    }
    set order [lsort -real -index 1 $order]

    # Tracks of the new edge
    set die [$block getDieArea]
    set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
    set die_top [expr {double([$die yMax]) / $dbu}]
    set scale [expr {$die_width / $reference_width}]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set tracks {}
    foreach track [[$block findTrackGrid $tech_layer] getGridX] {
        set track [expr {double($track) / $dbu}]
        if {$track - $width / 2.0 >= 0.0 && $track + $width / 2.0 <= $die_width} {
            lappend tracks $track
        }
    }
    set tracks [lsort -real $tracks]
    set last [expr {[llength $tracks] - 1}]

    # Nearest track, then two tracks apart from the west and from the east
    set indices {}
    set previous -2
    foreach entry $order {
        set target [expr {[lindex $entry 1] * $scale}]
        set low 0
        set high $last
        while {$low < $high} {
            set middle [expr {($low + $high) / 2}]
            if {[lindex $tracks $middle] < $target} {
                set low [expr {$middle + 1}]
            } else {
                set high $middle
            }
        }
        if {$low > 0 && $target - [lindex $tracks [expr {$low - 1}]] < [lindex $tracks $low] - $target} {
            incr low -1
        }
        set index [expr {max($low, $previous + 2)}]
        lappend indices $index
        set previous $index
    }
    set next [expr {$last + 2}]
    for {set position [expr {[llength $indices] - 1}]} {$position >= 0} {incr position -1} {
        set index [expr {min([lindex $indices $position], $next - 2)}]
        if {$index < 0} {
            error "ordered pins: the north edge of [format %.3f $die_width] um holds no [llength $order] pins two tracks apart on $layer"
        }
        lset indices $position $index
        set next $index
    }

    set position 0
    foreach entry $order {
        set name [lindex $entry 0]
        lassign [dict get $shapes $name] layer x y width height
        set new_x [lindex $tracks [lindex $indices $position]]
        set new_y [expr {$die_top - ($reference_top - $y)}]
        place_pin -pin_name $name -layer $layer -location [list $new_x $new_y] -pin_size [list $width $height]
        incr position
    }
    puts [format "ordered pins: %d pins on %s in the order of %s, scaled by %.4f" [llength $order] $layer $def_file $scale]
}
