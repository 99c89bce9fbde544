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
# Every scan flop takes its scan input, and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# test_mode bypasses the reset synchronizer, so rst_n drives the core reset directly.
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
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Ports
# The specification gives no port budget for scan shift. Every port has a delay of 0 on the clock
# of its interface (chain 0 and AHB-Lite on hclk) only so that it is seen as clocked.
set fabric_in [get_ports {scan_in[0] ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set fabric_out [get_ports {scan_out[0] ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set core_in [get_ports {pix_valid pix_data[*] pix_sos nbr_valid nbr_cost[*] fifo_ready}]
set core_out [get_ports {pix_ready blk_valid blk_first blk_data[*] mode_valid mode_pattern fifo_valid fifo_data[*] fifo_bits[*]}]
for {set chain 1} {$chain < 16} {incr chain} {
    lappend core_in [get_ports "scan_in\[$chain\]"]
    lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$fabric 0 $fabric_in
set_input_delay {*}$core 0 $core_in
set_output_delay {*}$fabric 0 $fabric_out
set_output_delay {*}$core 0 $core_out
# Without a budget, every input is bounded like an asynchronous one, to one functional clk period.
set_max_delay -ignore_clock_latency 943 -from [concat $fabric_in $core_in]
# As above, for the outputs.
set_max_delay -ignore_clock_latency 943 -to [concat $fabric_out $core_out]
# A port bounded like an asynchronous one has no hold check.
set_false_path -hold -from [concat $fabric_in $core_in]
# As above, for the outputs.
set_false_path -hold -to [concat $fabric_out $core_out]

# Crossings between clk and hclk
# No chain crosses between the clocks, and the functional crossings end in synchronizers or in
# registers that a synchronized handshake loads, so one clk period of the functional mode bounds them.
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks hclk]
# As above, from hclk to clk.
set_max_delay -ignore_clock_latency 943 -from [get_clocks hclk] -to [get_clocks clk]
# Crossings have no hold check, because the synchronizers and handshakes cover every arrival time.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# As above, from hclk to clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
