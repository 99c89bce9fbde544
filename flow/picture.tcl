# Picture of a layout from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells are drawn only above a few pixels, so the picture is taken at 0.1 um a pixel and
# scaled down afterwards. The supply mesh and the labels would hide the cells.
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    $::env(PICTURE_PNG)
