# Scan: every DFFHQN becomes the SDFH of its size and threshold, with SE on scan_en. The SI pins
# stay open until the chains are stitched after global placement.

source flow/common.tcl
open_stage $build/2_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The first stage of every two-flop synchronizer stays a plain flop, so no chain can end on it.
# The reset synchronizer's flops have an asynchronous reset and no scan twin, so they stay too.
set first_stage {\.u_\w+_sync\.stage1\$}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master -> size threshold]} continue
    set name [$inst getName]
    if {[regexp $first_stage $name]} {
        lappend kept $name
        continue
    }
    set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$threshold]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master"
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $kept] == 0} {
    error "no synchronizer first stage found by $first_stage"
}
global_connect
check_supplies

set report [open $reports/3_1_scan.txt w]
puts $report "flops swapped to SDFH: $swapped"
puts $report "synchronizer first stages left out: [llength $kept]"
foreach name [lsort $kept] {
    puts $report "  $name"
}
close $report
puts "scan: $swapped flops swapped, [llength $kept] synchronizer first stages left out"

write_stage 3_1_scan
