# Power grid: rails on M1 and M2, straps on M5 to M7, a mesh on M8 and M9 with the supply pins

source flow/common.tcl
open_stage $build/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_TOP_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default M6-M7 via arrays stand their cuts closer than the V6 spacing rule allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# The default M8-M9 via arrays break the GDS wire checks, so their cuts are spread.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros
# The core's M5 straps run over the SRAMs and drop onto their M4 supply pins.
define_pdn_grid -name sram -macro -cells {fakeram.*} -halo $::env(MACRO_HALO) -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Checks
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_stage 2_pdn
