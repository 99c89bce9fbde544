# Picture of the metal-only change: the used spares and the nets routed again highlighted
# Highlights are drawn only with the GUI loaded, so this runs under -gui (offscreen is enough).

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# The stage's report lists the used spares and the nets that it routed again.
set report [open $::env(PICTURE_REPORT)]
set section ""
set spares 0
set nets 0
while {[gets $report line] >= 0} {
    if {![string match " *" $line]} {
        set section $line
        continue
    }
    set name [lindex $line 0]
    if {[string match "Spares used*" $section]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "used spare $name is not in $::env(PICTURE_DEF)" }
        gui::highlight_inst $name 0
        incr spares
    } elseif {[string match "Nets routed again*" $section]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "net $name is not in $::env(PICTURE_DEF)" }
        gui::highlight_net $name 1
        incr nets
    }
}
close $report
if {!$spares || !$nets} {
    error "$::env(PICTURE_REPORT) lists $spares used spares and $nets nets routed again"
}
puts "picture: $spares used spares and $nets nets marked"

set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} -display_option {Layers/M8 false} -display_option {Layers/M9 false}]
# Under the GUI an image is written only for an area given outright, so the die's is given.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -resolution 0.1 -area $area {*}$options $::env(PICTURE_PNG)
# The change's corner of the die with the other signal wires hidden, so that the rerouted nets show
if {[info exists ::env(PICTURE_AREA)]} {
    save_image -resolution 0.05 -area $::env(PICTURE_AREA) {*}$options -display_option {Nets/Signal false} \
        -display_option {Nets/Clock false} $::env(PICTURE_DETAIL_PNG)
}
