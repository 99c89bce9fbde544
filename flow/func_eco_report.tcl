# Timing of the ECO's final layout on its own extraction, as the ECO stage reports its start

source flow/corners.tcl
open_stage_corners $::env(ECO_FINAL_DB)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_FINAL_SPEF)
}
read_constraints $::env(FUNC_SDC)
sram_hold_margin

source flow/func_eco_timing.tcl
report_compare 8_func_eco_after
