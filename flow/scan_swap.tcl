source flow/load.tcl

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same size and flavour under the same
# name. SE goes to scan_en now; SI is joined when the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set other {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        if {[$master isSequential]} {
            lappend other "[$inst getName] ([$master getName])"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan flops: $swapped swapped"
puts "flops left without scan: [llength $other]"
foreach line $other {
    puts "  $line"
}

write_db $::env(OUTPUT)
