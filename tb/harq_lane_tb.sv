// Directed testbench of harq_lane at its own ports
`timescale 1ns/1ps

/* verilator lint_off IMPURE */

// SRAM accesses at the macro pins, as the macro takes them
package harq_lane_sram_log;
  typedef struct {
    int       edge_number;
    int       bank;
    bit       write;
    bit [9:0] row;
  } access_t;

  access_t accesses [$];
  bit      logging = 1'b0;
  int      probe_banks [$];
endpackage

// Bound to every macro of the lane. The mutant builds flatten the lane and rename the banks'
// instances, so the pins are reached by bind and the bank is taken from the instance name.
module harq_lane_sram_probe (
  input logic       clk,
  input logic       men,
  input logic       wen,
  input logic       ren,
  input logic [9:0] addr
);
  int edges = 0;
  int bank = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "g_bank[" && path[i + 7] >= "0" && path[i + 7] <= "3")
        bank = path[i + 7] - "0";
    harq_lane_sram_log::probe_banks.push_back(bank);
  end

  // edges counted from time 0, as the bench counts them
  always @(posedge clk) begin
    harq_lane_sram_log::access_t access;
    edges <= edges + 1;
    if (harq_lane_sram_log::logging && men === 1'b1 && (wen === 1'b1 || ren === 1'b1)) begin
      access.edge_number = edges + 1;
      access.bank = bank;
      access.write = wen === 1'b1;
      access.row = addr;
      harq_lane_sram_log::accesses.push_back(access);
    end
  end
endmodule

bind RM_IHPSG13_1P_1024x64_c2_bm_bist harq_lane_sram_probe sram_probe (
  .clk  (A_CLK),
  .men  (A_MEN),
  .wen  (A_WEN),
  .ren  (A_REN),
  .addr (A_ADDR)
);

module harq_lane_tb;

  // clock, reset and test port
  real  clk_period;
  bit   clk;
  bit   rst_n;
  bit   test_mode;
  bit   scan_en;
  bit   scan_in;
  logic scan_out;

  // word updates
  bit         upd_valid;
  logic       upd_ready;
  bit  [11:0] upd_addr;
  bit  [47:0] upd_llr;
  bit  [15:0] upd_slot_mask;
  bit  [15:0] upd_over_mask;
  bit  [1:0]  upd_shift;

  // clears
  bit         clr_valid;
  logic       clr_ready;
  bit  [11:0] clr_addr;
  bit  [9:0]  clr_len;

  // word reads
  bit          rd_req_valid;
  logic        rd_req_ready;
  bit   [11:0] rd_req_addr;
  bit   [6:0]  rd_req_tag;
  logic        rd_rsp_valid;
  logic [6:0]  rd_rsp_tag;
  logic [63:0] rd_rsp_data;

  logic st_idle;

  // the design's inputs, written by one process only
  bit         pin_rst_n;
  bit         pin_test_mode;
  bit         pin_scan_en;
  bit         pin_scan_in;
  bit         pin_upd_valid;
  bit  [11:0] pin_upd_addr;
  bit  [47:0] pin_upd_llr;
  bit  [15:0] pin_upd_slot_mask;
  bit  [15:0] pin_upd_over_mask;
  bit  [1:0]  pin_upd_shift;
  bit         pin_clr_valid;
  bit  [11:0] pin_clr_addr;
  bit  [9:0]  pin_clr_len;
  bit         pin_rd_req_valid;
  bit  [11:0] pin_rd_req_addr;
  bit  [6:0]  pin_rd_req_tag;

  harq_lane dut (
    .clk           (clk),
    .rst_n         (pin_rst_n),
    .test_mode     (pin_test_mode),
    .scan_en       (pin_scan_en),
    .scan_in       (pin_scan_in),
    .scan_out      (scan_out),
    .upd_valid     (pin_upd_valid),
    .upd_ready     (upd_ready),
    .upd_addr      (pin_upd_addr),
    .upd_llr       (pin_upd_llr),
    .upd_slot_mask (pin_upd_slot_mask),
    .upd_over_mask (pin_upd_over_mask),
    .upd_shift     (pin_upd_shift),
    .clr_valid     (pin_clr_valid),
    .clr_ready     (clr_ready),
    .clr_addr      (pin_clr_addr),
    .clr_len       (pin_clr_len),
    .rd_req_valid  (pin_rd_req_valid),
    .rd_req_ready  (rd_req_ready),
    .rd_req_addr   (pin_rd_req_addr),
    .rd_req_tag    (pin_rd_req_tag),
    .rd_rsp_valid  (rd_rsp_valid),
    .rd_rsp_tag    (rd_rsp_tag),
    .rd_rsp_data   (rd_rsp_data),
    .st_idle       (st_idle)
  );

  // The bench routines are kept out of line, and Verilator does not order the design after
  // writes made there, so this inlined process copies the bench's values to the design's
  // inputs a quarter period after each falling edge.
  task automatic drive_pins();
    pin_rst_n = rst_n;
    pin_test_mode = test_mode;
    pin_scan_en = scan_en;
    pin_scan_in = scan_in;
    pin_upd_valid = upd_valid;
    pin_upd_addr = upd_addr;
    pin_upd_llr = upd_llr;
    pin_upd_slot_mask = upd_slot_mask;
    pin_upd_over_mask = upd_over_mask;
    pin_upd_shift = upd_shift;
    pin_clr_valid = clr_valid;
    pin_clr_addr = clr_addr;
    pin_clr_len = clr_len;
    pin_rd_req_valid = rd_req_valid;
    pin_rd_req_addr = rd_req_addr;
    pin_rd_req_tag = rd_req_tag;
  endtask

  always @(negedge clk) begin
    #(clk_period / 4.0);
    drive_pins();
  end

  // run bookkeeping
  string test_name;
  int    seed;
  int    errors;
  int    cyc;
  real   watchdog_ns;
  bit    verbose;
  int    window_depth;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL t=%0.1fns edge %0d: %s", $realtime, cyc, message);
  endfunction

  function automatic void note(string message);
    if (verbose)
      $display("[%0.1fns edge %0d] %s", $realtime, cyc, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // random numbers
  bit [31:0] rng_main;

  function automatic bit [31:0] xorshift(inout bit [31:0] s);
    s ^= s << 13;
    s ^= s >> 17;
    s ^= s << 5;
    return s;
  endfunction

  function automatic int urand(int lo, int hi);
    bit [31:0] r;
    r = xorshift(rng_main);
    return lo + int'(r % (hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return urand(0, 99) < percent;
  endfunction

  function automatic bit [31:0] name_hash(string name);
    bit [31:0] h;
    h = 32'h811C_9DC5;
    for (int i = 0; i < name.len(); i++)
      h = (h ^ name[i]) * 32'h0100_0193;
    return h;
  endfunction

  `include "harq_lane_model.svh"
  `include "harq_lane_ports.svh"
  `include "harq_lane_tests.svh"

  // rising edges counted from time 0, so at a falling edge cyc names the edge just passed
  always @(posedge clk)
    cyc <= cyc + 1;

  // main sequence
  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 1'b0;
    upd_valid = 1'b0;
    clr_valid = 1'b0;
    rd_req_valid = 1'b0;
    drive_pins();
    errors = 0;
    cyc = 0;
    verbose = $test$plusargs("verbose");
    clk_period = 10.0;
    if ($value$plusargs("period_ns=%f", clk_period))
      ;
    clk = 1'b0;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
    join_none
    test_name = "merge";
    if ($value$plusargs("test=%s", test_name))
      ;
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    // the lane's window depth as built, 8 by default
    window_depth = 8;
    if ($value$plusargs("window_depth=%d", window_depth))
      ;
    rng_main = 32'h3C6E_F372 ^ (seed * 32'h0101_0101) ^ name_hash(test_name);
    if (rng_main == 0)
      rng_main = 32'h1234_5678;

    // watchdog: far beyond the longest run
    watchdog_ns = 400000.0 * clk_period;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        dump_state();
        finish_bench();
      end
    join_none

    model_init();
    ports_init();
    if (!model_self_check())
      finish_bench();

    // power-up reset, longer than the top's minimum of 160 ns
    power_up_reset(20);

    case (test_name)
      "rescale": test_rescale();
      "merge":   test_merge();
      "clear":   test_clear();
      "readout": test_readout();
      "reset":   test_reset();
      "random":  test_random();
      "known_add": test_known_add();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
    note($sformatf("%0d updates, %0d clears, %0d reads checked", updates_taken, clears_taken, reads_checked));
    finish_bench();
  end

endmodule
