# Floorplan of the wide-word derivative: given die, pins from the pin table, four 256x256 line
# macros and the FIFO pair along the north edge, taps

source flow/common.tcl

read_physical_libraries
read_libraries
read_verilog $build/1_synth.v
link_design $::env(DESIGN)
read_constraints $::env(FUNC_SDC)
check_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set log [open $reports/2_floorplan.txt w]

proc note {text} {
    global log
    puts $text
    puts $log $text
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc fail {text} {
    global log
    puts $log "ERROR: $text"
    close $log
    error $text
}

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(SITE)]
    if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# Macros by query
# Line macros are u_ram_l<line>_p<buffer>: line 0 is the upper line of the pair, line 1 the lower.
set line_macros {}
set fifo_macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    if {[$master getName] eq $::env(LINE_MACRO) && [regexp {u_ram_l(\d)_p(\d)\.} $name -> line buffer]} {
        dict set line_macros $line $buffer $inst
    } elseif {[$master getName] eq $::env(FIFO_MACRO) && [regexp {u_ram_(\d)\.} $name -> index]} {
        dict set fifo_macros $index $inst
    } else {
        fail "macro $name ([$master getName]) has no place in the floorplan"
    }
}
foreach line {0 1} {
    foreach buffer {0 1} {
        if {![dict exists $line_macros $line $buffer]} { fail "no $::env(LINE_MACRO) for line $line, buffer $buffer" }
    }
}
if {[dict size $fifo_macros] != 2} { fail "expected 2 FIFO macros, found [dict size $fifo_macros]" }

# Signal pins that carry a net to other cells. Pins on a tie cell's net route locally.
proc used_pins {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set tied 0
        foreach other [$net getITerms] {
            if {[string match TIE* [[[$other getInst] getMaster] getName]]} { set tied 1 }
        }
        if {!$tied && [$net getITermCount] + [$net getBTermCount] > 1} { incr count }
    }
    return $count
}

# Channel widths from the used pins and the vertical tracks of the channel layers
set tracks_per_um 0.0
foreach name $::env(CHANNEL_LAYERS) {
    set tracks_per_um [expr {$tracks_per_um + 1.0 / [um [[$tech findLayer $name] getPitchX]]}]
}
proc channel_width {pins share} {
    global tracks_per_um site_width
    set width [expr {$pins / ($tracks_per_um * $share)}]
    expr {ceil($width / $site_width) * $site_width}
}
set pair_pins 0
foreach line {0 1} {
    set pins [expr {[used_pins [dict get $line_macros $line 0]] + [used_pins [dict get $line_macros $line 1]]}]
    set pair_pins [expr {max($pair_pins, $pins)}]
}
set fifo_pins [expr {[used_pins [dict get $fifo_macros 0]] + [used_pins [dict get $fifo_macros 1]]}]
set line_channel [channel_width $pair_pins $::env(WIDE_LINE_CHANNEL_SHARE)]
set fifo_channel [channel_width $fifo_pins $::env(FIFO_CHANNEL_SHARE)]
note "Channels ($::env(CHANNEL_LAYERS): [format %.1f $tracks_per_um] vertical tracks per um)"
note [format "  line pair  %d used pins / (%.1f x %s) = %.2f um" \
    $pair_pins $tracks_per_um $::env(WIDE_LINE_CHANNEL_SHARE) $line_channel]
note [format "  FIFO pair  %d used pins / (%.1f x %s) = %.2f um" \
    $fifo_pins $tracks_per_um $::env(FIFO_CHANNEL_SHARE) $fifo_channel]

