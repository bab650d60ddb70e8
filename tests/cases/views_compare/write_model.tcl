# Liberty view of the block as write_timing_model gives it, without derates on its check arcs
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(COMPARE_CORNER)
set suffixes {slow slow_1p08V_125C fast fast_1p32V_m40C}
read_liberty $platform/lib/sg13g2_stdcell_[dict get $suffixes $corner].lib
read_verilog tests/cases/views_compare/block.v
link_design block
read_spef tests/cases/views_compare/block.spef
create_clock -name clk -period 10.0 [get_ports clk]
set_propagated_clock [all_clocks]
source constraints/end_of_life.tcl
write_timing_model -library_name block_$corner -cell_name block $::env(MODEL_OUT)
