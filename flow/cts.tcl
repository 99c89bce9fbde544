# Clock tree, SRAM clocks on the register tree, and repair at both corners

source flow/corners.tcl
open_stage_corners $build/3_place.odb 0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clocks on the register tree
# Left on the clock net, the macros' clock pins get a tree of their own from the tree builder,
# balanced apart from the registers, and the skew between the two costs hold buffers at every
# SRAM input. Behind a buffer of its own at the foot of its channel, each macro pin is taken as
# a sink of the register tree instead, balanced with the registers, wire to the pin included.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
foreach sram $srams {
    set x [[[$sram findITerm clk] getBBox] xCenter]
    set y [expr {[[$sram getBBox] yMin] - round(($::env(MACRO_HALO) + 1.0) * $dbu)}]
    set name [string map {u_line_store.u_ram_ "" u_fifo.u_ram_ fifo_ .u_macro ""} [$sram getName]]
    insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins [$sram getName]/clk] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_clock_$name -net_name sram_clock_$name
}
global_connect
detailed_placement

# Tree
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -max_skew $::env(CTS_MAX_SKEW)

# Rising-edge clock arrival at a pin, midway between early and late, as the port budgets
# take it
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin]: $text"
    }
    expr {($early + $late) / 2}
}

set ::clock_tree_built 1
estimate_parasitics -placement
set report [open $reports/4_cts_sram_clocks.txt w]
puts $report [format "registers' mean clock arrival %.1f ps (slow), %.1f ps (fast)" \
    [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
puts $report [format "%-44s %10s %10s %10s" macro "slow (ps)" "fast (ps)" "slew (ps)"]
foreach sram $srams {
    set pin [get_pins [$sram getName]/clk]
    puts $report [format "%-44s %10.1f %10.1f %10.1f" [$sram getName] [clock_arrival $pin slow] \
        [clock_arrival $pin fast] [get_property $pin slew_max_rise]]
}
close $report

# Port budgets follow the tree
read_constraints $::env(FUNC_SDC)
sram_hold_margin
estimate_parasitics -placement
report_stage 4_1_cts_tree
write_stage 4_1_cts_tree

# Repair
repair_design_all
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

global_connect
check_supplies
check_macros
check_constraints_after_tree
estimate_parasitics -placement
report_stage 4_cts
write_stage 4_cts
