# Spare cells, on a routed database (release 1.3) or a placed one (SPARE_ROUTED 0)
# Groups of spare gates and flops go onto a regular grid over every standard-cell area. Every
# start cell stays where it is, fill makes room for the groups, and only the tie nets are routed.

source flow/common.tcl
read_libraries
read_db $::env(SPARE_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc is_physical {master} {
    regexp {^(TAPCELL|FILLER|DECAP)} $master
}

# Start state, to show that nothing of it moves
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Grid
# SPARE_GRID gives the rule: band (release 1.3) or regions (the wide-word derivative).
set grid_rule band
if {[info exists ::env(SPARE_GRID)] && $::env(SPARE_GRID) ne ""} { set grid_rule $::env(SPARE_GRID) }
if {$grid_rule ni {band regions}} { error "SPARE_GRID is '$grid_rule', not band or regions" }
set core [$block getCoreArea]
if {$grid_rule eq "band"} {
    # The band under the north row is as high as the core below the line store. It gets two rows of
    # groups, at a quarter and three quarters of its height, so no point of it is more than a quarter
    # of the band from a row, and SPARE_COLUMNS columns across the core.
    set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
    set line_bottom ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(LINE_MACRO)} continue
        set bottom [[$inst getBBox] yMin]
        if {$line_bottom eq "" || $bottom < $line_bottom} { set line_bottom $bottom }
    }
    if {$line_bottom eq ""} { error "no $::env(LINE_MACRO) is placed" }
    set band_bottom [$core yMin]
    set band_top [expr {$line_bottom - $halo}]
    set band_height [expr {$band_top - $band_bottom}]
    set columns $::env(SPARE_COLUMNS)
    set pitch [expr {double([$core dx]) / $columns}]
    set points {}
    foreach share {0.25 0.75} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {round([$core xMin] + $pitch * ($column + 0.5))}] \
                                 [expr {round($band_bottom + $share * $band_height)}]]
        }
    }

    # Above the band, standard cells stand only in channels between macros that have rows of their
    # own. Each such channel that has room for a flop gets a group at half its height, or two at a
    # quarter and three quarters if it is wider than SPARE_WIDE_CHANNEL.
    set channel_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $band_top} continue
        set span [list [$box xMin] [$box xMax]]
        if {![dict exists $channel_rows $span]} {
            dict set channel_rows $span [list [$box yMin] [$box yMax]]
        }
        lassign [dict get $channel_rows $span] y0 y1
        dict set channel_rows $span [list [expr {min($y0, [$box yMin])}] [expr {max($y1, [$box yMax])}]]
    }
    set channels 0
    dict for {span heights} $channel_rows {
        lassign $span x0 x1
        lassign $heights y0 y1
        if {$x1 - $x0 < $::env(SPARE_MIN_CHANNEL) * $dbu} continue
        set x [expr {($x0 + $x1) / 2}]
        set shares [expr {$x1 - $x0 > $::env(SPARE_WIDE_CHANNEL) * $dbu ? {0.25 0.75} : {0.5}}]
        foreach share $shares {
            lappend points [list $x [expr {round($y0 + $share * ($y1 - $y0))}]]
        }
        incr channels
    }
    set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]
    puts [format "spare grid: band %.2f to %.2f um, %d columns at %.2f um, %d channels above it, %d groups" \
        [microns $band_bottom] [microns $band_top] $columns [microns $pitch] $channels [llength $points]]
} else {
    # Regions of the rows: the row area is cut into slabs at every end of a row piece, and a slab's
    # rows are joined into runs of abutting rows. Slabs side by side with the same runs merge.
    set row_boxes {}
    set edges {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend edges [$box xMin] [$box xMax]
    }
    set edges [lsort -integer -unique $edges]
    set slabs {}
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        set spans {}
        foreach box $row_boxes {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 <= $x0 && $bx1 >= $x1} { lappend spans [list $by0 $by1] }
        }
        set runs {}
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {[llength $runs] && [lindex $runs end 1] >= $y0} {
                lset runs end 1 [expr {max([lindex $runs end 1], $y1)}]
            } else {
                lappend runs [list $y0 $y1]
            }
        }
        if {![llength $runs]} continue
        if {[llength $slabs] && [lindex $slabs end 1] == $x0 && [lindex $slabs end 2] eq $runs} {
            lset slabs end 1 $x1
        } else {
            lappend slabs [list $x0 $x1 $runs]
        }
    }

    # Each region gets the fewest groups on a grid of columns and rows for which no point of it is
    # farther than the reach from its grid point. A group may stand SPARE_CENTRE_OFFSET from its
    # point, so the reach is SPARE_MAX_DISTANCE less that. A region one column wide (a channel) has
    # its groups at most SPARE_CHANNEL_PITCH apart.
    set reach [expr {($::env(SPARE_MAX_DISTANCE) - $::env(SPARE_CENTRE_OFFSET)) * $dbu}]
    if {$reach <= 0} { error "SPARE_CENTRE_OFFSET leaves no reach within SPARE_MAX_DISTANCE" }
    set channel_pitch [expr {$::env(SPARE_CHANNEL_PITCH) * $dbu}]
    set points {}
    set regions {}
    foreach slab $slabs {
        lassign $slab x0 x1 runs
        set width [expr {double($x1 - $x0)}]
        foreach run $runs {
            lassign $run y0 y1
            set height [expr {double($y1 - $y0)}]
            set best {}
            for {set columns 1} {![llength $best] || $columns < [lindex $best 0] * [lindex $best 1]} {incr columns} {
                set left [expr {$reach - $width / (2 * $columns)}]
                if {$left <= 0} continue
                set rows [expr {int(ceil($height / (2 * $left)))}]
                if {$columns == 1} { set rows [expr {max($rows, int(ceil($height / $channel_pitch)))}] }
                if {![llength $best] || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
                    set best [list $columns $rows]
                }
            }
            lassign $best columns rows
            for {set row 0} {$row < $rows} {incr row} {
                for {set column 0} {$column < $columns} {incr column} {
                    lappend points [list [expr {round($x0 + $width * ($column + 0.5) / $columns)}] \
                                         [expr {round($y0 + $height * ($row + 0.5) / $rows)}]]
                }
            }
            set farthest [expr {$width / (2 * $columns) + $height / (2 * $rows)}]
            lappend regions [list $x0 $x1 $y0 $y1 $columns $rows $farthest]
            puts [format "spare grid: region %.2f to %.2f by %.2f to %.2f um, %d x %d groups, farthest point %.2f um" \
                [microns $x0] [microns $x1] [microns $y0] [microns $y1] $columns $rows [microns $farthest]]
        }
    }
    set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]
    puts [format "spare grid: %d regions from the rows, reach %.2f um, %d groups" \
        [llength $regions] [microns $reach] [llength $points]]
}
if {[llength $points] != $::env(SPARE_GROUPS)} {
    error "the grid gives [llength $points] groups, and the plan has $::env(SPARE_GROUPS)"
}

