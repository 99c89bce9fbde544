# Hand-off views of the routed block. VIEW_PART names the session: a corner (slow or fast) for its
# Liberty model and SPEF, a mode (func or shift) for its constraints as written, or layout for the
# abstract LEF, the netlist and the pin orders of the four edges.

source flow/common.tcl
set views $::env(VIEW_DIR)
file mkdir $views
set part $::env(VIEW_PART)
set design $::env(DESIGN)
set header $::env(VIEW_HEADER)
set ::clock_tree_built 1

# Every committed view starts with the header, in its own comment style. The writer's first line
# names the tool that wrote it, so it gives way to the header.
proc mark_generated {path open close} {
    global header
    set file [open $path]
    fconfigure $file -translation binary
    set text [read $file]
    close $file
    if {[regexp {^[^\n]*generated-by:[^\n]*\n} $text first]} {
        set text [string range $text [string length $first] end]
    }
    set file [open $path w]
    fconfigure $file -translation binary
    puts -nonewline $file "$open$header$close\n$text"
    close $file
}

switch $part {
    slow - func - shift - layout { set libs $::env(SLOW_LIBS) }
    fast { set libs $::env(FAST_LIBS) }
    default { error "VIEW_PART is '$part', not slow, fast, func, shift or layout" }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $build/6_final.odb

# Timing model and parasitics of one corner
# The constraints leave out the inputs' driving cell, which the model would otherwise count
# into every arc, the clock's too.
if {$part in {slow fast}} {
    read_constraints $::env(VIEW_SDC)
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/${design}_$part.spef
    read_spef $views/${design}_$part.spef
    write_timing_model -library_name ${design}_$part -cell_name $design $views/${design}_$part.lib
    mark_generated $views/${design}_$part.lib "/* " " */"
    exit
}

# Constraints of one mode as written
# The port budgets are measured against the extracted tree as the constraints are read, so the
# slow corner's parasitics come first. The written file must be plain SDC: the sign-off
# command's procedures are resolved to values and reference pins, and none may be called.
if {$part in {func shift}} {
    read_spef $views/${design}_slow.spef
    read_constraints [expr {$part eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]
    set sdc $views/${design}_$part.sdc
    write_sdc $sdc
    mark_generated $sdc "# " ""

    set commands {
        current_design create_clock create_generated_clock group_path set_case_analysis
        set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense set_clock_transition
        set_clock_uncertainty set_data_check set_disable_timing set_driving_cell set_false_path
        set_fanout_load set_ideal_network set_input_delay set_input_transition set_load
        set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_delay
        set_max_fanout set_max_transition set_min_delay set_min_pulse_width set_multicycle_path
        set_operating_conditions set_output_delay set_port_fanout_number set_propagated_clock
        set_resistance set_sense set_timing_derate set_units set_wire_load_mode set_wire_load_model
    }
    set file [open $sdc]
    set text [read $file]
    close $file
    set faults {}
    set command ""
    set count 0
    foreach line [split $text "\n"] {
        append command $line "\n"
        if {![info complete $command] || [string index $line end] eq "\\"} continue
        set trimmed [string trim $command]
        set command ""
        if {$trimmed eq "" || [string index $trimmed 0] eq "#"} continue
        incr count
        regexp {^(\S+)\s*(\S*)} $trimmed -> name argument
        if {$name eq "set" && [string match sta_* $argument]} continue
        if {$name ni $commands || [regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff} $trimmed]} {
            lappend faults [string range $trimmed 0 119]
        }
    }
    if {[llength $faults]} {
        error "$sdc is not plain SDC, [llength $faults] commands such as: [join [lrange $faults 0 4] {; }]"
    }
    puts "$sdc: $count commands, every one plain SDC"
    exit
}

read_constraints $::env(FUNC_SDC)
set_wire_parasitics
write_abstract_lef $views/$design.lef
mark_generated $views/$design.lef "# " ""

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $views/$design.v

# Pin orders for the neighbors
# Each signal port belongs to the die edge that its pin touches. North and south run west to
# east, east and west south to north, each pin with its layer and center. The supply ports are
# the straps across the die and touch no edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edges {south {} north {} east {} west {}}
set faults {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach pin [$bterm getBPins] {
        lappend boxes {*}[$pin getBoxes]
    }
    if {![llength $boxes]} {
        lappend faults "$name has no pin"
        continue
    }
    set touching {}
    foreach box $boxes {
        foreach {edge on} [list south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}] \
                               west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}]] {
            if {$on && ![dict exists $touching $edge]} { dict set touching $edge $box }
        }
    }
    if {[dict size $touching] != 1} {
        set where [expr {[dict size $touching] ? "the [join [dict keys $touching] { and }] edges" : "no edge"}]
        lappend faults "$name lies on $where"
        continue
    }
    dict for {edge box} $touching {
        dict lappend edges $edge [list $name [[$box getTechLayer] getName] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
if {[llength $faults]} {
    error "pin orders: [llength $faults] ports are on no single edge: [join [lrange $faults 0 9] {; }]"
}

dict for {edge rows} $edges {
    set index [expr {$edge in {south north} ? 2 : 3}]
    set table [open $views/${design}_${edge}_pins.txt w]
    puts $table "# $header"
    puts $table [format "%-16s %-6s %10s %10s" pin layer x_um y_um]
    foreach row [lsort -real -index $index [lsort -dictionary -index 0 $rows]] {
        puts $table [format "%-16s %-6s %10.3f %10.3f" {*}$row]
    }
    close $table
    puts "$edge edge: [llength $rows] pins"
}
