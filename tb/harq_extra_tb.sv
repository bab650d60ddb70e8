// Directed testbench of harq_top: clear ranges, read-out fetch order and back-pressure
`timescale 1ns/1ps

// Bench routines are kept out of line to bound the C++ size; only inlined processes drive dut inputs.
/* verilator lint_off IMPURE */

module harq_extra_tb;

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
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // random numbers, one xorshift stream per agent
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

  // figures of each read-out, as the beat monitor below records them
  typedef struct {
    int beats;
    int after_first;
    int cycles;
  } readout_figure_t;

  readout_figure_t readout_figures [$];

  `include "harq_model.svh"
  `include "harq_agents.svh"
  `include "harq_extra_tests.svh"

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

  // no transfer while the logic behind a port is in reset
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

  // cycle of the first beat of a read-out and, once its last beat is taken, its beat
  // count and the cycles from the first beat to the last, all at the transferring edges
  int beat_edges;
  int beat_first_cyc;
  int readout_beats_seen;
  int readout_after_first;

  always @(posedge clk) begin
    readout_figure_t figure;
    if (!rst_n)
      beat_edges = 0;
    else if (dec_valid && dec_ready) begin
      if (beat_edges == 0)
        beat_first_cyc = cyc;
      beat_edges++;
      if (dec_last) begin
        readout_beats_seen = beat_edges;
        readout_after_first = cyc - beat_first_cyc;
        // the sink has counted this read-out's cycles from its request at the falling edge before
        figure.beats = beat_edges;
        figure.after_first = readout_after_first;
        figure.cycles = ro_last_cycles;
        readout_figures.push_back(figure);
        beat_edges = 0;
      end
    end
  end

  // Figures of the internal monitors below. They stay zero in the sign-off build, which
  // must not reach inside dut; a hand build with HARQ_MONITORS defined fills them.
  bit monitors_built;
  int sram_writes;
  int sram_writes_after_fall;
  int sram_blocked_edges;
  int sram_fall_points;
  int walk_starts;
  int walk_starts_inflight;
  int binds;
  int binds_inflight;
  int inflight_updates_max;

`ifdef HARQ_MONITORS
  // SRAM pins of the 16 banks, and the write that each bank's pipeline registered at the
  // edge before
  localparam int BANKS = 16;
  logic        tap_men [BANKS];
  logic        tap_wen [BANKS];
  logic [9:0]  tap_addr [BANKS];
  logic [63:0] tap_din [BANKS];
  logic [63:0] tap_bm [BANKS];
  logic        tap_write [BANKS];
  logic        tap_core_rst_n [BANKS];
  logic [9:0]  tap_next_row [BANKS];
  logic [63:0] tap_next_data [BANKS];
  logic [15:0] tap_next_mask [BANKS];

`define BANK_TAP(I, L, B) \
  assign tap_men[I]        = dut.u_lane``L.g_bank[B].u_bank.u_sram.men; \
  assign tap_wen[I]        = dut.u_lane``L.g_bank[B].u_bank.u_sram.wen; \
  assign tap_addr[I]       = dut.u_lane``L.g_bank[B].u_bank.u_sram.addr; \
  assign tap_din[I]        = dut.u_lane``L.g_bank[B].u_bank.u_sram.din; \
  assign tap_bm[I]         = dut.u_lane``L.g_bank[B].u_bank.u_sram.bm; \
  assign tap_write[I]      = dut.u_lane``L.g_bank[B].u_bank.write; \
  assign tap_core_rst_n[I] = dut.u_lane``L.g_bank[B].u_bank.rst_n; \
  assign tap_next_row[I]   = dut.u_lane``L.g_bank[B].u_bank.next_row; \
  assign tap_next_data[I]  = dut.u_lane``L.g_bank[B].u_bank.next_data; \
  assign tap_next_mask[I]  = dut.u_lane``L.g_bank[B].u_bank.next_mask;

  `BANK_TAP(0, 0, 0)
  `BANK_TAP(1, 0, 1)
  `BANK_TAP(2, 0, 2)
  `BANK_TAP(3, 0, 3)
  `BANK_TAP(4, 1, 0)
  `BANK_TAP(5, 1, 1)
  `BANK_TAP(6, 1, 2)
  `BANK_TAP(7, 1, 3)
  `BANK_TAP(8, 2, 0)
  `BANK_TAP(9, 2, 1)
  `BANK_TAP(10, 2, 2)
  `BANK_TAP(11, 2, 3)
  `BANK_TAP(12, 3, 0)
  `BANK_TAP(13, 3, 1)
  `BANK_TAP(14, 3, 2)
  `BANK_TAP(15, 3, 3)

  bit          pipe_write [BANKS];
  logic [9:0]  pipe_row [BANKS];
  logic [63:0] pipe_data [BANKS];
  logic [63:0] pipe_bm [BANKS];
  int          fall_edges;
  int          rise_edges;
  bit          after_reset;
  bit          walk_start_seen;
  bit          bind_seen;

  initial begin
    monitors_built = 1'b1;
    fall_edges = 0;
    rise_edges = 0;
    after_reset = 1'b0;
    walk_start_seen = 1'b0;
    bind_seen = 1'b0;
  end

  // Every write at the macro pins must be the one that the bank's pipeline registered at
  // the edge before, out of reset. From the third edge that samples rst_n low until the
  // second edge after it rises, no enable may reach a macro at all.
  always @(posedge clk) begin
    bit blocked;
    blocked = (!rst_n && fall_edges >= 2) || (rst_n && after_reset && rise_edges < 2);
    if (blocked)
      sram_blocked_edges++;
    if (started && !rst_n && fall_edges == 0)
      sram_fall_points++;
    for (int i = 0; i < BANKS; i++) begin
      if (started && blocked && tap_men[i])
        fail($sformatf("SRAM of lane %0d bank %0d enabled %0d edges into rst_n (%0d after its release)",
                       i / 4, i % 4, fall_edges + 1, rise_edges));
      if (started && tap_men[i] && tap_wen[i]) begin
        sram_writes++;
        if (!rst_n && fall_edges < 2)
          sram_writes_after_fall++;
        if (!pipe_write[i])
          fail($sformatf("SRAM of lane %0d bank %0d written at row %0d with no write in its pipeline",
                         i / 4, i % 4, tap_addr[i]));
        else if (tap_addr[i] !== pipe_row[i] || tap_din[i] !== pipe_data[i] || tap_bm[i] !== pipe_bm[i])
          fail($sformatf("SRAM of lane %0d bank %0d written at row %0d data %h mask %h, pipeline had row %0d data %h mask %h",
                         i / 4, i % 4, tap_addr[i], tap_din[i], tap_bm[i], pipe_row[i], pipe_data[i], pipe_bm[i]));
      end
      pipe_write[i] = tap_write[i] && tap_core_rst_n[i];
      pipe_row[i] = tap_next_row[i];
      pipe_data[i] = tap_next_data[i];
      for (int s = 0; s < 16; s++)
        pipe_bm[i][4 * s +: 4] = {4{tap_next_mask[i][s]}};
    end
    if (!rst_n) begin
      fall_edges++;
      rise_edges = 0;
      after_reset = 1'b1;
    end else begin
      fall_edges = 0;
      if (after_reset)
        rise_edges++;
      if (rise_edges >= 2)
        after_reset = 1'b0;
    end
  end

  // Updates of the packet before that are still on their way to the lane pins, where they are
  // rescaled, after the edge at which the next slot's walk starts and after the edge at which
  // its packet binds and the router takes the new shift
  always @(posedge clk) if (started) begin
    int n;
    n = dut.u_router.s1_valid + dut.u_router.skid_valid
      + dut.u_router.g_strip[0].strip_valid + dut.u_router.g_strip[0].tail_valid
      + dut.u_router.g_strip[1].strip_valid + dut.u_router.g_strip[1].tail_valid
      + dut.u_router.g_strip[2].strip_valid + dut.u_router.g_strip[2].tail_valid
      + dut.u_router.g_strip[3].strip_valid + dut.u_router.g_strip[3].tail_valid;
    if (walk_start_seen) begin
      walk_starts++;
      if (n != 0)
        walk_starts_inflight++;
    end
    // the front is empty at a bind, so these are all updates of the packet before
    if (bind_seen) begin
      binds++;
      if (n != 0)
        binds_inflight++;
      if (n > inflight_updates_max)
        inflight_updates_max = n;
    end
    walk_start_seen = rst_n && dut.u_llr_in.walk_start;
    bind_seen = rst_n && dut.u_llr_in.launch_bind;
  end
