# Clock and port delays of the clock-tree test layouts (ps)

create_clock -name clk -period 943 [get_ports clk]
set_input_delay 100 -clock clk [get_ports d_in]
set_output_delay 100 -clock clk [get_ports {q_a q_b}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports d_in]
set_load 4 [get_ports {q_a q_b}]
