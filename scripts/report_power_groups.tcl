# Workload power of a routed layout by group, at the typical corner with the bench's activity
#
# Run from the project root with TYPICAL_LIBS, FUNC_SDC, POWER_DB, POWER_SPEF, POWER_SAIF,
# POWER_SAIF_SCOPE, POWER_MIN_ANNOTATED_PCT and POWER_TABLE set (make power-groups sets them).
# A DEF needs TECH_LEF, CELL_LEFS and MACRO_LEFS. An .odb from the router must be read by the
# router's own command (PNR_RUN in the make include), because OpenROAD can't read it.

proc stop {message} {
    puts "report_power_groups: ERROR: $message"
    exit 2
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path] || [file size $path] == 0} {
        stop "cannot read $path, or it is empty"
    }
    return $path
}

# Libraries, layout, constraints and parasitics
foreach lib [setting TYPICAL_LIBS] {
    read_liberty [need_file $lib]
}
set database [need_file [setting POWER_DB]]
if {[string match *.odb $database]} {
    read_db $database
} elseif {[string match *.def $database]} {
    read_lef [need_file [setting TECH_LEF]]
    foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
        read_lef [need_file $lef]
    }
    read_def $database
} else {
    stop "$database is neither an .odb nor a .def"
}
set ::clock_tree_built 1
read_sdc [need_file [setting FUNC_SDC]]
read_spef [need_file [setting POWER_SPEF]]

# Activity
# A pin that the SAIF misses would fall back to the default activity and give a figure that
# looks plausible, so too few annotated pins stop the report. Pins on no net need none.
read_saif -scope [setting POWER_SAIF_SCOPE] [need_file [setting POWER_SAIF]]
with_output_to_variable annotation { report_activity_annotation -report_unannotated }
set block [ord::get_db_block]
set annotated 0
set listed 0
set unannotated 0
set listing 0
foreach line [split $annotation "\n"] {
    if {[string trim $line] eq ""} {
        continue
    } elseif {$listing} {
        set name [string trim $line]
        set iterm [$block findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            continue
        }
        if {$iterm eq "NULL" && [$block findBTerm $name] eq "NULL"} {
            stop "the annotation report lists $name, which is neither a pin nor a port"
        }
        incr unannotated
    } elseif {$line eq "Unannotated pins:"} {
        set listing 1
    } elseif {[regexp {^(\w+)\s+(\d+)$} [string trim $line] -> source count]} {
        if {$source eq "unannotated"} {
            set listed $count
        } else {
            incr annotated $count
        }
    } else {
        stop "cannot read this line of the annotation report: $line"
    }
}
if {$listed > 0 && !$listing} {
    stop "the annotation report does not list its $listed unannotated pins"
}
set pins [expr {$annotated + $unannotated}]
set annotated_pct [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "activity: %d of %d connected pins annotated from %s (%.2f%%)" \
    $annotated $pins $::env(POWER_SAIF) $annotated_pct]
if {$annotated_pct < [setting POWER_MIN_ANNOTATED_PCT]} {
    stop [format "only %.2f%% of the connected pins have activity from the SAIF, below %s%%" \
        $annotated_pct $::env(POWER_MIN_ANNOTATED_PCT)]
}

# Groups as the timer reports them
with_output_to_variable power_text { report_power -digits 6 }
set reported [dict create]
foreach line [split $power_text "\n"] {
    if {[regexp {^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$} $line -> group internal switching leakage total]} {
        dict set reported $group [dict create internal $internal switching $switching leakage $leakage total $total]
    }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $reported $group total] || ![string is double -strict [dict get $reported $group total]]} {
        puts $power_text
        stop "report_power gives no $group group"
    }
}

# Cells by group, origin and unit
# The groups follow the timer's order: a macro, then a cell that drives the clock network
# (tree buffers, inverters and clock gates), then a sequential cell, else combinational.
# Layout additions are told apart by the names that the layout stages give them.
set scene [sta::cmd_scene]
set sums [dict create]
proc add {key values} {
    global sums
    if {![dict exists $sums $key]} {
        dict set sums $key [list 0 0.0 0.0 0.0 0.0]
    }
    set old [dict get $sums $key]
    set new [list [expr {[lindex $old 0] + 1}]]
    foreach index {0 1 2 3} {
        lappend new [expr {[lindex $old [expr {$index + 1}]] + [lindex $values $index]}]
    }
    dict set sums $key $new
}

foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set master [[$block findInst $name] getMaster]
    set cell [get_lib_cells -quiet -of_objects $inst]
    if {$cell eq ""} {
        if {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
            stop "$name ([$master getName]) has no Liberty cell"
        }
        continue
    }
    set values [sta::instance_power $inst $scene]

    if {[$master isBlock]} {
        set group Macro
    } else {
        set group ""
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
            if {[sta::is_clock $pin]} {
                set group Clock
                break
            }
        }
        if {$group eq ""} {
            set group [expr {[$master isSequential] ? "Sequential" : "Combinational"}]
        }
    }
    add [list group $group] $values

    if {$group eq "Macro"} {
        add [list macro [$master getName]] $values
        continue
    }

    switch -regexp -- $name {
        {^hold\d+$}                       { set origin "hold buffers" }
        {^(rebuffer|remap|load_slew)\d+$} { set origin "repair buffers and rebuilt gates" }
        {^(input|output)\d+$}             { set origin "port buffers" }
        {^(clkbuf_|sram_clock_)}          { set origin "clock tree buffers" }
        default                           { set origin "synthesized" }
    }
    if {[get_property $inst is_clock_gate]} {
        set origin "clock gates"
    }
    add [list origin $group $origin] $values

    # A register counts in its unit, which inside the coder is one level down.
    if {$group eq "Sequential"} {
        set path [lrange [split $name .] 0 end-1]
        set depth [expr {[lindex $path 0] eq "u_coder" ? 2 : 1}]
        set unit [join [lrange $path 0 [expr {$depth - 1}]] .]
        if {$unit eq ""} {
            set unit "top level"
        }
        add [list unit $group $unit] $values
    }
}

# The cells of each group must add up to the timer's figure, or a row would be missing.
foreach group {Sequential Combinational Clock Macro} {
    set ours [expr {[dict exists $sums [list group $group]] ? [lindex [dict get $sums [list group $group]] 4] : 0.0}]
    set theirs [dict get $reported $group total]
    if {abs($ours - $theirs) > 1e-9 + 1e-4 * abs($theirs)} {
        stop [format "the %s cells add up to %.6g W, report_power gives %.6g W" $group $ours $theirs]
    }
}
if {[dict get $reported Pad total] != 0} {
    stop "report_power gives pad power, which this report has no row for"
}

# Table
set table [open [setting POWER_TABLE] w]
puts $table "kind\tgroup\tname\tcells\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
puts $table "annotation\t\tannotated\t$annotated\t\t\t\t"
puts $table "annotation\t\tconnected\t$pins\t\t\t\t"
dict for {key values} $sums {
    lassign $key kind first second
    if {$kind eq "group" || $kind eq "macro"} {
        set second $first
        set first ""
    }
    puts $table [join [concat $kind [list $first $second] $values] \t]
}
set total [dict get $reported Total]
puts $table [join [list total "" report_power "" [dict get $total internal] [dict get $total switching] \
    [dict get $total leakage] [dict get $total total]] \t]
close $table
puts "report_power_groups: wrote [setting POWER_TABLE]"
