# Placement: electrical repair, legal placement and setup repair

source flow/common.tcl
open_stage $build/3_2_gplace.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Every switching port gets its own buffer, so its outside load and slew stay off the logic.
# buffer_ports skips an input under case analysis, and scan_en, held at 0 here, switches in
# shift mode, so its case is lifted while the ports are buffered.
unset_case_analysis [get_ports scan_en]
buffer_ports
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement

# Hold is left to the stage after the clock tree, whose latencies it depends on.
estimate_parasitics -placement
repair_timing -setup
if {$::env(PLACE_VT_MARGIN) ne ""} {
    source flow/threshold_recovery.tcl
    recover_thresholds $::env(PLACE_VT_MARGIN)
}
detailed_placement
check_placement -verbose

global_connect
check_supplies
check_macros
check_constraints

# Reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]

set counts {macros 0 cells 0 taps 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 slvt 0}
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        dict incr counts taps
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
    if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
    if {[string match SDF* $name]} { dict incr counts scan_flops }
    if {[string match ICG* $name]} { dict incr counts clock_gates }
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set slvt_pct [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]

set summary $reports/3_place.txt
set report [open $summary w]
puts $report "Size"
puts $report [format "  die                  %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $report [format "  core                 %.3f x %.3f um, %.1f um2" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
puts $report [format "  utilization          %.1f%% (cells %.1f, taps %.1f, macros %.1f um2)" $utilization $cell_area $tap_area $macro_area]
puts $report "Cells"
puts $report [format "  placed cells         %d (taps and endcaps aside)" [dict get $counts cells]]
puts $report [format "  taps and endcaps     %d" [dict get $counts taps]]
puts $report [format "  macros               %d" [dict get $counts macros]]
puts $report [format "  flops                %d, of which scan %d" [dict get $counts flops] [dict get $counts scan_flops]]
puts $report [format "  clock gates          %d" [dict get $counts clock_gates]]
puts $report [format "  buffers              %d" [dict get $counts buffers]]
puts $report [format "  SLVT                 %d (%.1f%%, limit %s%%)" [dict get $counts slvt] $slvt_pct $::env(SLVT_MAX_PCT)]
puts $report "Timing at the slow corner, ideal clocks, wires estimated from the placement"
foreach clock {clk hclk} {
    foreach {kind delay} {setup max hold min} {
        set worst [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1]
        puts $report [format "  %-5s %-5s worst slack  %8.1f ps" $clock $kind [get_property $worst slack]]
    }
}
foreach {kind delay} {setup max hold min} {
    puts $report [format "  all   %-5s TNS          %8.1f ps" $kind [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
}
puts $report "Worst setup paths"
foreach clock {clk hclk} {
    foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 10] {
        puts $report [format "  %-5s %8.1f  %s -> %s" $clock [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $report
set report [open $summary]
puts [read $report]
close $report

# Path reports
report_worst_slack -max > $reports/3_place_wns.txt
report_tns >> $reports/3_place_wns.txt
report_worst_slack -min >> $reports/3_place_wns.txt
foreach clock {clk hclk} {
    report_checks -path_delay max -path_group $clock -group_path_count 20 -format end > $reports/3_place_$clock.txt
    report_checks -path_delay max -path_group $clock -group_path_count 5 -fields {fanout capacitance slew} \
        >> $reports/3_place_$clock.txt
}
report_checks -path_delay min -group_path_count 20 -format end > $reports/3_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt

if {$slvt_pct > $::env(SLVT_MAX_PCT)} {
    error "SLVT share [format %.1f $slvt_pct]% is over $::env(SLVT_MAX_PCT)%"
}

write_stage 3_place
write_def $build/3_place.def
write_verilog $build/3_place.v
