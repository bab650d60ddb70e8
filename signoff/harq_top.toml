# Top level: implementation side of the sign-off configuration
include = "signoff/harq_top.limits.toml"
design = "design.json"
patience = 4

# The routed top is the seventeenth pass's third ECO (eco17c on eco17b on eco17 on the
# route stage's base; flow/variants.mk, make top-record); "-D variant=base" judges the
# route stage's database.
[vars]
variant = "eco17c"

[files]
synth = "build/harq_top/results/ihp-sg13g2/harq_top/base/1_2_yosys.v"
odb = "build/harq_top/results/ihp-sg13g2/harq_top/$variant/6_final.odb"
gds = "build/harq_top/results/ihp-sg13g2/harq_top/$variant/6_final.gds"

# The kit's extra rules are left out, as a release of over 10,000 cells leaves them out;
# on the 10 mm2 top they take over an hour more.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/harq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harq_top_shift.sdc"]

[[macro]]
name = "harq_lane"
lef = "build/harq_lane/views/harq_lane.lef"
gds = "build/harq_lane/views/harq_lane.gds"
lib = { slow = "build/harq_lane/views/harq_lane_slow.lib", fast = "build/harq_lane/views/harq_lane_fast.lib", typical = "build/harq_lane/views/harq_lane_typ.lib" }

# clocks from the modem's clock generator
[[timing.port]]
name = ["clk", "pclk"]
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_8"
load_ff = 10

# resets are asynchronous and bounded by set_max_delay; test controls are static
[[timing.port]]
name = ["rst_n", "presetn", "scan_en", "test_mode"]
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_2"
load_ff = 10

# the pclk scan chain, half of pclk's period on each side in func
[[timing.port]]
name = ["scan_in[3]", "scan_out[3]"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

# clk scan chains, half of clk's period on each side in func
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 10

# scan shift at 25 MHz: the tester's budgets of the functional ports, half the period on scan ports
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["llr_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["dec_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "pstrb*", "pprot*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Ports that the specification fixes or ignores
[[allow]]
what = "constant_output"
names = ["dec_count[0]", "dec_count[1]", "prdata[31]"]
reason = "a beat carries 8, 4 (the last beat, since D = K + 4 with K a multiple of 8) or 0 triples, so the count's low bits are 0; no register uses bit 31"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pprot"]
reason = "registers are word aligned and pprot is ignored, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["pwdata[31]"]
reason = "no register has a bit 31, as the register map in the interface specification shows"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[[extra_bench]]
top = "harq_extra_tb"
files = ["rtl/sram_1024x64.v", "rtl/clock_gate.v", "rtl/cdc_sync.v", "rtl/lane_in.v", "rtl/pending_window.v", "rtl/bank_pipe.v",
         "rtl/lane_ctrl.v", "rtl/harq_lane.v", "rtl/cdc.v", "rtl/apb_regs.v", "rtl/llr_in.v", "rtl/descrambler.v",
         "rtl/cb_addr_gen_runs.v", "rtl/cb_addr_gen.v", "rtl/router.v", "rtl/readout_fetch.v", "rtl/readout_cache.v",
         "rtl/readout.v", "rtl/harq_top.v", "tb/harq_extra_tb.sv"]
plusargs = ["+test=clear_range", "+test=readout_pressure", "+test=readout_sizes", "+test=readout_reset",
            "+test=readout_rows", "+test=shift_inflight", "+test=reset_sram",
            "+test=reset_cross", "+test=reset_stream", "+test=reset_slots",
            "+test=descramble_after_short", "+test=descramble_after_long", "+test=small_blocks"]

# Crossings between pclk and clk (cdc)
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.launch_req", "u_cdc.launch_ack", "u_cdc.done_req", "u_cdc.done_ack",
        "u_cdc.fetch_req", "u_cdc.fetch_ack", "u_cdc.idle_clk"]
reason = "four-phase request and acknowledge levels of launch, completion and descriptor fetch, and the core's idle level, each into a two-flop cdc_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_cdc.u_core_rst_clk.stage1", "u_cdc.u_core_rst_pclk.stage1"]
reason = "the core reset is sampled by a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_cdc.u_apb_rst_clk.stage1", "u_cdc.u_apb_rst_pclk.stage1"]
reason = "the APB reset is sampled by a synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.launch_slot", "u_cdc.launch_k", "u_cdc.launch_f", "u_cdc.launch_e", "u_cdc.launch_ncb",
        "u_cdc.launch_rv", "u_cdc.launch_newtx", "u_cdc.launch_first", "u_cdc.launch_shift",
        "u_cdc.launch_cinit", "u_cdc.launch_base"]
reason = "launch descriptor held on pclk while the launch request is raised; clk takes it only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.rdesc_rsp_busy", "u_cdc.rdesc_rsp_ok", "u_cdc.rdesc_k", "u_cdc.rdesc_f", "u_cdc.rdesc_ncb",
        "u_cdc.rdesc_base"]
reason = "read-out descriptor and its answer held on pclk while the fetch acknowledge is raised; the read-out takes them only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.fetch_slot_hold", "u_cdc.fetch_end_hold"]
reason = "fetch slot and end held on clk while the fetch request is raised; pclk takes them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.done_slot_hold", "u_cdc.done_error_hold"]
reason = "completed slot and its error flag held on clk while the completion request is raised; pclk takes them only once the synchronized request is seen"
