# pme scan shift mode, slow corner (ps, fF)

# Clocks
# The tester shifts every chain at 10 ns, on both clocks.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Once the tree is built, every clock is timed through it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# The tester holds test_mode high while it shifts, so the rst_n synchronizer is bypassed.
set_case_analysis 1 [get_ports test_mode]
# The tester holds rst_n released while it shifts, so no reset reaches the chains.
set_case_analysis 1 [get_ports rst_n]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM views are typical only, so their delays carry a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Scan ports
# The tester changes scan_in and scan_en 0.5 to 1.5 ns after the shift edge reaches the
# registers, and strobes scan_out 8.0 ns after it with a 0.5 ns window.
set fabric_scan_in [get_ports {scan_in[0]}]
set fabric_scan_out [get_ports {scan_out[0]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$fabric -min 500 $fabric_scan_in
set_input_delay {*}$fabric -max 1500 $fabric_scan_in
set_input_delay {*}$core -min 500 $core_scan_in
set_input_delay {*}$core -max 1500 $core_scan_in
set_output_delay {*}$fabric -min 0 $fabric_scan_out
set_output_delay {*}$fabric -max 2500 $fabric_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$core -max 2500 $core_scan_out
# scan_en reaches the flops and clock gates of both clocks.
set_input_delay {*}$core -min 500 [get_ports scan_en]
set_input_delay {*}$core -max 1500 [get_ports scan_en]
set_input_delay {*}$fabric -min 500 [get_ports scan_en] -add_delay
set_input_delay {*}$fabric -max 1500 [get_ports scan_en] -add_delay

# Functional ports
# The tester holds the functional ports still while it shifts. They keep their functional budgets,
# so that every path from and to them is clocked and keeps its hold check.

# Pixel input
set pixel_in [get_ports {pix_valid pix_data[*] pix_sos}]
set_input_delay {*}$core -max 425 $pixel_in
set_input_delay {*}$core -min 0 $pixel_in
set_output_delay {*}$core -max 425 [get_ports pix_ready]
set_output_delay {*}$core -min 0 [get_ports pix_ready]

# Block bus
set block_out [get_ports {blk_valid blk_first blk_data[*]}]
set_output_delay {*}$core -max 470 $block_out
set_output_delay {*}$core -min 0 $block_out

# Neighbor cost
set neighbor_in [get_ports {nbr_valid nbr_cost[*]}]
set_input_delay {*}$core -max 520 $neighbor_in
set_input_delay {*}$core -min 0 $neighbor_in

# Mode
set mode_out [get_ports {mode_valid mode_pattern}]
set_output_delay {*}$core -max 380 $mode_out
set_output_delay {*}$core -min 0 $mode_out

# Coded block FIFO
set_input_delay {*}$core -max 380 [get_ports fifo_ready]
set_input_delay {*}$core -min 0 [get_ports fifo_ready]
set fifo_out [get_ports {fifo_valid fifo_data[*] fifo_bits[*]}]
set_output_delay {*}$core -max 380 $fifo_out
set_output_delay {*}$core -min 0 $fifo_out

# AHB-Lite
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -max 1250 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$fabric -max 1250 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out
# hresetn is released on hclk by the fabric and only reaches flops, so it has the AHB-Lite budget.
set_input_delay {*}$fabric -max 1250 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# Crossings between clk and hclk
# No chain crosses between the clocks, and the functional crossings end in synchronizers or in
# registers that a synchronized handshake loads, so one clk period of the functional mode bounds
# them. The bound starts at the registers alone: scan_en is launched by the tester's edge, which
# both clocks share in this mode, so it is timed to every SE pin as a clocked input.
set_max_delay -ignore_clock_latency 943 -from [all_registers -clock clk] -to [get_clocks hclk]
# As above, from hclk to clk.
set_max_delay -ignore_clock_latency 943 -from [all_registers -clock hclk] -to [get_clocks clk]
# Crossings have no hold check, because the synchronizers and handshakes cover every arrival time.
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks hclk]
# As above, from hclk to clk.
set_false_path -hold -from [all_registers -clock hclk] -to [get_clocks clk]
