// Self-checking top-level testbench of harq_top
`timescale 1ns/1ps

// Bench routines are kept out of line to bound the C++ size; only inlined processes drive dut inputs.
/* verilator lint_off IMPURE */

module harq_tb;

  // clocks and resets
  real clk_period;
  real pclk_period;
  bit  clk;
  bit  pclk;
  bit  rst_n;
  bit  presetn;

  // LLR stream
  bit         llr_valid;
  logic       llr_ready;
  bit  [47:0] llr_data;
  bit         llr_first;
  bit         llr_last;
  bit  [3:0]  llr_count;

  // decoder read-out
  bit         dec_req_valid;
  logic       dec_req_ready;
  bit  [2:0]  dec_req_slot;
  logic       dec_valid;
  bit         dec_ready;
  logic [95:0] dec_data;
  logic       dec_last;
  logic [3:0] dec_count;

  // APB4
  bit         psel;
  bit         penable;
  bit         pwrite;
  bit  [11:0] paddr;
  bit  [31:0] pwdata;
  bit  [3:0]  pstrb;
  bit  [2:0]  pprot;
  logic [31:0] prdata;
  logic       pready;
  logic       pslverr;

  // test port
  bit         test_mode;
  bit         scan_en;
  bit  [7:0]  scan_in;
  logic [7:0] scan_out;

  harq_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .llr_data      (llr_data),
    .llr_first     (llr_first),
    .llr_last      (llr_last),
    .llr_count     (llr_count),
    .dec_req_valid (dec_req_valid),
    .dec_req_ready (dec_req_ready),
    .dec_req_slot  (dec_req_slot),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_data      (dec_data),
    .dec_last      (dec_last),
    .dec_count     (dec_count),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .pstrb         (pstrb),
    .pprot         (pprot),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run bookkeeping
  string test_name;
  int    seed;
  int    errors;
  bit    started;
  int    cyc;
  int    rst_low_edges;
  int    presetn_low_edges;
  int    presetn_low_pedges;
  int    presetn_high_pedges;
  real   watchdog_ns;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL t=%0.1fns cycle %0d: %s", $realtime, cyc, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1fns cycle %0d] %s", $realtime, cyc, message);
  endfunction

  task automatic finish_bench();
    if (pace_judged != 0)
      note($sformatf("%0d packets judged for stalls, %0d cycles of headroom at the least", pace_judged, pace_headroom));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // random numbers: one xorshift stream per agent so that agents do not disturb each other
  bit [31:0] rng_main;
  bit [31:0] rng_llr;
  bit [31:0] rng_dec;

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

  `include "harq_model.svh"
  `include "harq_agents.svh"
  `include "harq_tests.svh"

  // edge counters for the reset windows
  always @(posedge clk) begin
    cyc <= cyc + 1;
    rst_low_edges <= rst_n ? 0 : rst_low_edges + 1;
    presetn_low_edges <= presetn ? 0 : presetn_low_edges + 1;
  end

  always @(posedge pclk) begin
    presetn_low_pedges <= presetn ? 0 : presetn_low_pedges + 1;
    presetn_high_pedges <= !presetn ? 0 : (presetn_high_pedges < 1000 ? presetn_high_pedges + 1 : presetn_high_pedges);
  end

  // no transfer while the logic behind a port is in reset; rst_n clears the core at its third edge
  always @(negedge clk) if (started) begin
    if (!rst_n && rst_low_edges >= 3) begin
      if (llr_ready)
        fail("llr_ready high while rst_n is held");
      if (dec_req_ready)
        fail("dec_req_ready high while rst_n is held");
      if (dec_valid)
        fail("dec_valid high while rst_n is held");
    end
    if (!presetn && presetn_low_edges >= 4 && dec_req_ready)
      fail("dec_req_ready high while presetn is held");
  end

  always @(negedge pclk) if (started) begin
    if (!presetn && presetn_low_pedges >= 3 && pready)
      fail("pready high while presetn is held");
  end

  // main sequence
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    llr_valid = 1'b0;
    llr_data = '0;
    llr_first = 1'b0;
    llr_last = 1'b0;
    llr_count = '0;
    dec_req_valid = 1'b0;
    dec_req_slot = '0;
    dec_ready = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    started = 1'b0;
    cyc = 0;
    rst_low_edges = 0;
    presetn_low_edges = 0;
    presetn_low_pedges = 0;
    presetn_high_pedges = 0;
    clk_period = 10.0;
    if ($value$plusargs("period_ns=%f", clk_period))
      ;
    // pclk runs 0.3% off twice the clk period, so the two phases drift through each other
    pclk_period = 2.0 * clk_period * 1.003;
    clk = 1'b0;
    pclk = 1'b0;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(pclk_period * 0.37);
        forever #(pclk_period / 2.0) pclk = ~pclk;
      end
    join_none
    test_name = "workload";
    if ($value$plusargs("test=%s", test_name))
      ;
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    rng_main = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ test_hash(test_name);
    if (rng_main == 0)
      rng_main = 32'h1234_5678;
    // watchdog: far beyond the longest run, short enough to stop a hang quickly
    watchdog_ns = 4.0e6 * clk_period / 10.0;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        dump_state();
        finish_bench();
      end
    join_none
    rng_llr = rng_main ^ 32'h5A5A_A5A5;
    rng_dec = rng_main ^ 32'h0F0F_F0F0;
    agents_init();
    model_init();
    model_selfcheck();
    if (errors != 0)
      finish_bench();

    // both resets at power-up, longer than the minimum
    #(25.0 * clk_period);
    rst_n = 1'b1;
    presetn = 1'b1;
    started = 1'b1;
    fork
      llr_driver();
      readout_driver();
      apb_engine();
    join_none
    wait_core_ready();

    case (test_name)
      "workload":       test_workload();
      "pass_boundary":  test_pass_boundary();
      "readout":        test_readout();
      "codeword":       test_codeword();
      "reset_launch":   test_reset_sweep(1'b0);
      "reset_done":     test_reset_sweep(1'b1);
      "apb_reset":      test_apb_reset();
      "packet_errors":  test_packet_errors();
      "reset_traffic":  test_reset_traffic();
      "inflight":       test_inflight();
      "registers":      test_registers();
      "random":         test_random();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  function automatic bit [31:0] test_hash(string name);
    bit [31:0] h;
    h = 32'h811C_9DC5;
    for (int i = 0; i < name.len(); i++)
      h = (h ^ name[i]) * 32'h0100_0193;
    return h;
  endfunction

endmodule
