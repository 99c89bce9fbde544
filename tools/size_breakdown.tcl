# Synthesis of pme for the size breakdown (gatesyn): the settings of tools/synth.tcl, and the
# hierarchy that SIZE_MODE names

set out $::env(SIZE_OUT)
set mode $::env(SIZE_MODE)
file mkdir $out

set_thread_count $::env(THREADS)

# Libraries
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)]
set_dont_use $::env(DONT_USE)

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Hierarchy
# The units are built in place, so each gets the timing of the whole design and the constraints,
# which name top-level ports only, serve every mode.
switch $mode {
    flat {}
    units { set_keep_hierarchy -in_place $::env(SIZE_UNITS) }
    grouped { set_keep_hierarchy -all -across }
    default { error "unknown SIZE_MODE $mode" }
}

# Design
read_rtl -top $::env(DESIGN) -parameter HISTORY_DEPTH=$::env(HISTORY_DEPTH) $::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)
set_clock_latency 0 [all_clocks]

synthesize
write_netlist $out/pme.v
write_netlist -flat -paths $out/pme_flat.v

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt

# One line per leaf cell: name, cell, area, macro
set cells [open $out/cells.tsv w]
puts $cells "name\tcell\tarea\tmacro"
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    puts $cells [format "%s\t%s\t%.5f\t%d" [get_full_name $cell] [get_property $cell ref_name] \
        [get_property $cell area] [get_property $cell is_macro]]
}
close $cells
