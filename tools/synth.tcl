# Synthesis of pme at the slow corner (gatesyn)

set out $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
file mkdir $reports

set_thread_count $::env(THREADS)

# Libraries
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)]
set_dont_use $::env(DONT_USE)

# Registers keep their RTL names and are never joined or dropped as constant, so the sign-off
# check against the RTL can pair every one of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
read_rtl -top $::env(DESIGN) -parameter HISTORY_DEPTH=$::env(HISTORY_DEPTH) $::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# The port budgets count from the registers' clock, so the clock tree is left out of the
# estimate: a zero latency puts the ports' reference at the register clock pins.
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages
write_netlist $out/1_synth.v

# Reports
report_results > $reports/1_synth_results.txt
report_cell_usage > $reports/1_synth_cells.txt
report_checks -path_count 20 > $reports/1_synth_paths.txt

set cells 0
set slvt 0
set area 0.0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} { incr slvt }
}
set slvt_pct [expr {100.0 * $slvt / $cells}]
set summary [open $reports/1_synth_summary.txt w]
puts $summary [format "standard cells   %d" $cells]
puts $summary [format "cell area um2    %.1f" $area]
puts $summary [format "SLVT cells       %d (%.1f%%, limit %s%%)" $slvt $slvt_pct $::env(SLVT_MAX_PCT)]
close $summary
puts [format "synthesis: %d cells, %.1f um2, SLVT %.1f%%" $cells $area $slvt_pct]

if {$slvt_pct > $::env(SLVT_MAX_PCT)} {
    puts "ERROR: SLVT share [format %.1f $slvt_pct]% is over $::env(SLVT_MAX_PCT)%"
    exit 1
}
