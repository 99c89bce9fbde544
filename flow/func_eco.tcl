# Functional ECO on the routed database of the frozen release
# Every start cell stays where it is. The patch adds cells and moves pins, the new flops become
# scan flops in the nearest of the shortest chains of their clock, and only the touched nets are
# routed again.

source flow/corners.tcl
open_stage_corners $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc escaped {name} {
    string map {\[ \\\[ \] \\\]} $name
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
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc is_clock_buffer {master} {
    regexp {^(BUF|INV|CKINV)} $master
}
proc is_flop {master} {
    regexp {^(SDF|DFF)} $master
}

# Timing of the start layout on its own extraction
source flow/func_eco_timing.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}
read_constraints $::env(FUNC_SDC)
sram_hold_margin
report_compare 8_func_eco_before

# Start state of every net and cell, to find what the ECO touches
proc net_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}
set start_shapes [net_shapes]
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Patch
source $::env(ECO_PATCH_TCL)

foreach name $patch_nets {
    odb::dbNet_create $block $name
}

set new_cells {}
set new_flops {}
foreach entry $patch_cells {
    lassign $entry name master pins clock
    if {[llength $clock]} {
        if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master -> size threshold]} {
            error "new register $name is a $master, which has no scan twin"
        }
        set master SDFH${size}_ASAP7_75t_$threshold
    }
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} { error "no cell $master" }
    set inst [odb::dbInst_create $block $lib_master [escaped $name]]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect [find_net $net]
    }
    lappend new_cells $inst
    if {[llength $clock]} {
        lappend new_flops [list $inst $clock]
    }
}

