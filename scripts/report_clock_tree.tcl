# Insertion delay and skew of clk at the port registers along the south edge
#
# Run from the project root after the clock tree stage, with the flow's settings in the
# environment (make exports them) and CLOCK_TREE_DB set to that stage's database:
#   CLOCK_TREE_DB=build/pme/4_cts.def openroad -no_splash -exit scripts/report_clock_tree.tcl
# A DEF needs TECH_LEF, CELL_LEFS and MACRO_LEFS. An .odb from the router must be read by the
# router's own command (PNR_RUN in the make include), because OpenROAD can't read it.

set clock_name clk
set limit_share 0.05
# rst_n is asynchronous and has no port budget, so its registers are not port registers.
set skipped_ports {rst_n}

proc stop {message} {
    puts "report_clock_tree: ERROR: $message"
    exit 2
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
    return $path
}

# Libraries and database
set database [need_file [setting CLOCK_TREE_DB]]
foreach lib [setting SLOW_LIBS] {
    read_liberty [need_file $lib]
}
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

# The constraints read as after the tree, so every clock is propagated.
set ::clock_tree_built 1
read_sdc [need_file [setting FUNC_SDC]]
set_propagated_clock [all_clocks]
source [need_file [setting RC_TCL]]
estimate_parasitics -placement

set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
    stop "the constraints define no clock $clock_name"
}
set period [get_property $clock period]

# South-edge ports
set block [ord::get_db_block]
set die [$block getDieArea]
set ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name in $skipped_ports} continue
    if {$name in [get_property [get_property $clock sources] full_name]} continue
    set box [$bterm getBBox]
    set distances [list \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    if {$side eq "south"} {
        lappend ports $bterm
    }
}
if {![llength $ports]} {
    stop "no signal port on the south edge"
}

# Registers on the port paths
# The cone is walked through combinational cells and stops at the first clocked instance.
proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return ""
}

set registers [dict create]
set gates 0
foreach bterm $ports {
    set nets [list [$bterm getNet]]
    set seen [dict create]
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[dict size $seen] > 20000} {
            stop "the cone of [$bterm getName] runs past 20000 nets"
        }
        foreach iterm [$net getITerms] {
            if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set clock_iterm [clock_pin $inst]
            if {$clock_iterm ne ""} {
                if {[string match ICG* [[$inst getMaster] getName]]} {
                    incr gates
                } else {
                    dict set registers [$inst getName] $clock_iterm
                }
                continue
            }
            foreach other [$inst getITerms] {
                if {$output ? [$other isInputSignal] : [$other isOutputSignal]} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
}
if {![dict size $registers]} {
    stop "no register found on the paths of [llength $ports] south-edge ports"
}

# Arrival of the rising edge at each register's clock pin, late
set arrivals {}
dict for {name iterm} $registers {
    # Names read from a DEF keep their escapes, names from the netlist have none.
    set plain [string map [list "\\\[" "\[" "\\\]" "\]"] "$name/[[$iterm getMTerm] getName]"]
    set pin_name [string map [list "\[" "\\\[" "\]" "\\\]"] $plain]
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        stop "the timer has no pin $pin_name"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        stop "the clock arrival at $pin_name is '$arrival'"
    }
    lappend arrivals [list $name $arrival]
}

set values [lmap entry $arrivals { lindex $entry 1 }]
set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
set minimum [tcl::mathfunc::min {*}$values]
set maximum [tcl::mathfunc::max {*}$values]
set limit [expr {$limit_share * $period}]
set outside {}
foreach entry $arrivals {
    lassign $entry name arrival
    if {abs($arrival - $mean) > $limit} {
        lappend outside [format "%s at %.1f ps" $name $arrival]
    }
}

puts [format "%s at %d port registers of %d south-edge ports (%d clock gates not counted)" \
    $clock_name [llength $arrivals] [llength $ports] $gates]
puts [format "  insertion delay  mean %.1f ps, min %.1f ps, max %.1f ps" $mean $minimum $maximum]
puts [format "  skew             %.1f ps, limit +/- %.1f ps of the mean (%g%% of %g ps)" \
    [expr {$maximum - $minimum}] $limit [expr {100 * $limit_share}] $period]
if {[llength $outside]} {
    puts "report_clock_tree: FAIL: [llength $outside] port registers lie more than [format %.1f $limit] ps\
        from the mean, such as [join [lrange $outside 0 2] {, }]"
    exit 1
}
puts [format "report_clock_tree: PASS: %s insertion delay %.1f ps mean (%.1f to %.1f), skew %.1f ps,\
    within %.1f ps of the mean" $clock_name $mean $minimum $maximum [expr {$maximum - $minimum}] $limit]
