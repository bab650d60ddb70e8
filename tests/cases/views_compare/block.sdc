# block, functional mode

source constraints/end_of_life.tcl

# clk
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ports
set_input_delay -clock clk -max 7.0 [get_ports data_in]
set_input_delay -clock clk -min 0.0 [get_ports data_in]
set_output_delay -clock clk -max 7.0 [get_ports data_out]
set_output_delay -clock clk -min 0.0 [get_ports data_out]
