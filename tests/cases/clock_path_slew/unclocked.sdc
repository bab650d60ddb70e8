# clock_leaf, without a clock

set_max_transition 0.8 [current_design]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
