# harq_top, implementation flow: both modes at once

source constraints/harq_top_func.sdc

# Free the test controls again, so that repair buffers the scan enable and sees
# the shift paths (hold on the scan chains) as well as the functional ones.
# Sign-off times each mode on its own, with its case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The tester changes both controls at a clock edge, against either clock, counted
# from the mean register arrival as the other ports are.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside 0.0 $test_controls
set_input_delay {*}$apb_outside 0.0 -add_delay $test_controls

# Shift runs at 40 ns, four clk periods, and neither control changes within
# a mode. Setup from them is held to that period here, so that repair does
# not chase paths that only shift mode times, and hold stays on the same
# edge. Sign-off times shift on its own SDC at 40 ns.
set_multicycle_path -setup 4 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 3 -from [get_ports {scan_en test_mode}]