# Flavor of each group: the threshold that most logic cells around its grid point have, with the
# cells named in SPARE_FAST in the fastest one
set radius [expr {$::env(SPARE_FLAVOR_RADIUS) * $dbu}]
set flavors {}
foreach point $points {
    lassign $point px py
    set counts {R 0 L 0 SL 0}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[is_physical $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} continue
        lassign [center $inst] x y
        if {abs($x - $px) + abs($y - $py) <= $radius} { dict incr counts $flavor }
    }
    set best R
    dict for {flavor count} $counts {
        if {$count > [dict get $counts $best]} { set best $flavor }
    }
    lappend flavors $best
}

set routed $::env(SPARE_ROUTED)
if {$routed} {
    global_route -start_incremental
}

# Fill goes from around each grid point, so that its group can be legalized there.
set window_x [expr {$::env(SPARE_FILL_WINDOW) * $dbu}]
set window_y [expr {$::env(SPARE_FILL_ROWS) * $row_height}]
set fill_removed 0
foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    lassign [center $inst] x y
    foreach point $points {
        if {abs($x - [lindex $point 0]) <= $window_x && abs($y - [lindex $point 1]) <= $window_y} {
            odb::dbInst_destroy $inst
            incr fill_removed
            break
        }
    }
}


# Groups
# Each cell is named spare_gNN_KIND_K. Every input, a flop's clock, data, scan enable and scan
# input too, is tied low by the group's tie-low cell, and no output drives anything. The tie-high
# is there for a change that needs a one. Its output gets a net of its own with no load, so that
# the netlist shows the cell as a driver and not as a cell without pins.
set spares {}
set group 0
foreach point $points flavor $flavors {
    incr group
    set prefix [format "spare_g%02d" $group]
    set low [odb::dbNet_create $block ${prefix}_low]
    $low setSigType SIGNAL
    set high [odb::dbNet_create $block ${prefix}_high]
    $high setSigType SIGNAL
    set members {}
    foreach entry $::env(SPARE_CELLS) {
        lassign [split $entry :] kind cell count
        for {set index 1} {$index <= $count} {incr index} {
            set name ${prefix}_${kind}_$index
            set threshold [expr {"${kind}_$index" in $::env(SPARE_FAST) ? "SL" : $flavor}]
            set master [$db findMaster ${cell}_ASAP7_75t_$threshold]
            if {$master eq "NULL"} { error "no cell ${cell}_ASAP7_75t_$threshold" }
            set inst [odb::dbInst_create $block $master $name]
            lappend members $inst
        }
    }
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $low
            } elseif {[string match *_tielo_* [$inst getName]]} {
                $iterm connect $low
            } elseif {[string match *_tiehi_* [$inst getName]]} {
                $iterm connect $high
            }
        }
        # Gates and ties stay as they are in any later stage. A flop is left free, because a
        # flop that may not be touched stops the clock tree builder.
        if {![string match *_sdfh_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
        lassign $point x y
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - $row_height / 2}]
        $inst setPlacementStatus PLACED
        lappend spares [list $group $inst]
    }
    # On a placed database the later repairs would otherwise buffer the tie nets.
    if {!$routed} {
        $low setDoNotTouch 1
        $high setDoNotTouch 1
    }
}
global_connect
check_supplies

