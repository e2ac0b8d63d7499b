read_db $::env(INPUT)
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set block [ord::get_db_block]
set failures 0

proc check {name passed detail} {
    puts [format "%-4s %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

# CONSTRAINTS THAT MATCH NOTHING
# Each object query of the constraints is wrapped, so that a query that finds
# nothing is counted, unless it was asked with -quiet.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query original_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [original_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename original_$query $query
}
check constraints_match [expr {[llength $empty_queries] == 0}] \
    "[llength $empty_queries] queries found nothing [lrange $empty_queries 0 3]"

# UNCONSTRAINED ENDPOINTS
source $::env(RC_TCL)
estimate_parasitics -placement
with_output_to_variable report {check_setup -unconstrained_endpoints -verbose}
set unconstrained [regexp -all -line {^\s+\S} $report]
check constrained_endpoints [expr {[string trim $report] eq ""}] "$unconstrained endpoints or ports without a constraint"
if {[string trim $report] ne ""} {
    puts $report
}

# MACROS
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_faults {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend macro_faults "[$inst getName] not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend macro_faults "[$inst getName] outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend macro_faults "[$inst getName] off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
                && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            lappend macro_faults "[$inst getName] overlaps [$other getName]"
        }
    }
}
check macros [expr {[llength $macro_faults] == 0}] "[llength $macros] macros [lrange $macro_faults 0 3]"

# SUPPLIES
set open_supplies {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
check supply_pins_connected [expr {[llength $open_supplies] == 0}] "[llength $open_supplies] open [lrange $open_supplies 0 3]"
# The cells are not yet legal on their rows here, so the grid is checked on
# its own.
foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net -floorplanning} message]
    check grid_$net [expr {!$failed}] [expr {$failed ? $message : "all shapes connected"}]
}

# NETLIST FOR EQUIVALENCE
write_verilog $::env(NETLIST)

puts "[$block getName] ci checks: $failures failed"
exit [expr {$failures > 0}]
