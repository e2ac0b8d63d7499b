source flow/load.tcl

# TAPS
set halo $::env(MACRO_ROW_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo

# NARROW ROWS
# Row pieces beside macros that are too short for the tap pattern get one tap
# at their west end, because every cell must lie within reach of a tap.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        dict set tapped [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0] 1
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set found 0
    if {[dict exists $tapped $y]} {
        foreach x [dict keys [dict get $tapped $y]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {$found} {
        continue
    }
    set inst [odb::dbInst_create $block $tap_master "TAP_ROW_[$row getName]"]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] $y
    $inst setPlacementStatus FIRM
    incr added
}
puts "taps added by row: $added"

write_db $::env(OUTPUT)
