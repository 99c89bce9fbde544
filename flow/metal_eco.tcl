# Metal-only change on the routed database of release 1.3
# No cell is added, removed, moved, resized or renamed, and fill and taps stay. Pins of existing
# cells move to existing nets, spare gates are cut from their tie nets and wired in, and only the
# touched nets are routed again, on the signal layers.

source flow/corners.tcl
source flow/metal_timing.tcl
open_stage_corners $::env(METAL_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc escaped {name} {
    string map {\[ \\\[ \] \\\]} $name
}
proc netlist_name {name} {
    string map {\\\[ \[ \\\] \]} $name
}
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [escaped $name]]
    if {$inst eq "NULL"} { error "instance $name is not in the layout" }
    return $inst
}
proc find_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [escaped $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} { return $net }
    }
    error "net $name is not in the layout"
}
proc find_iterm {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "$inst_name has no pin $pin" }
    return $iterm
}
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc net_of {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [netlist_name [$net getName]]}
}

# The patch: pin moves and spare gates, each proved by flow/metal_patch.py
source $::env(METAL_PATCH_TCL)
set registers $metal_registers

# Timing of the start layout on its own extraction
foreach corner {slow fast} {
    read_spef -corner $corner $::env(METAL_START_SPEF)
}
set watched {}
foreach move $metal_moves {
    lassign $move cell pin old_net new_net
    lappend watched $old_net $new_net
}
foreach gate $metal_gates {
    lassign $gate spare inputs
    foreach {pin net} $inputs {
        if {![string match metal_net_* $net]} { lappend watched $net }
    }
}
set watched [lsort -unique $watched]
report_metal_timing 10_metal_before $registers $watched
write_endpoint_slacks $reports/10_metal_before_endpoints.tsv

# Start state of every cell and net, fill and taps included
proc cell_state {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $cells
}
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set members {}
        foreach iterm [$net getITerms] {
            lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend members "port/[$bterm getName]"
        }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}
set start_cells [cell_state]
set start_pins [net_pins]

global_route -start_incremental

# Pin moves
set planned {}
foreach move $metal_moves {
    lassign $move cell pin old_net new_net
    set iterm [find_iterm $cell $pin]
    if {[net_of $iterm] ne $old_net} {
        error "$cell/$pin is on [net_of $iterm], and the patch expects $old_net"
    }
    $iterm disconnect
    $iterm connect [find_net $new_net]
    lappend planned $old_net $new_net
    puts "moved $cell/$pin from $old_net to $new_net"
}

# Spare gates: each is cut from its group's tie net and wired to its sources and its load. A spare
# is dont_touch, so the flag is cleared to connect it and set again after.
set used {}
foreach gate $metal_gates {
    lassign $gate spare inputs output_pin output_net load load_pin
    set inst [find_inst $spare]
    if {![regexp {^spare_g(\d+)_} $spare -> group]} { error "$spare is not a spare" }
    set low spare_g${group}_low
    if {![$inst isDoNotTouch]} { error "$spare is not dont_touch, so it is not an unused spare" }
    $inst setDoNotTouch 0
    if {[$block findNet $output_net] eq "NULL"} {
        set net [odb::dbNet_create $block $output_net]
        $net setSigType SIGNAL
    }
    foreach {pin source} $inputs {
        set iterm [find_iterm $spare $pin]
        if {[net_of $iterm] ne $low} { error "$spare/$pin is on [net_of $iterm], not on its tie net $low" }
        $iterm disconnect
        if {[$block findNet $source] eq "NULL" && [string match metal_net_* $source]} {
            set net [odb::dbNet_create $block $source]
            $net setSigType SIGNAL
        }
        $iterm connect [find_net $source]
        lappend planned $source
    }
    set iterm [find_iterm $spare $output_pin]
    if {[net_of $iterm] ne ""} { error "$spare/$output_pin already drives [net_of $iterm]" }
    $iterm connect [find_net $output_net]
    set iterm [find_iterm $load $load_pin]
    set old [net_of $iterm]
    if {$old ne $output_net} {
        $iterm disconnect
        $iterm connect [find_net $output_net]
    }
    $inst setDoNotTouch 1
    lappend planned $low $output_net $old
    lappend used [list $spare [[$inst getMaster] getName] $group]
    puts "wired $spare: [join $inputs { }] -> $output_net -> $load/$load_pin (was $old)"
}
set planned [lsort -unique $planned]

