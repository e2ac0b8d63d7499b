read_db $::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

# Fill comes back after the next routing, and its spots are where the spares go.
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers
    }
}
remove_fillers
puts "spares: $fillers fill cells removed"

# START CELLS
# Every cell of the start database is held while the spares are legalized,
# and gets its own status back afterwards.
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells $inst [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
    if {[string match ${prefix}* [$inst getName]]} {
        error "spares: [$inst getName] is already in the database"
    }
}

# ROW BANDS
# Rows that touch form a band, and each band gets its own share of the grid.
# Rows within SPARE_SOUTH_KEEP of the core's south edge are left out.
set core [$block getCoreArea]
set south_limit [expr {[$core yMin] + round($::env(SPARE_SOUTH_KEEP) * $dbu)}]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $south_limit} {
        lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
}
set rows [lsort -integer -index 0 $rows]
set bands {}
foreach row $rows {
    lassign $row y0 y1 x0 x1
    if {[llength $bands] > 0 && [lindex $bands end 1] == $y0} {
        lassign [lindex $bands end] band_y0 band_y1 band_x0 band_x1
        lset bands end [list $band_y0 $y1 [expr {min($band_x0, $x0)}] [expr {max($band_x1, $x1)}]]
    } else {
        lappend bands $row
    }
}

set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set centres {}
foreach band $bands {
    lassign $band y0 y1 x0 x1
    set columns [expr {max(1, round(double($x1 - $x0) / $pitch))}]
    set lines [expr {max(1, round(double($y1 - $y0) / $pitch))}]
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend centres [list [expr {$x0 + round(($column + 0.5) * ($x1 - $x0) / $columns)}] \
                [expr {$y0 + round(($line + 0.5) * ($y1 - $y0) / $lines)}]]
        }
    }
    puts [format "spares: band %.2f to %.2f um, %d x %d clusters" [expr {double($y0) / $dbu}] \
        [expr {double($y1) / $dbu}] $columns $lines]
}

# CLOCK LEAVES
# Spare flops hang on the leaf buffers of the core clock's tree that no clock
# gate feeds, since a gated leaf would leave the flop unclocked. Only nets that
# clock flops count as leaves: the nets to the lanes, the SRAMs and the lockup
# latches run far ahead of the flops' arrival.
set leaves {}
set frontier [list [list [[$block findBTerm $::env(SPARE_CLOCK)] getNet] 0]]
set seen {}
while {[llength $frontier] > 0} {
    lassign [lindex $frontier 0] net gated
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set sinks 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match DLL* [$master getName]]} {
            continue
        }
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
            incr sinks
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend frontier [list [$output getNet] [expr {$gated || [string match ICG* [$master getName]]}]]
            }
        }
    }
    set driver [$net getFirstOutput]
    if {$sinks > 0 && !$gated && $driver ne "NULL"} {
        lappend leaves [list $net {*}[[$driver getInst] getLocation]]
    }
}
puts "spares: [llength $leaves] free leaves of $::env(SPARE_CLOCK)"

proc nearest_leaf {x y} {
    set best {}
    foreach leaf $::leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    return $best
}

# SPARE CLUSTERS
# Each cluster has its own tie cell, whose net holds every input of the
# cluster low. Cells start side by side across a few rows at the centre, and
# the placer takes them to the nearest free sites.
set tie_master [$db findMaster $::env(SPARE_TIE)]
foreach term [$tie_master getMTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
        set tie_pin [$term getName]
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares {}
set clock_distances {}
set index 0
foreach centre $centres {
    lassign $centre centre_x centre_y
    set cluster [format "%s%02d" $prefix $index]
    incr index
    set tie [odb::dbInst_create $block $tie_master ${cluster}_tie]
    set tie_net [odb::dbNet_create $block ${cluster}_tie_lo]
    $tie_net setSigType SIGNAL
    [$tie findITerm $tie_pin] connect $tie_net
    set members [list $tie]

    foreach entry $::env(SPARE_MIX) {
        lassign [split $entry :] cell count
        set master [$db findMaster ${cell}_$::env(SPARE_FLAVOUR)]
        if {$master eq "NULL"} {
            error "spares: no cell ${cell}_$::env(SPARE_FLAVOUR)"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master [string tolower ${cluster}_${cell}_$copy]]
            foreach term [$inst getITerms] {
                set mterm [$term getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[$mterm getName] eq "CLK"} {
                    lassign [nearest_leaf $centre_x $centre_y] leaf distance
                    $term connect $leaf
                    lappend clock_distances [expr {double($distance) / $dbu}]
                } else {
                    $term connect $tie_net
                }
            }
            lappend members $inst
        }
    }

    set slot 0
    set lines 3
    set widths [lrepeat $lines 0]
    foreach inst $members {
        set line [expr {$slot % $lines}]
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {$centre_x + [lindex $widths $line]}] [expr {$centre_y + ($line - 1) * $row_height}]
        lset widths $line [expr {[lindex $widths $line] + $width}]
        $inst setPlacementStatus PLACED
        lappend spares [list $inst $centre_x $centre_y]
        incr slot
    }
    $tie_net setDoNotTouch 1
}

# LEGALIZATION
dict for {inst state} $start_cells {
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst state} $start_cells {
    $inst setPlacementStatus [lindex $state 0]
}

set moved 0
dict for {inst state} $start_cells {
    if {[$inst getLocation] ne [lindex $state 1] || [$inst getOrient] ne [lindex $state 2]} {
        incr moved
    }
}

# Repair leaves the logic spares and tie cells alone. The flops stay free,
# because the tree builder stops on a flop that may not be touched, and all
# of them stay where they are in later placement.
set displacements {}
set counts {}
foreach spare $spares {
    lassign $spare inst centre_x centre_y
    lassign [$inst getLocation] x y
    lappend displacements [expr {double(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu}]
    dict incr counts [[$inst getMaster] getName]
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
    }
    $inst setPlacementStatus FIRM
}
check_placement
global_connect

set base [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $base.def
write_verilog $base.v

set report [open $::env(REPORTS)/e2_spares.txt w]
puts $report "clusters [llength $centres]"
puts $report "spare_cells [llength $spares]"
dict for {name count} $counts {
    puts $report "  $name $count"
}
puts $report "start_cells [dict size $start_cells]"
puts $report "start_cells_moved $moved"
puts $report "fill_cells_removed $fillers"
puts $report [format "largest_offset_um %.2f" [tcl::mathfunc::max {*}$displacements]]
puts $report [format "largest_clock_leaf_distance_um %.2f" [tcl::mathfunc::max {*}$clock_distances]]
close $report
puts "spares: [llength $spares] cells in [llength $centres] clusters, $moved of [dict size $start_cells] start cells moved"
if {$moved > 0} {
    error "spares: legalization moved $moved start cells"
}
