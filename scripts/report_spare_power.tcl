# Leakage of the spare cells against the layout's, at the typical corner
#
# Run from the project root with TYPICAL_LIBS, FUNC_SDC, POWER_DB and POWER_SPEF set. An .odb from
# the router must be read by the router's own command (PNR_RUN in the make include). The spares'
# inputs are tied, so leakage is all the power they draw.

proc stop {message} {
    puts "report_spare_power: ERROR: $message"
    exit 2
}

foreach name {TYPICAL_LIBS FUNC_SDC POWER_DB POWER_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
foreach lib $::env(TYPICAL_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef $::env(POWER_SPEF)

set spares [get_cells -quiet spare_*]
if {![llength $spares]} { stop "the layout has no cell named spare_*" }

# Total, internal, switching and leakage power of a set of cells, in W
proc power_of {cells} {
    set sums {0.0 0.0 0.0 0.0}
    foreach cell $cells {
        set values [sta::instance_power $cell [sta::cmd_scene]]
        if {[llength $values] != 4} { stop "no power for [get_full_name $cell]" }
        set sums [lmap sum $sums value $values { expr {$sum + $value} }]
    }
    return $sums
}

lassign [power_of $spares] spare_internal spare_switching spare_leakage spare_total
lassign [power_of [get_cells *]] all_internal all_switching all_leakage all_total
puts [format "report_spare_power: %d spare cells: leakage %.3f uW, total %.3f uW" [llength $spares] \
    [expr {$spare_leakage * 1e6}] [expr {$spare_total * 1e6}]]
puts [format "report_spare_power: every cell at the constraints' default activity: leakage %.3f uW, total %.3f mW" \
    [expr {$all_leakage * 1e6}] [expr {$all_total * 1e3}]]
puts [format "report_spare_power: spares' share: %.2f%% of leakage" [expr {100.0 * $spare_leakage / $all_leakage}]]