# Nets whose pins changed are routed again, and no other net may have changed.
set touched {}
set unplanned {}
dict for {name pins} [net_pins] {
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $pins} continue
    if {[netlist_name $name] ni $planned} { lappend unplanned $name }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
}
dict for {name pins} $start_pins {
    if {[$block findNet $name] eq "NULL"} { lappend unplanned "$name (gone)" }
}
if {[llength $unplanned]} {
    error "nets outside the patch changed: [join [lrange $unplanned 0 9] {, }]"
}
puts "metal ECO: [llength $touched] nets to route again: [join $touched {, }]"

global_route -end_incremental -congestion_report_file $reports/10_metal_congestion.rpt
detailed_route -output_drc $reports/10_metal_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
check_placement -verbose
check_supplies

# Every start cell, fill and taps included, keeps its master, place, orientation and status, and
# no cell is added or removed.
set changed {}
set now [cell_state]
dict for {name state} $start_cells {
    if {![dict exists $now $name]} {
        lappend changed "$name removed"
    } elseif {[dict get $now $name] ne $state} {
        lappend changed "$name: $state -> [dict get $now $name]"
    }
}
dict for {name state} $now {
    if {![dict exists $start_cells $name]} { lappend changed "$name added" }
}
if {[llength $changed]} {
    error "[llength $changed] start cells changed: [join [lrange $changed 0 9] {; }]"
}

# Wire length and vias of the touched nets by layer
set lengths {}
set vias {}
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set via_name [expr {$via ne "NULL" ? [$via getName] : [[$shape getVia] getName]}]
            dict incr vias $via_name
            continue
        }
        dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
    }
}

# Timing after, on the new layout's extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/10_metal.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/10_metal.spef
}
report_metal_timing 10_metal_after $registers $watched
write_endpoint_slacks $reports/10_metal_after_endpoints.tsv

# A changed register that misses hold at the fast corner would take a spare buffer as a delay.
set misses {}
foreach register $registers {
    set slack [worst_slack min fast -to [get_pins [escaped $register]/D]]
    if {$slack ne "none" && $slack < 0} { lappend misses "$register $slack ps" }
}
if {[llength $misses]} {
    error "changed registers miss hold at the fast corner: [join $misses {; }]"
}

# Used spares, for the spare report
set list [open $build/10_metal_spares.txt w]
puts $list "# spare\tcell\tgroup"
foreach entry $used {
    lassign $entry spare master group
    puts $list "$spare\t$master\tg$group"
}
close $list

set report [open $reports/10_metal.txt w]
puts $report "Metal-only change on $::env(METAL_START_DB)"
puts $report [format "  registers changed    %d" [llength $registers]]
puts $report [format "  pins moved           %d" [llength $metal_moves]]
puts $report [format "  spares used          %d" [llength $used]]
puts $report [format "  nets routed again    %d" [llength $touched]]
puts $report "  start cells          unchanged ([dict size $start_cells], fill and taps included)"
puts $report "Pins moved (cell/pin, from, to)"
foreach move $metal_moves {
    lassign $move cell pin old_net new_net
    puts $report "  $cell/$pin $old_net $new_net"
}
puts $report "Spares used (name, cell, x and y in um)"
foreach entry $used {
    lassign $entry spare master group
    lassign [center [find_inst $spare]] x y
    puts $report [format "  %-22s %-22s %8.3f %8.3f" $spare $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $report "Spare wiring (spare, group, inputs, output, load)"
foreach gate $metal_gates entry $used {
    lassign $gate spare inputs output_pin output_net load load_pin
    lassign $entry name master group
    puts $report "  $spare g$group [join $inputs { }] -> $output_net -> $load/$load_pin"
}
puts $report "Nets routed again"
foreach name $touched {
    puts $report "  $name"
}
puts $report "Wire of those nets by layer (um) and their vias"
dict for {layer length} $lengths {
    puts $report [format "  %-8s %10.2f" $layer [expr {double($length) / $dbu}]]
}
dict for {via count} $vias {
    puts $report [format "  %-24s %6d" $via $count]
}
close $report
set handle [open $reports/10_metal.txt]
puts [read $handle]
close $handle

write_stage 10_metal
