# Final database, DEF and netlist, with timing on extracted wires and the router's rule check

source flow/corners.tcl
open_stage_corners $build/$::env(FINAL_SOURCE).odb

# The database and DEF are written before extraction, which drops the router's patches.
write_stage 6_final
write_def $build/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# Rule check
drt::check_drc -output_file $reports/6_final_drc.rpt
set markers 0
set report [open $reports/6_final_drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $report

# Extraction, read for each corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/6_final.spef
}

# Port budgets measured on the extracted wires, as in the ECO round
read_constraints $::env(FUNC_SDC)
sram_hold_margin
report_stage 6_final

set report [open $reports/6_final.txt a]
puts $report "Routing"
puts $report [format "  router rule markers  %d (%s)" $markers $reports/6_final_drc.rpt]
close $report
puts "6_final: $markers rule markers"