foreach entry $patch_connect {
    lassign $entry name pin net
    set iterm [[find_inst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [find_net $net]
}

set freed {}
foreach name $patch_remove {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { lappend freed [[$iterm getNet] getName] }
    }
    odb::dbInst_destroy $inst
}
foreach name [lsort -unique $freed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "patch: [llength $new_cells] cells added ([llength $new_flops] registers), [llength $patch_remove] removed,\
    [llength $patch_connect] start pins moved"

# Targets: each new cell goes to the middle of the start cells that it connects to, and a cell
# that only connects to new ones to the middle of those, once they have a place.
set is_new {}
foreach inst $new_cells { dict set is_new [$inst getName] 1 }
set targets {}
for {set round 0} {$round < 10 && [dict size $targets] < [llength $new_cells]} {incr round} {
    foreach inst $new_cells {
        if {[dict exists $targets [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbor [$other getInst]
                if {$neighbor eq $inst} continue
                set name [$neighbor getName]
                if {[dict exists $is_new $name]} {
                    if {![dict exists $targets $name]} continue
                    lassign [dict get $targets $name] x y
                } else {
                    lassign [center $neighbor] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set targets [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                                                 [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
        }
    }
}
if {[dict size $targets] < [llength $new_cells]} {
    error "[expr {[llength $new_cells] - [dict size $targets]}] new cells connect to nothing placed"
}

# Clocks: each new flop takes the nearest leaf of its clock port's tree, or of its clock gate's
proc clock_leaves {root} {
    set leaves {}
    set nets [list $root]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[is_flop [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr flops
            } elseif {[is_clock_buffer [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$flops} { lappend leaves $net }
    }
    return $leaves
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
proc leaf_location {net} {
    set driver [net_driver $net]
    if {$driver ne ""} { return [center $driver] }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
# The clock port at the root of a clock net
proc clock_root {net} {
    while {![$net getBTermCount]} {
        set driver [net_driver $net]
        if {$driver eq ""} { error "clock net [$net getName] has no driver" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_clock_buffer $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "clock net [$net getName] is driven by [$driver getName] ($master)"
        }
    }
    [lindex [$net getBTerms] 0] getName
}

set clock_report {}
foreach entry $new_flops {
    lassign $entry inst clock
    lassign $clock kind source
    if {$kind eq "port"} {
        set root [[$block findBTerm $source] getNet]
    } else {
        set root [[find_inst $source] findITerm GCLK]
        set root [$root getNet]
    }
    set target [dict get $targets [$inst getName]]
    set best ""
    foreach leaf [clock_leaves $root] {
        set gap [distance $target [leaf_location $leaf]]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $leaf] }
    }
    if {$best eq ""} { error "no leaf of $kind $source drives a flop" }
    [$inst findITerm CLK] connect [lindex $best 1]
    lappend clock_report [format "%-48s %-6s %-44s %s, %.1f um away" [$inst getName] $kind $source \
        [[lindex $best 1] getName] [expr {double([lindex $best 0]) / $dbu}]]
}

# Scan: each new flop joins the nearest of the shortest chains of its clock, between the two
# flops that it lengthens the chain least between. It takes the scan input of the second one,
# which takes its output. Its scan enable comes from the nearest net of the scan_en tree.
set order [open $::env(ECO_START_CHAINS)]
set lines [split [string trim [read $order]] "\n"]
close $order
if {[lindex $lines 0] ne "chain\tposition\tinstance"} {
    error "$::env(ECO_START_CHAINS) does not begin with its header"
}
set chains {}
foreach line [lrange $lines 1 end] {
    lassign [split $line "\t"] chain position name
    dict lappend chains $chain [find_inst $name]
}
set chain_clock {}
dict for {chain flops} $chains {
    dict set chain_clock $chain [clock_root [[[lindex $flops 0] findITerm CLK] getNet]]
}

# Scan enable: the nets of the scan_en tree that reach flops, by where their driver stands
set enable_nets {}
foreach flop [$block getInsts] {
    if {![string match SDF* [[$flop getMaster] getName]]} continue
    set net [[$flop findITerm SE] getNet]
    if {$net ne "NULL" && ![dict exists $enable_nets [$net getName]]} {
        dict set enable_nets [$net getName] [list $net [leaf_location $net]]
    }
}

set scan_report {}
foreach entry $new_flops {
    set inst [lindex $entry 0]
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    set shortest ""
    dict for {chain flops} $chains {
        if {[dict get $chain_clock $chain] ne $clock} continue
        if {$shortest eq "" || [llength $flops] < $shortest} { set shortest [llength $flops] }
    }
    if {$shortest eq ""} { error "no scan chain of clock $clock" }
    set target [dict get $targets [$inst getName]]
    set best ""
    dict for {chain flops} $chains {
        if {[dict get $chain_clock $chain] ne $clock || [llength $flops] != $shortest} continue
        for {set index 1} {$index < [llength $flops]} {incr index} {
            set before [center [lindex $flops [expr {$index - 1}]]]
            set after [center [lindex $flops $index]]
            set detour [expr {[distance $before $target] + [distance $target $after] - [distance $before $after]}]
            if {$best eq "" || $detour < [lindex $best 0]} { set best [list $detour $chain $index] }
        }
    }
    lassign $best detour chain index
    set flops [dict get $chains $chain]
    set next [lindex $flops $index]
    set scan_input [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_input
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    set enable ""
    dict for {name entry} $enable_nets {
        lassign $entry net location
        set gap [distance $target $location]
        if {$enable eq "" || $gap < [lindex $enable 0]} { set enable [list $gap $net] }
    }
    [$inst findITerm SE] connect [lindex $enable 1]
    dict set chains $chain [linsert $flops $index $inst]
    lappend scan_report [format "%-48s chain %2d (%d flops) at %d, %.1f um of detour" [$inst getName] $chain \
        [expr {[llength $flops] + 1}] $index [expr {double($detour) / $dbu}]]
}
proc netlist_name {inst} {
    string map {\\\[ \[ \\\] \]} [$inst getName]
}
set order [open $build/8_func_eco_scan_chains.tsv w]
puts $order "chain\tposition\tinstance"
dict for {chain flops} $chains {
    set position 0
    foreach inst $flops {
        puts $order "$chain\t$position\t[netlist_name $inst]"
        incr position
    }
}
close $order

# Chain report, as the clock-tree stage writes it: every scan flop inverts once
set report [open $reports/8_func_eco_scan_chains.txt w]
puts $report [format "%-6s %-5s %6s %10s  %-s" chain clock flops inversions "first / last flop"]
dict for {chain flops} $chains {
    set length [llength $flops]
    puts $report [format "%-6d %-5s %6d %10d  %s / %s" $chain [dict get $chain_clock $chain] $length $length \
        [netlist_name [lindex $flops 0]] [netlist_name [lindex $flops end]]]
}
close $report

global_connect
check_supplies

# Placement: fill goes from around each target, every start cell is locked, and the new cells are
# legalized from their targets
set site_height [[lindex [$block getRows] 0] getSite]
set row_height [$site_height getHeight]
set window [expr {4 * $dbu}]
set fill_removed 0
foreach inst $new_cells {
    lassign [dict get $targets [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - $row_height / 2}]
    $inst setPlacementStatus PLACED
}
proc remove_fill_near {targets window row_height} {
    set block [ord::get_db_block]
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
        lassign [center $inst] cx cy
        dict for {name target} $targets {
            lassign $target x y
            if {abs($cx - $x) <= $window && abs($cy - $y) <= 2 * $row_height} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    return $removed
}
incr fill_removed [remove_fill_near $targets $window $row_height]

# Start cells are locked by name, fill too while the repair inserts its buffers, so that nothing
# but the new cells can move. Fill that goes while they are locked is simply not unlocked.
proc lock_start_cells {start_cells {with_fill 0}} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {!$with_fill && [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked [$inst getName]
        }
    }
    return $locked
}
proc unlock {locked} {
    set block [ord::get_db_block]
    foreach name $locked {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
    }
}
set locked [lock_start_cells $start_cells]
detailed_placement
unlock $locked
check_placement -verbose

# Repair on the new paths only: start cells and untouched start nets are left alone
estimate_parasitics -placement
set touched {}
dict for {name pins} [net_shapes] {
    if {![dict exists $start_shapes $name] || [dict get $start_shapes $name] ne $pins} {
        dict set touched $name 1
    }
}
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
set locked [lock_start_cells $start_cells 1]
repair_design_all
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
foreach object $held { $object setDoNotTouch 0 }

set repair_targets {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
        dict set repair_targets [$inst getName] [center $inst]
    }
}
incr fill_removed [remove_fill_near $repair_targets $window $row_height]
detailed_placement
unlock $locked
check_placement -verbose

# Nets whose pins changed or moved are routed again
set touched 0
dict for {name pins} [net_shapes] {
    if {[dict exists $start_shapes $name] && [dict get $start_shapes $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "ECO: $touched nets to route again"
global_route -end_incremental -congestion_report_file $reports/8_func_eco_congestion.rpt
detailed_route -output_drc $reports/8_func_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies
check_macros

# What changed against the start
set added 0
set moved 0
set resized 0
set kept 0
dict for {name state} $start_cells {
    if {[regexp {^(FILLER|DECAP)} [lindex $state 0]]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    incr kept
    if {[[$inst getMaster] getName] ne [lindex $state 0]} { incr resized }
    if {[$inst getLocation] ne [lindex $state 1] || [$inst getOrient] ne [lindex $state 2]} {
        incr moved
        if {$moved <= 10} { puts "moved: $name [lindex $state 0] from [lindex $state 1] [lindex $state 2] to [$inst getLocation] [$inst getOrient]" }
    }
}
set new_list {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $start_cells [$inst getName]] || [regexp {^(FILLER|DECAP)} $master]} continue
    incr added
    lassign [center $inst] x y
    lappend new_list [format "  %-48s %-26s %8.3f %8.3f" [netlist_name $inst] $master \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set report [open $reports/8_func_eco.txt w]
puts $report "Functional ECO on $::env(ECO_START_DB)"
puts $report [format "  cells added          %d (patch %d, repair %d)" $added [llength $new_cells] \
    [expr {$added - [llength $new_cells]}]]
puts $report [format "  cells removed        %d" [llength $patch_remove]]
puts $report [format "  start cells resized  %d" $resized]
puts $report [format "  start cells moved    %d" $moved]
puts $report [format "  nets routed again    %d" $touched]
puts $report [format "  fill removed         %d (refilled after placement)" $fill_removed]
puts $report "Clock leaves of the new flops"
puts $report [join $clock_report "\n"]
puts $report "Scan chains of the new flops"
puts $report [join $scan_report "\n"]
puts $report "New cells (name, cell, x and y in um)"
puts $report [join $new_list "\n"]
close $report
set handle [open $reports/8_func_eco.txt]
puts [read $handle]
close $handle
if {$moved || $resized} {
    error "the ECO moved $moved and resized $resized start cells"
}

write_stage 8_func_eco
