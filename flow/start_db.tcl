# A database of a released layout that the sign-off's reader takes, for a derivative's frozen
# checks. It is written from the release's final DEF with the macros that the release holds, so
# it carries their masters.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(START_DEF)
write_db $::env(START_DB)
