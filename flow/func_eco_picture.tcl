# Picture of the ECO's layout with the cells that the ECO added marked

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The ECO stage lists every added cell under "New cells" in its report.
set block [ord::get_db_block]
set report [open $::env(PICTURE_CELLS)]
set listing 0
set marked 0
while {[gets $report line] >= 0} {
    if {[string match "New cells*" $line]} {
        set listing 1
        continue
    }
    if {!$listing || ![regexp {^\s+(\S+)\s} $line -> name]} continue
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
    if {$inst eq "NULL"} {
        error "added cell $name is not in $::env(PICTURE_DEF)"
    }
    gui::highlight_inst [$inst getName] 0
    incr marked
}
close $report
if {!$marked} {
    error "no added cell found in $::env(PICTURE_CELLS)"
}
puts "picture: $marked added cells marked"

save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    $::env(PICTURE_PNG)
