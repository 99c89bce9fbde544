# Hand-off views of the routed block. VIEW_PART is a corner (slow or fast), whose Liberty model
# and SPEF are written in a session with that corner alone, or layout, for the abstract LEF,
# the netlist, the constraints as written and the pin orders.

source flow/common.tcl
set views $::env(VIEW_DIR)
file mkdir $views
set part $::env(VIEW_PART)
set design $::env(DESIGN)
set ::clock_tree_built 1

switch $part {
    slow { set libs $::env(SLOW_LIBS) }
    fast { set libs $::env(FAST_LIBS) }
    layout { set libs $::env(SLOW_LIBS) }
    default { error "VIEW_PART is '$part', not slow, fast or layout" }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $build/6_final.odb

# Timing model and parasitics of one corner
# The constraints leave out the inputs' driving cell, which the model would otherwise count
# into every arc, the clock's too.
if {$part ne "layout"} {
    read_constraints $::env(VIEW_SDC)
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/${design}_$part.spef
    read_spef $views/${design}_$part.spef
    write_timing_model -library_name ${design}_$part -cell_name $design $views/${design}_$part.lib
    exit
}

read_constraints $::env(FUNC_SDC)
set_wire_parasitics
write_sdc $views/$design.sdc
write_abstract_lef $views/$design.lef

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $views/$design.v

# Pin orders for the neighbors
# South edge west to east, east edge south to north, each with its layer and the pin's center.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc pin_table {file patterns axis} {
    global block dbu
    set rows {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set found 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set found 1 }
        }
        if {!$found} continue
        set pin [lindex [$bterm getBPins] 0]
        set box [lindex [$pin getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lappend rows [list $name [[$box getTechLayer] getName] $x $y]
    }
    if {![llength $rows]} {
        error "no pin matches $patterns"
    }
    set index [expr {$axis eq "x" ? 2 : 3}]
    set table [open $file w]
    puts $table [format "%-16s %-6s %10s %10s" pin layer x_um y_um]
    foreach row [lsort -real -index $index $rows] {
        puts $table [format "%-16s %-6s %10.3f %10.3f" {*}$row]
    }
    close $table
}
pin_table $views/${design}_south_pins.txt {blk_* nbr_* mode_*} x
pin_table $views/${design}_east_pins.txt {fifo_*} y
