# Global route of a placed database, to judge a floorplan before the clock tree: overflow, and the
# nets that cross given vertical lines with the tracks that they have there

source flow/common.tcl
read_libraries
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out $::env(PROBE_OUT)
file mkdir $out

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# Routing as the routing stage sets it up
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set adjustments {}
foreach {layers adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
    if {[regexp {^M(\d)-M(\d)$} $layers -> first last]} {
        for {set index $first} {$index <= $last} {incr index} { dict set adjustments M$index $adjustment }
    } else {
        dict set adjustments $layers $adjustment
    }
}
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -guide_file $out/route.guide -verbose

# Crossings
# A net crosses the line x when its pins lie on both sides. Its route must then pass the line on
# a horizontal layer, over a macro only above M4 (the macros block M1 to M4).
set report [open $out/crossings.txt w]
set core [$block getCoreArea]
foreach x_um $::env(PROBE_CROSSINGS) {
    set x [expr {round($x_um * $dbu)}]
    set nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set west 0
        set east 0
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            if {[$box xMax] < $x} { set west 1 } elseif {[$box xMin] > $x} { set east 1 }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            if {[$box xMax] < $x} { set west 1 } elseif {[$box xMin] > $x} { set east 1 }
        }
        if {$west && $east} {
            incr nets
        }
    }

    # Horizontal tracks over the line: under a macro only the strip's, elsewhere all
    set blocked {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] <= $x && $x <= [$box xMax]} { lappend blocked [list [$box yMin] [$box yMax]] }
    }
    set tracks 0.0
    set layer_tracks {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
        set name [$layer getName]
        if {[$layer getRoutingLevel] < [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] || \
            [$layer getRoutingLevel] > [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} continue
        set pitch [um [$layer getPitchY]]
        set free [um [$core dy]]
        if {[$layer getRoutingLevel] <= 4} {
            foreach span $blocked {
                lassign $span y0 y1
                set free [expr {$free - [um [expr {min($y1, [$core yMax]) - max($y0, [$core yMin])}]]}]
            }
        }
        set share [expr {[dict exists $adjustments $name] ? 1.0 - [dict get $adjustments $name] : 1.0}]
        set count [expr {$free / $pitch * $share}]
        dict set layer_tracks $name [format %.0f $count]
        set tracks [expr {$tracks + $count}]
    }
    set line [format "x = %.1f um: %d nets cross, %.0f tracks after the reduction (%.0f%%); tracks by layer: %s" \
        $x_um $nets $tracks [expr {100.0 * $nets / $tracks}] $layer_tracks]
    puts $line
    puts $report $line
}
close $report
