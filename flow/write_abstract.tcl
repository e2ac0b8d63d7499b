read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# ABSTRACT
# Every layer in use is blocked whole, M6 included, and the M6 blockage is then
# cut back to the lane's own tracks, so that the reserved third tracks stay
# open for the top. The reserved-track blockages of the lane itself go first,
# in this session only.
set m6 [$tech findLayer M6]
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m6} {
        odb::dbObstruction_destroy $obstruction
    }
}
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)

# M6 TRACK PAIRS
set die [$block getDieArea]
set half [expr {[$m6 getWidth] / 2}]
set tracks [[$block findTrackGrid $m6] getGridY]
set rects {}
for {set index 0} {$index + 1 < [llength $tracks]} {incr index 3} {
    set bottom [expr {max([$die yMin], [lindex $tracks $index] - $half)}]
    set top [expr {min([$die yMax], [lindex $tracks [expr {$index + 1}]] + $half)}]
    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double([$die xMin]) / $dbu}] [expr {double($bottom) / $dbu}] \
        [expr {double([$die xMax]) / $dbu}] [expr {double($top) / $dbu}]]
}

set stream [open $::env(OUTPUT)]
set text [read $stream]
close $stream
set pattern {(\n    LAYER M6 ;\n)(     RECT [^\n]*\n)+}
if {[regsub $pattern $text "\\1[join $rects \n]\n" text] != 1} {
    error "abstract: no M6 blockage found to cut back"
}
set stream [open $::env(OUTPUT) w]
puts -nonewline $stream $text
close $stream
puts "abstract: M6 blockage cut into [llength $rects] track pairs"
