# clock_leaf, with the transition limits of the mode SDCs

create_clock -name clk -period 10.0 [get_ports clk]

set_max_transition 0.8 [current_design]
set_max_transition -clock_path 0.4 [get_clocks clk]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