# Die and core
lassign $::env(FLOORPLAN_DIE) die_width die_height
set margin $::env(DIE_MARGIN)
set sites [expr {round(($die_width - 2 * $margin) / $site_width)}]
set rows [expr {round(($die_height - 2 * $margin) / $row_height)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
if {abs($core_width + 2 * $margin - $die_width) > 0.0005 || abs($core_height + 2 * $margin - $die_height) > 0.0005} {
    fail "die $die_width x $die_height um is not a whole number of sites and rows inside $margin um margins"
}
initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_TCL)

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
note "Core"
note [format "  die %.3f x %.3f um, core %d sites x %d rows = %.3f x %.3f um" \
    $die_width $die_height $sites $rows $core_width $core_height]
note [format "  standard cells %.1f um2, macros %.1f um2, starting utilization %.1f%%" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Pins, every one from the pin table
if {$::env(PIN_TABLE) eq ""} { fail "the derivative's floorplan takes its pins from PIN_TABLE" }
set table [open $::env(PIN_TABLE)]
set table_pins 0
foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 6} { fail "unparsed line in $::env(PIN_TABLE): $line" }
    lassign $line name layer_name x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { fail "$::env(PIN_TABLE) names $name, which is not a port" }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { fail "$::env(PIN_TABLE) names layer $layer_name" }
    foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    incr table_pins
}
close $table
set signal_ports 0
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_ports
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {$table_pins != $signal_ports} { fail "$::env(PIN_TABLE) gives $table_pins pins for $signal_ports signal ports" }
if {[llength $unplaced]} { fail "ports without a pin: $unplaced" }
note "Pins: $table_pins from $::env(PIN_TABLE)"

# Macro places
proc on_site {x} {
    global site_width
    expr {round($x / $site_width) * $site_width}
}

# The macros' pins are on M4, so their bottoms go on the M4 track grid.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_start [um [lindex [$m4_grid getGridY] 0]]
set m4_pitch [expr {[um [lindex [$m4_grid getGridY] 1]] - $m4_start}]
proc flush_north {height} {
    global core_top m4_pitch
    expr {floor(($core_top - $height) / $m4_pitch) * $m4_pitch}
}

set line_master [[dict get $line_macros 0 0] getMaster]
set fifo_master [[dict get $fifo_macros 0] getMaster]
set line_width [um [$line_master getWidth]]
set line_height [um [$line_master getHeight]]
set fifo_width [um [$fifo_master getWidth]]
set fifo_height [um [$fifo_master getHeight]]
set halo $::env(MACRO_HALO)

# WIDE_PAIR_CENTRE places the pairs. With pix, the lower pair's channel is centred on the pixel
# pins, so that the pixel wires drop straight into it, and the upper pair stands beside it to the
# west. With split, the upper pair stands east of the west band and the lower pair west of the FIFO
# pair, with the logic region between them, so that each pair's reads and writes cross one macro.
set centre $::env(WIDE_PAIR_CENTRE)
if {$centre eq "pix"} {
    set sum 0.0
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match pix_* [$bterm getName]]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set sum [expr {$sum + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        incr count
    }
    if {$count == 0} { fail "no pix_ pin is placed" }
    set centre [expr {$sum / $count}]
    note [format "  lower pair's channel centred on the %d pixel pins at %.2f um" $count $centre]
}

# Each pair: buffer 0 mirrored (FN) to the west, buffer 1 upright (N) to the east, both pin edges
# facing the channel. The upper pair stands a halo west of the lower pair, whose backs then face.
set line_y [flush_north $line_height]
set fifo_east [on_site [expr {$core_right - $fifo_width}]]
set fifo_west [on_site [expr {$fifo_east - $fifo_channel - $fifo_width}]]
if {$centre eq "split"} {
    if {$::env(WIDE_WEST_BAND) eq ""} { fail "a split floorplan needs WIDE_WEST_BAND" }
    set upper_west [expr {ceil(($core_left + $::env(WIDE_WEST_BAND) + $halo) / $site_width) * $site_width}]
    set upper_east [on_site [expr {$upper_west + $line_width + $line_channel}]]
    set lower_east [on_site [expr {$fifo_west - $halo - $line_width}]]
    set lower_west [on_site [expr {$lower_east - $line_channel - $line_width}]]
} else {
    set lower_west [on_site [expr {$centre - $line_channel / 2 - $line_width}]]
    set lower_east [on_site [expr {$centre + $line_channel / 2}]]
    set upper_east [on_site [expr {$lower_west - $halo - $line_width}]]
    set upper_west [on_site [expr {$upper_east - $line_channel - $line_width}]]
}
set places {}
dict set places 0 0 [list $upper_west MY]
dict set places 0 1 [list $upper_east R0]
dict set places 1 0 [list $lower_west MY]
dict set places 1 1 [list $lower_east R0]
foreach line {0 1} {
    foreach buffer {0 1} {
        lassign [dict get $places $line $buffer] x orientation
        place_macro -macro_name [[dict get $line_macros $line $buffer] getName] -location [list $x $line_y] \
            -orientation $orientation -exact
    }
}

