# pme functional mode, slow corner (ps, fF)

# Clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Once the tree is built, every clock is timed through it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Scan shift is off in functional mode, so every scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizer is in the path in functional mode, not bypassed by test_mode.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM views are typical only, so their delays carry a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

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

# Scan ports
# In functional mode the scan ports carry no data and have no budget. Each has a delay of 0 on
# its chain's clock (chain 0 holds the hclk flops) only so that it is seen as clocked.
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$fabric 0 [get_ports {scan_in[0]}]
set_input_delay {*}$core 0 [get_ports $core_scan_in]
set_output_delay {*}$fabric 0 [get_ports {scan_out[0]}]
set_output_delay {*}$core 0 [get_ports $core_scan_out]
# Without functional data, the scan ports are bounded like asynchronous ports.
set_max_delay -ignore_clock_latency 943 -from [get_ports {scan_in[*]}]
# As above, for the chain outputs.
set_max_delay -ignore_clock_latency 943 -to [get_ports {scan_out[*]}]
# A port bounded like an asynchronous one has no hold check.
set_false_path -hold -from [get_ports {scan_in[*]}]
# As above, for the chain outputs.
set_false_path -hold -to [get_ports {scan_out[*]}]

# Core reset
# rst_n has a delay of 0 only so that it is seen as clocked input. The bound below times it. The
# delay is on the clock alone: against the reference pin of the port budgets it would also hold
# the tree's latency, which the bound leaves out, and take about 250 ps from it.
set_input_delay -clock clk 0 [get_ports rst_n]
# rst_n is asserted asynchronously and released through the synchronizer, so it is bounded like a crossing.
set_max_delay -ignore_clock_latency 943 -from [get_ports rst_n]
# An asynchronous input has no hold check.
set_false_path -hold -from [get_ports rst_n]
# An asserted rst_n clears the synchronizer at once, and the synchronizer's output lowers the four
# handshake outputs through their AND gates in the same cycle. Timing through asynchronous clears
# is on so that this path, from rst_n through the clear and the AND gates, is timed and bounded.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay -ignore_clock_latency 943 -from [get_ports rst_n] -to [get_ports {pix_ready blk_valid mode_valid fifo_valid}]

# Crossings between clk and hclk
# Each path from clk to hclk ends in a two-flop synchronizer or in a register that a synchronized
# handshake loads, so one clk period bounds it.
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks hclk]
# The same holds from hclk to clk, where the configuration is held stable while it crosses.
set_max_delay -ignore_clock_latency 943 -from [get_clocks hclk] -to [get_clocks clk]
# Crossings have no hold check, because the synchronizers and handshakes cover every arrival time.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# As above, from hclk to clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
