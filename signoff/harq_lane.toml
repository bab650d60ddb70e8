# Lane partition: implementation side of the sign-off configuration
include = "signoff/harq_lane.limits.toml"
design = "designs/harq_lane.json"
patience = 3

# The routed lane is the variant of record (flow/variants.mk): eco20, the ECO with the
# clock leaf split on the routed base (make lane-record); "-D variant=base" judges the
# route stage's database.
[vars]
variant = "eco20"

[files]
synth = "build/harq_lane/results/ihp-sg13g2/harq_lane/base/1_2_yosys.v"
odb = "build/harq_lane/results/ihp-sg13g2/harq_lane/$variant/6_final.odb"
gds = "build/harq_lane/results/ihp-sg13g2/harq_lane/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/harq_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harq_lane_shift.sdc"]

# lane ports: captured or launched by a flop at the pin, 7.0 ns of the period outside
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "sg13g2_buf_2"
load_ff = 10

# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library
# whose unit is 1 pF; 64 fF was meant. The SDC holds these pins to 0.064 pF.
[[timing.macro_pin]]
name = ["*/A_DOUT*"]
reason = "the kit's limit is 6.4e-14 pF by a unit slip; the SDC sets the intended 0.064 pF, where the delay tables end"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[[extra_bench]]
top = "harq_extra_tb"
files = ["rtl/cdc.v", "rtl/apb_regs.v", "rtl/llr_in.v", "rtl/descrambler.v", "rtl/cb_addr_gen_runs.v", "rtl/cb_addr_gen.v",
         "rtl/router.v", "rtl/readout_fetch.v", "rtl/readout_cache.v", "rtl/readout.v", "rtl/harq_top.v", "tb/harq_extra_tb.sv"]
plusargs = ["+test=clear_range", "+test=readout_pressure", "+test=readout_sizes", "+test=readout_reset",
            "+test=readout_rows", "+test=shift_inflight", "+test=reset_sram",
            "+test=reset_cross", "+test=reset_stream", "+test=reset_slots",
            "+test=descramble_after_short", "+test=descramble_after_long"]

[[extra_bench]]
top = "harq_lane_tb"
files = ["tb/harq_lane_tb.sv"]
inc = ["tb"]
plusargs = ["+test=rescale", "+test=merge", "+test=clear", "+test=readout", "+test=reset", "+test=random", "+test=known_add"]