# FIFO macros face each other at the east end, flush with the core's east edge, as in release 1.1.
set fifo_y [flush_north $fifo_height]
place_macro -macro_name [[dict get $fifo_macros 0] getName] -location [list $fifo_west $fifo_y] -orientation MY -exact
place_macro -macro_name [[dict get $fifo_macros 1] getName] -location [list $fifo_east $fifo_y] -orientation R0 -exact

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
check_macros

set west_band [expr {$upper_west - $halo - $core_left}]
if {$centre eq "split"} {
    set logic_west [expr {$upper_east + $line_width + $halo}]
    set logic_east [expr {$lower_west - $halo}]
} else {
    set logic_west [expr {$lower_east + $line_width + $halo}]
    set logic_east [expr {$fifo_west - $halo}]
}
note "Macros as placed (x in um)"
note [format "  west band        %8.2f to %8.2f  %6.2f um wide" $core_left [expr {$upper_west - $halo}] $west_band]
note [format "  upper pair       %8.2f to %8.2f  channel %.2f to %.2f" \
    $upper_west [expr {$upper_east + $line_width}] [expr {$upper_west + $line_width}] $upper_east]
note [format "  lower pair       %8.2f to %8.2f  channel %.2f to %.2f" \
    $lower_west [expr {$lower_east + $line_width}] [expr {$lower_west + $line_width}] $lower_east]
note [format "  logic region     %8.2f to %8.2f  %6.2f um wide" $logic_west $logic_east [expr {$logic_east - $logic_west}]]
note [format "  FIFO pair        %8.2f to %8.2f  channel %.2f to %.2f" \
    $fifo_west $core_right [expr {$fifo_west + $fifo_width}] $fifo_east]
note [format "  strip under the line macros %.2f um high (%.2f to %.2f), under the FIFO %.2f um" \
    [expr {$line_y - $halo - $core_bottom}] $core_bottom [expr {$line_y - $halo}] [expr {$fifo_y - $halo - $core_bottom}]]
if {$upper_west < $core_left - 0.001} { fail "the line pairs do not fit west of the pixel pins" }
if {$logic_east - $logic_west < $halo} { fail "the lower pair overlaps the FIFO pair" }
if {$::env(WIDE_WEST_BAND) ne "" && $west_band < $::env(WIDE_WEST_BAND) - 0.001} {
    fail [format "the west band is %.2f um, less than WIDE_WEST_BAND (%s um)" $west_band $::env(WIDE_WEST_BAND)]
}

# Channel blockages
# Soft blockages keep global placement out of the line pairs' channels, which then carry the
# macros' pins down to the strip and hold only the cells that legalization and repair put there.
if {$::env(WIDE_CHANNEL_BLOCKAGE) eq "soft"} {
    foreach span [list [list [expr {$upper_west + $line_width}] $upper_east] \
                       [list [expr {$lower_west + $line_width}] $lower_east]] {
        lassign $span x0 x1
        set blockage [odb::dbBlockage_create $block [expr {round(($x0 + $halo) * $dbu)}] \
            [expr {round(($line_y - $halo) * $dbu)}] [expr {round(($x1 - $halo) * $dbu)}] [$core yMax]]
        $blockage setSoft
        note [format "  soft placement blockage over the channel %.2f to %.2f um, north of %.2f um" \
            [expr {$x0 + $halo}] [expr {$x1 - $halo}] [expr {$line_y - $halo}]]
    }
} elseif {$::env(WIDE_CHANNEL_BLOCKAGE) ne "none"} {
    fail "WIDE_CHANNEL_BLOCKAGE is '$::env(WIDE_CHANNEL_BLOCKAGE)', not soft or none"
}

# Taps
# Row pieces shorter than the tap distance are dropped, as in release 1.1.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(TAP_DISTANCE)

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
note [format "Rows: %d pieces, %.1f um2, standard cells at %.1f%% of them" \
    [llength [$block getRows]] $row_area [expr {100.0 * $cell_area / $row_area}]]

close $log
write_stage 2_floorplan