# Legalization keeps every cell that is not in a placement region's group out of the region, so a
# group whose grid point lies in one joins that region's group. Only the regions rule does this.
if {$grid_rule eq "regions"} {
    foreach region_group [$block getGroups] {
        set region [$region_group getRegion]
        if {$region eq "NULL"} continue
        set joined 0
        foreach entry $spares {
            lassign $entry group inst
            lassign [lindex $points [expr {$group - 1}]] px py
            foreach box [$region getBoundaries] {
                if {$px >= [$box xMin] && $px < [$box xMax] && $py >= [$box yMin] && $py < [$box yMax]} {
                    $region_group addInst $inst
                    incr joined
                    break
                }
            }
        }
        puts "spare grid: $joined spares join the group of placement region [$region getName]"
    }
}

# Placement with every start cell locked, so that only the spares move onto legal sites
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# On a placed database the stages that follow legalize again, so the spares are fixed where the
# grid put them.
if {!$routed} {
    foreach entry $spares {
        [lindex $entry 1] setPlacementStatus FIRM
    }
}

# Each spare must stay near its grid point, or its group would not be where the plan has it.
set strays {}
set limit [expr {$::env(SPARE_GROUP_RADIUS) * $dbu}]
foreach entry $spares {
    lassign $entry group inst
    lassign [lindex $points [expr {$group - 1}]] px py
    lassign [center $inst] x y
    if {abs($x - $px) + abs($y - $py) > $limit} {
        lappend strays [format "%s %.1f um away" [$inst getName] [microns [expr {abs($x - $px) + abs($y - $py)}]]]
    }
}
if {[llength $strays]} {
    error "[llength $strays] spares were legalized far from their grid points: [join [lrange $strays 0 9] {; }]"
}

