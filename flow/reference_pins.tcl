# REFERENCE PINS
# Places the named pins where a reference DEF has them, one rectangle each,
# and fails on a pin that the reference lacks or places in another way.
proc place_reference_pins {def_file names} {
    set wanted [dict create]
    foreach name $names {
        dict set wanted $name 1
    }
    set dbu_per_micron 1000.0
    set shapes [dict create]
    set handle [open $def_file]
    set in_pins 0
    set name ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^PINS } $line]} {
            set in_pins 1
            continue
        }
        if {!$in_pins} {
            if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
                set dbu_per_micron [expr {double($units)}]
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
                    error "reference pins: $name is placed $orient on '$layer' in $def_file"
                }
                lassign $box x0 y0 x1 y1
                dict set shapes $name [list $layer \
                    [expr {($x + ($x0 + $x1) / 2.0) / $dbu_per_micron}] [expr {($y + ($y0 + $y1) / 2.0) / $dbu_per_micron}] \
                    [expr {($x1 - $x0) / $dbu_per_micron}] [expr {($y1 - $y0) / $dbu_per_micron}]]
            }
        }
    }
    close $handle
    foreach name $names {
        if {![dict exists $shapes $name]} {
            error "reference pins: $def_file has no placed pin $name"
        }
        lassign [dict get $shapes $name] layer x y width height
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    }
    puts "reference pins: [llength $names] pins placed from $def_file"
}
