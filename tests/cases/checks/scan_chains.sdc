# Clocks and port delays of the scan chain test netlists (ps)

create_clock -name clk -period 943 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
# The two clocks are unrelated, as in the block, so no path between them is timed.
set_clock_groups -asynchronous -group clk -group hclk
set_input_delay 100 -clock clk [get_ports {d scan_en scan_in[1]}]
set_input_delay 100 -clock hclk [get_ports {scan_in[0]}]
set_output_delay 100 -clock clk [get_ports {q scan_out[1]}]
set_output_delay 100 -clock hclk [get_ports {scan_out[0]}]