`else
  initial monitors_built = 1'b0;
`endif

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
    beat_edges = 0;
    beat_first_cyc = 0;
    readout_beats_seen = 0;
    readout_after_first = 0;
    rst_low_edges = 0;
    presetn_low_edges = 0;
    presetn_low_pedges = 0;
    presetn_high_pedges = 0;
    extra_init();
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
    test_name = "clear_range";
    if ($value$plusargs("test=%s", test_name))
      ;
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    rng_main = 32'h7F4A_7C15 ^ (seed * 32'h0101_0101) ^ name_hash(test_name);
    if (rng_main == 0)
      rng_main = 32'h1234_5678;
    // watchdog: far beyond the longest run, of which the rate runs take about 1.8 and 38 ms
    watchdog_ns = 2.0e6 * clk_period / 10.0;
    if (test_name == "readout_rate")
      watchdog_ns = 10.0e6 * clk_period / 10.0;
    if (test_name == "readout_rate_all")
      watchdog_ns = 100.0e6 * clk_period / 10.0;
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

    // both resets at power-up, longer than the minimum
    #(25.0 * clk_period);
    rst_n = 1'b1;
    presetn = 1'b1;
    started = 1'b1;
    fork
      llr_driver();
      readout_driver();
      apb_engine();
      ready_pattern();
    join_none
    wait_core_ready();
    // the internal monitors are asked for by +monitors and must then be in the build
    if ($test$plusargs("monitors") && !monitors_built)
      fail("+monitors given, but the bench was built without HARQ_MONITORS");

    case (test_name)
      "clear_range":      test_clear_range();
      "readout_pressure": test_readout_pressure();
      "readout_sizes":    test_readout_sizes();
      "readout_reset":    test_readout_reset();
      "readout_rows":     test_readout_rows();
      "readout_schedule": readout_schedule();
      "readout_rate":     test_readout_rate();
      "readout_rate_all": test_readout_rate_all();
      "shift_inflight":   test_shift_inflight();
      "reset_sram":       test_reset_sram();
      "reset_cross":      test_reset_cross();
      "reset_stream":     test_reset_stream();
      "reset_slots":      test_reset_slots();
      "descramble_after_short": test_descramble_after(1'b0);
      "descramble_after_long":  test_descramble_after(1'b1);
      "small_blocks":     test_small_blocks();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  function automatic bit [31:0] name_hash(string name);
    bit [31:0] h;
    h = 32'h811C_9DC5;
    for (int i = 0; i < name.len(); i++)
      h = (h ^ name[i]) * 32'h0100_0193;
    return h;
  endfunction

endmodule