# The grid leaves 2.87 um of the 30 um reach in hand at its worst point, so a group's centre (the
# mean of its cells' centres) may stand at most SPARE_CENTRE_OFFSET from its grid point.
set members {}
foreach entry $spares {
    lassign $entry group inst
    dict lappend members $group [center $inst]
}
set off_grid {}
dict for {group centers} $members {
    set cx [expr {[tcl::mathop::+ {*}[lmap point $centers {lindex $point 0}]] / double([llength $centers])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $centers {lindex $point 1}]] / double([llength $centers])}]
    lassign [lindex $points [expr {$group - 1}]] px py
    set offset [expr {abs($cx - $px) + abs($cy - $py)}]
    if {$offset > $::env(SPARE_CENTRE_OFFSET) * $dbu} {
        lappend off_grid [format "g%02d %.2f um" $group [microns $offset]]
    }
}
if {[llength $off_grid]} {
    error "[llength $off_grid] groups are centred too far from their grid points: [join $off_grid {; }]"
}

# Only the tie nets are new, and the router may move the wires of neighbors that the spares sit under.
set stage $::env(SPARE_STAGE)
if {$routed} {
    global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
    detailed_route -output_drc $reports/${stage}_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

    # Fill
    filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose
check_supplies
check_macros

# What changed against the start
set moved 0
set resized 0
set removed 0
dict for {name state} $start_cells {
    if {[is_physical [lindex $state 0]]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    if {[[$inst getMaster] getName] ne [lindex $state 0]} { incr resized }
    if {[$inst getLocation] ne [lindex $state 1] || [$inst getOrient] ne [lindex $state 2]} { incr moved }
}
set by_kind {}
set by_flavor {}
set area 0.0
set listing {}
set groups {}
foreach entry $spares {
    lassign $entry group inst
    set master [[$inst getMaster] getName]
    regexp {^spare_g\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind
    regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor
    dict incr by_kind $kind
    dict incr by_flavor $flavor
    set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    lassign [center $inst] x y
    dict lappend groups $group [list $x $y]
    lappend listing [format "  %-48s %-26s %8.3f %8.3f" [$inst getName] $master [microns $x] [microns $y]]
}
set report [open $reports/$stage.txt w]
puts $report "Spare cells on $::env(SPARE_START_DB)"
if {$grid_rule eq "band"} {
    puts $report [format "  groups               %d (band %d, channels %d)" [llength $points] [expr {2 * $columns}] \
        [expr {[llength $points] - 2 * $columns}]]
} else {
    puts $report [format "  groups               %d (%d regions of the rows, reach %.2f um)" [llength $points] \
        [llength $regions] [microns $reach]]
}
puts $report [format "  cells added          %d (%.1f um2)" [llength $spares] $area]
puts $report "  by kind              [join [lmap {kind count} $by_kind {format %s=%d $kind $count}] {, }]"
puts $report "  by flavor            [join [lmap {flavor count} $by_flavor {format %s=%d $flavor $count}] {, }]"
puts $report [format "  start cells removed  %d" $removed]
puts $report [format "  start cells resized  %d" $resized]
puts $report [format "  start cells moved    %d" $moved]
if {$routed} {
    puts $report [format "  fill removed         %d (refilled after placement)" $fill_removed]
}
if {$grid_rule eq "regions"} {
    puts $report "Regions (x and y in um, columns and rows of groups, farthest point from a grid point in um)"
    foreach region $regions {
        lassign $region x0 x1 y0 y1 columns rows farthest
        puts $report [format "  %8.3f %8.3f  %7.3f %7.3f  %d x %d  %6.2f" [microns $x0] [microns $x1] \
            [microns $y0] [microns $y1] $columns $rows [microns $farthest]]
    }
}
puts $report "Groups (group, flavor, grid point and centre of its cells in um)"
set group 0
foreach point $points flavor $flavors {
    incr group
    set cells [dict get $groups $group]
    set cx [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 0}]] / double([llength $cells])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 1}]] / double([llength $cells])}]
    puts $report [format "  g%02d  %-2s  grid %8.3f %7.3f  centre %8.3f %7.3f" $group $flavor \
        [microns [lindex $point 0]] [microns [lindex $point 1]] [microns $cx] [microns $cy]]
}
puts $report "New cells (name, cell, x and y in um)"
puts $report [join $listing "\n"]
close $report
set handle [open $reports/$stage.txt]
puts [read $handle]
close $handle
if {$moved || $resized || $removed} {
    error "the spare stage moved $moved, resized $resized and removed $removed start cells"
}

write_stage $stage
