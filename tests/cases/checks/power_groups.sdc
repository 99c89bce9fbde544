# Clock and port delays of the power test layout (ps)

create_clock -name clk -period 943 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 100 -clock clk [get_ports {en d_in}]
set_output_delay 100 -clock clk [get_ports {q_a q_b}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {en d_in}]
set_load 4 [get_ports {q_a q_b}]
