// Test scenarios, one per run

localparam int LTE_SIZES = 188;

// LTE turbo code block sizes, TS 36.212 table 5.1.3-3
function automatic int lte_size(int i);
  /* verilator no_inline_task */
  if (i < 60)
    return 40 + 8 * i;
  if (i < 92)
    return 512 + 16 * (i - 59);
  if (i < 124)
    return 1024 + 32 * (i - 91);
  return 2048 + 64 * (i - 123);
endfunction

function automatic void expect_equal(string what, int got, int expected);
  /* verilator no_inline_task */
  if (got != expected)
    fail($sformatf("reference model: %s is %0d, expected %0d", what, got, expected));
endfunction

// figures typed in from TS 36.212 clause 5.1.4.1 worked for the workload block
function automatic void model_selfcheck();
  /* verilator no_inline_task */
  desc_t d;
  bit [31:0] bits;
  d = make_desc(5184, 0, 43200, 15648, 0, 1'b1, 1'b1, 0, 0);
  expect_equal("R for K 5184", rows_of(5184), 163);
  expect_equal("ND for K 5184", dummies_of(5184), 28);
  expect_equal("Kpi for K 5184", kpi_of(5184), 5216);
  expect_equal("k0 for RV 0", k0_of(d), 326);
  build_walk(d);
  expect_equal("non-null positions", walk_len, 15564);
  expect_equal("position of LLR 0", walk_pos[0], 327);
  expect_equal("position of LLR 15560", walk_pos[15560], 322);
  expect_equal("position of LLR 15563", walk_pos[15563], 325);
  d.rv = 2;
  expect_equal("k0 for RV 2", k0_of(d), 8150);
  build_walk(d);
  expect_equal("non-null positions, RV 2", walk_len, 15564);
  expect_equal("position of LLR 15563, RV 2", walk_pos[15563], 8149);
  expect_equal("R for K 480", rows_of(480), 16);
  expect_equal("R for K 2016", rows_of(2016), 64);
  expect_equal("R for K 6144", rows_of(6144), 193);
  expect_equal("last LTE size", lte_size(LTE_SIZES - 1), 6144);
  expect_equal("LTE size 60", lte_size(60), 528);
  expect_equal("LTE size 124", lte_size(124), 2112);
  gold_seed(31'h1234_5678);
  for (int i = 0; i < 32; i++)
    bits[i] = gold_next();
  expect_equal("Gold bits 0..31 of c_init 0x12345678", int'(bits), int'(32'h9E7B_874B));
  for (int i = 0; i < 32; i++)
    bits[i] = gold_next();
  expect_equal("Gold bits 32..63 of c_init 0x12345678", int'(bits), int'(32'h0ED0_F7F2));
  gold_seed(31'd1);
  for (int i = 0; i < 32; i++)
    bits[i] = gold_next();
  expect_equal("Gold bits 0..31 of c_init 1", int'(bits), int'(32'h2EC0_C140));
  expect_equal("rescale -32 by 3", rescale(-32, 3), -4);
  expect_equal("rescale 31 by 3", rescale(31, 3), 4);
  expect_equal("rescale -5 by 1", rescale(-5, 1), -3);
  expect_equal("rescale 2 by 2", rescale(2, 2), 1);
  expect_equal("rescale 1 by 2", rescale(1, 2), 0);
  expect_equal("rescale 20 by 0", rescale(20, 0), 7);
  expect_equal("descramble -32", descramble(-32, 1'b1), 31);
  // a clear gives zeros and leaves the run with the state of rst_n
  gold_seed(31'd1);
  gold_clear();
  for (int i = 0; i < 32; i++)
    bits[i] = gold_next();
  expect_equal("Gold bits after a clear", int'(bits), 0);
endfunction

task automatic launch_desc(input int slot, input desc_t d, output bit err);
  /* verilator no_inline_task */
  bit [31:0] s;
  write_desc(slot, d);
  launch(slot, launch_expect(slot), err);
  if (err) begin
    fail($sformatf("LAUNCH of slot %0d refused: %s", slot, desc_text(d)));
    read_status(1'b0, s);
    note($sformatf("STATUS 0x%08h, slot state %0d, read-out mark %0d", s, slot_state[slot], ro_mark[slot]));
  end
endtask

task automatic packet(int slot, desc_t d, int mode, int gap);
  /* verilator no_inline_task */
  job_t j;
  bit err;
  launch_desc(slot, d, err);
  if (err)
    return;
  j = make_job(slot, slot_desc[slot]);
  j.mode = 3'(mode);
  j.gap = gap;
  send_job(j);
endtask

task automatic packet_and_readout(int slot, desc_t d, int mode, int gap, int ready_pct);
  /* verilator no_inline_task */
  packet(slot, d, mode, gap);
  wait_jobs_sent();
  wait_slot_idle(slot);
  readout_now(slot, ready_pct);
endtask

task automatic wait_cycles(int n);
  /* verilator no_inline_task */
  repeat (n) @(negedge clk);
endtask

// 1. full-band 64-QAM subframe, new transmission then retransmission, then read-out
task automatic test_workload();
  /* verilator no_inline_task */
  desc_t d0;
  desc_t d1;
  job_t j0;
  job_t j1;
  int newtx_cycles;
  int retx_cycles;
  int readout_cycles;
  int base;
  int judged;
  bit err;
  base = 2048 * 3;
  judged = pace_judged;
  d0 = make_desc(5184, 0, 43200, 15648, 0, 1'b1, 1'b1, 2, base);
  d1 = make_desc(5184, 0, 43200, 15648, 0, 1'b1, 1'b0, 2, base + 978);
  for (int pass = 0; pass < 2; pass++) begin
    launch_desc(0, d0, err);
    launch_desc(1, d1, err);
    j0 = make_job(0, slot_desc[0]);
    j1 = make_job(1, slot_desc[1]);
    send_job(j0);
    send_job(j1);
    wait_jobs_sent();
    if (pass == 0)
      newtx_cycles = job_last_cyc[j1.id] - job_first_cyc[j0.id] + 1;
    else
      retx_cycles = job_last_cyc[j1.id] - job_first_cyc[j0.id] + 1;
    wait_slot_idle(0);
    wait_slot_idle(1);
    d0.rv = 2;
    d0.newtx = 1'b0;
    d1.rv = 2;
    d1.newtx = 1'b0;
  end
  readout_now(0, 100);
  readout_cycles = ro_last_cycles;
  readout_now(1, 100);
  note($sformatf("second block read-out took %0d cycles", ro_last_cycles));
  if (ro_done_count != 2)
    fail("workload read-outs incomplete");
  if (pace_judged - judged != 4)
    fail($sformatf("%0d of the 4 workload packets judged for stalls", pace_judged - judged));
  $display("FIGURE newtx_cycles %0d", newtx_cycles);
  $display("FIGURE retx_cycles %0d", retx_cycles);
  $display("FIGURE readout_cycles %0d", readout_cycles);
endtask

// 2. beat 1,945 ends the first pass and starts the second inside one word
task automatic test_pass_boundary();
  /* verilator no_inline_task */
  desc_t d;
  int base;
  base = 2048 * 2;
  d = make_desc(5184, 0, 15568, 15648, 0, 1'b1, 1'b1, 2, base);
  build_walk(d);
  note($sformatf("RV 0 beat 1945 positions %0d..%0d then %0d..%0d", walk_pos[15560], walk_pos[15563],
                 walk_pos[0], walk_pos[3]));
  packet_and_readout(0, d, LLR_RANDOM, 0, 100);
  d.rv = 2;
  d.shift = 0;
  packet_and_readout(1, d, LLR_SMALL, 0, 100);
  // E = NCB: no clear, so the first pass must overwrite what the last packet left
  d.rv = 0;
  d.e = 15648;
  d.shift = 1;
  packet_and_readout(2, d, LLR_RANDOM, 0, 100);
  d.rv = 2;
  d.shift = 0;
  packet_and_readout(3, d, LLR_SMALL, 0, 70);
endtask

// 3. natural-order read-out under decoder back-pressure
task automatic test_readout();
  /* verilator no_inline_task */
  desc_t d;
  d = make_desc(480, 7, 1400, 1300, 1, 1'b1, 1'b1, 1, 2048 * 1);
  packet_and_readout(0, d, LLR_RANDOM, 0, 100);
  note($sformatf("K 480 read-out took %0d cycles", ro_last_cycles));
  ro_overlap_request = 1'b1;
  request_readout(0, 50);
  request_readout(0, 20);
  request_readout(0, 85);
  wait_readouts();

  d = make_desc(2016, 0, 6000, 6144, 0, 1'b1, 1'b1, 2, 2048 * 2);
  ro_overlap_request = 1'b0;
  packet_and_readout(1, d, LLR_RANDOM, 0, 100);
  d.rv = 3;
  d.newtx = 1'b0;
  d.e = 3001;
  packet_and_readout(1, d, LLR_RANDOM, 20, 100);
  $display("FIGURE readout_k2016_cycles %0d", ro_last_cycles);
  ro_overlap_request = 1'b1;
  request_readout(1, 60);
  request_readout(1, 30);
  wait_readouts();

  d = make_desc(6144, 0, 20000, 18528, 2, 1'b1, 1'b1, 3, 2048 * 5);
  packet_and_readout(2, d, LLR_RANDOM, 0, 100);
  note($sformatf("K 6144 read-out took %0d cycles", ro_last_cycles));
  request_readout(2, 75);
  wait_readouts();
endtask

// 4. two-block codewords whose first block ends in a partial beat, FIRST clear after each reset
task automatic test_codeword();
  /* verilator no_inline_task */
  desc_t d0;
  desc_t d1;
  int lengths [3];

  // FIRST clear before any seed since power-up
  d1 = make_desc(512, 0, 700, 1632, 1, 1'b1, 1'b0, 0, 2048 * 7);
  packet_and_readout(1, d1, LLR_MINUS32, 0, 100);

  lengths = '{13858, 13860, 13862};
  for (int i = 0; i < 3; i++) begin
    d0 = make_desc(5184, 0, lengths[i], 15648, i, 1'b1, 1'b1, 1, 2048 * (2 * i));
    d1 = make_desc(1024, 0, 2001 + 2 * i, 3168, 0, 1'b1, 1'b0, 1, 2048 * (2 * i + 1));
    packet(0, d0, LLR_RANDOM, 0);
    packet(1, d1, LLR_RANDOM, i == 1 ? 15 : 0);
    wait_jobs_sent();
    wait_slot_idle(0);
    wait_slot_idle(1);
    readout_now(1, 100);
    if (i == 0)
      readout_now(0, 100);
  end

  // presetn alone keeps the sequence, rst_n clears it
  pulse_reset(1'b0, 1'b1, 160.0);
  wait_core_ready();
  d1 = make_desc(1024, 0, 1203, 3168, 2, 1'b1, 1'b0, 1, 2048 * 7);
  packet_and_readout(2, d1, LLR_RANDOM, 0, 100);
  pulse_reset(1'b1, 1'b0, 160.0);
  wait_core_ready();
  d1 = make_desc(512, 0, 901, 1632, 3, 1'b0, 1'b0, 0, 2048 * 7);
  packet_and_readout(3, d1, LLR_RANDOM, 0, 100);
  d1.first = 1'b1;
  d1.newtx = 1'b1;
  d1.base = 14'(2048 * 6);
  packet_and_readout(4, d1, LLR_RANDOM, 0, 100);
endtask

// traffic before a reset, so that the reset meets a random state
task automatic random_traffic(int count);
  /* verilator no_inline_task */
  desc_t d;
  int slot;
  int k;
  int kpi;
  for (int i = 0; i < count; i++) begin
    slot = urand(0, 3);
    if (slot_state[slot] != S_IDLE)
      wait_slot_idle(slot);
    if (readout_pending(slot))
      wait_readouts();
    k = lte_size(urand(0, 58));
    kpi = kpi_of(k);
    d = make_desc(k, urand(0, 7), urand(1, 400), urand(kpi, 3 * kpi), urand(0, 3), chance(60), 1'b1,
                  urand(0, 3), 2048 * slot + urand(0, 800));
    packet(slot, d, urand(0, 3), urand(0, 30));
    if (chance(40))
      request_readout(urand(0, 3), urand(30, 100));
  end
  wait_jobs_sent();
  wait_readouts();
endtask

function automatic real sweep_phase(int offset, int kind);
  /* verilator no_inline_task */
  return ((offset * 7 + kind * 3) % 10) * clk_period / 10.0 + 0.05 * clk_period;
endfunction

// 5, 6. each reset at its minimum length, swept over a launch handshake or a completion
task automatic test_reset_sweep(bit completion);
  /* verilator no_inline_task */
  desc_t dx;
  job_t jx;
  bit err;
  bit launched;
  bit core;
  bit apb;
  real start;
  real reference;
  real ready_at;
  real delay;
  bit [31:0] s;
  int window;
  int resets_before;
  int points;

  // calibration without reset
  dx = make_desc(256, 0, 300, 800, 0, 1'b1, 1'b1, 1, 2048 * 5);
  write_desc(4, dx);
  jx = make_job(4, mirror_desc(4));
  send_job(jx);
  wait_first_beat_presented();
  start = $realtime;
  launch(4, EXPECT_OK, err);
  wait_jobs_sent();
  reference = start;
  if (completion)
    reference = job_last_time[jx.id];
  do
    read_status(1'b1, s);
  while (slot_state[4] != S_IDLE);
  ready_at = completion ? apb_edge_time : job_first_time[jx.id];
  window = int'((ready_at - reference) / clk_period) + (completion ? 6 : 14);
  note($sformatf("sweep window %0d cycles", window));
  readout_now(4, 100);

  points = 0;
  for (int kind = 0; kind < 3; kind++) begin
    core = kind != 1;
    apb = kind != 0;
    for (int offset = 0; offset <= window; offset++) begin
      random_traffic(urand(1, 3));
      dx = make_desc(lte_size(urand(0, 40)), 0, urand(200, 500), 0, urand(0, 3), 1'b1, 1'b1, urand(0, 3), 2048 * 5);
      dx.ncb = 15'(kpi_of(int'(dx.k)) * 2);
      write_desc(4, dx);
      jx = make_job(4, mirror_desc(4));
      jx.mode = 3'(urand(0, 3));
      resets_before = reset_count;
      if (!completion) begin
        send_job(jx);
        wait_first_beat_presented();
        fork
          begin
            #(offset * clk_period + sweep_phase(offset, kind));
            pulse_reset(core, apb, 160.0);
          end
        join_none
        sweep_launch(4, launched);
      end else begin
        launch(4, EXPECT_OK, err);
        send_job(jx);
        wait_jobs_sent();
        reference = job_last_time[jx.id];
        delay = reference - $realtime + offset * clk_period + sweep_phase(offset, kind);
        if (delay < 0.0)
          delay = 0.0;
        fork
          begin
            #(delay);
            pulse_reset(core, apb, 160.0);
          end
        join_none
      end
      while (reset_count == resets_before)
        @(negedge clk);
      note($sformatf("reset point: rst_n %0d presetn %0d offset %0d, packet %s", core, apb, offset,
                     job_first_cyc.exists(jx.id) ? "started" : "not started"));
      while (!(rst_n && presetn))
        @(negedge clk);
      wait_cycles(4);
      after_reset_check(core, apb, jx);
      points++;
    end
  end
  note($sformatf("%0d reset points swept", points));
endtask

// LAUNCH that a reset may meet: pslverr, abort or success are all allowed, the bookkeeping follows
task automatic sweep_launch(input int slot, output bit launched);
  /* verilator no_inline_task */
  bit [31:0] unused;
  bit err;
  bit completed;
  int resets_before;
  resets_before = reset_count;
  apb_transfer(1'b1, ADDR_LAUNCH, 32'(slot), 4'hF, 1'b0, unused, err, completed);
  launched = completed && !err;
  if (!launched)
    return;
  slot_state[slot] = S_QUEUED;
  slot_desc[slot] = mirror_desc(slot);
  slot_done[slot] = 1'b0;
  slot_error[slot] = 1'b0;
  slot_expect_error[slot] = 1'b0;
  if (reset_count != resets_before) begin
    // the reset was already asserted when the write landed
    model_forget(slot_desc[slot]);
    slot_state[slot] = S_IDLE;
    slot_error[slot] = !presetn ? 1'b0 : 1'b1;
  end
endtask

task automatic after_reset_check(bit core, bit apb, job_t jx);
  /* verilator no_inline_task */
  desc_t dy;
  bit [31:0] id;
  bit err;
  bit started_packet;
  started_packet = job_first_cyc.exists(jx.id);
  wait_core_ready();
  reg_read(ADDR_ID, id, err);
  if (id != ID_VALUE || err)
    fail("ID wrong after reset");
  if (apb)
    check_desc_regs(urand(0, 7));
  // a check packet on its own buffer: its launch also lets cut beats drain
  if (slot_state[5] != S_IDLE)
    wait_slot_idle(5);
  dy = make_desc(lte_size(urand(0, 30)), urand(0, 5), urand(60, 300), 0, urand(0, 3), 1'b1, 1'b1, urand(0, 3), 2048 * 6);
  dy.ncb = 15'(kpi_of(int'(dy.k)) + urand(0, 40));
  packet(5, dy, LLR_RANDOM, 10);
  wait_jobs_sent();
  wait_all_idle();
  readout_now(5, urand(50, 100));
  // presetn alone: a started packet is combined to its end with its copied descriptor
  if (apb && !core && started_packet) begin
    write_desc(6, jx.d);
    readout_now(6, 100);
  end
  if (core && !apb && slot_done[4] && !slot_error[4])
    readout_now(4, 100);
endtask

// 7. presetn alone in mid-packet and in mid-read-out, writes to slots in use
task automatic test_apb_reset();
  /* verilator no_inline_task */
  desc_t d;
  desc_t copied;
  job_t j;
  bit err;
  bit [31:0] s;
  bit [31:0] unused;
  bit completed;
  int polls;

  // slot in use: launched and waiting, then combining
  d = make_desc(1024, 5, 3000, 2000, 1, 1'b1, 1'b1, 2, 2048 * 1);
  launch_desc(1, d, err);
  for (int index = 0; index < 6; index++)
    desc_write(1, index, ~reg_image(d, index), 4'hF, EXPECT_ERR);
  launch(1, EXPECT_ERR, err);
  check_desc_regs(1);
  j = make_job(1, slot_desc[1]);
  j.gap = 30;
  send_job(j);
  wait_cycles(60);
  desc_write(1, REG_E, 32'd77, 4'hF, EXPECT_ERR);
  launch(1, EXPECT_ERR, err);
  read_status(1'b1, s);
  wait_jobs_sent();
  wait_slot_idle(1);
  check_desc_regs(1);

  // slot under read-out: the decoder holds dec_ready low for a while
  request_readout(1, 0);
  while (!ro_active)
    @(negedge clk);
  wait_cycles(40);
  read_status(1'b1, s);
  if (!s[25] || s[30:28] != 3'd1)
    fail($sformatf("STATUS during read-out of slot 1: READOUT %0d READOUT_SLOT %0d", s[25], s[30:28]));
  desc_write(1, REG_BASE, 32'd5, 4'hF, EXPECT_ERR);
  launch(1, EXPECT_ERR, err);
  desc_write(2, REG_BASE, 32'd5, 4'hF, EXPECT_OK);
  check_desc_regs(1);
  ro_ready_pct = 100;
  wait_readouts();
  polls = 0;
  do begin
    read_status(1'b1, s);
    polls++;
  end while (s[25] && polls < 50);
  if (s[25])
    fail("READOUT stays set after the read-out");
  desc_write(1, REG_BASE, {18'd0, d.base}, 4'hF, EXPECT_OK);

  // presetn alone at beat 300 of a packet
  d = make_desc(2048, 0, 8000, 6240, 0, 1'b1, 1'b1, 1, 2048 * 4);
  launch_desc(2, d, err);
  copied = slot_desc[2];
  j = make_job(2, copied);
  send_job(j);
  while (!(drv_active && dj.id == j.id && drv_beat >= 300))
    @(negedge clk);
  fork
    pulse_reset(1'b0, 1'b1, 160.0);
  join_none
  // an access held through the reset gets no pready
  wait_cycles(8);
  apb_wait_allowed = 1'b1;
  apb_transfer(1'b0, ADDR_ID, 32'd0, 4'h0, 1'b0, unused, err, completed);
  apb_wait_allowed = 1'b0;
  if (completed && !presetn)
    fail("APB transfer completed during presetn");
  request_readout(2, 100);
  while (!presetn)
    @(negedge clk);
  // while the core combines the rest, CORE_READY stays 0 and writes are refused
  polls = 0;
  while (drv_active && dj.id == j.id) begin
    read_status(1'b1, s);
    if (s[24] && drv_active && dj.id == j.id)
      fail("CORE_READY set while the packet that presetn met is still combining");
    if (polls % 4 == 1) begin
      desc_write(urand(0, 7), urand(0, 5), xorshift(rng_main), 4'hF, EXPECT_ERR);
      launch(urand(0, 7), EXPECT_ERR, err);
    end
    polls++;
  end
  if (polls == 0)
    fail("packet ended before presetn was released");
  for (int slot = 0; slot < 8; slot++)
    check_desc_regs(slot);
  wait_readouts();
  wait_core_ready();
  read_status(1'b1, s);
  write_desc(5, copied);
  readout_now(5, 100);

  // presetn alone in mid-read-out
  request_readout(5, 50);
  while (!(ro_active && ro_beat >= 60))
    @(negedge clk);
  pulse_reset(1'b0, 1'b1, 160.0);
  wait_readouts();
  if (ro_done_count < 4)
    fail("read-out that presetn met did not finish");
  wait_core_ready();
  readout_now(5, 100);
endtask

// 8. -32 LLRs, short and long packets
task automatic test_packet_errors();
  /* verilator no_inline_task */
  desc_t d;
  desc_t next;
  job_t j;
  bit err;
  int kpi;

  // -32 with both sequence values, through every shift
  d = make_desc(40, 0, 120, 132, 0, 1'b1, 1'b1, 3, 2048 * 0);
  packet_and_readout(0, d, LLR_MINUS32, 0, 100);
  d.newtx = 1'b0;
  d.e = 132;
  d.shift = 0;
  packet_and_readout(0, d, LLR_MINUS32, 0, 100);
  d.shift = 1;
  d.rv = 2;
  packet_and_readout(0, d, LLR_MINUS32, 0, 100);
  if (minus32_seen[0] == 0 || minus32_seen[1] == 0)
    fail($sformatf("-32 LLRs met sequence bits 0/1 only %0d/%0d times", minus32_seen[0], minus32_seen[1]));

  // short: llr_last after 600 of 1000; the cleared buffer keeps zeros beyond
  d = make_desc(512, 0, 1000, 1632, 0, 1'b1, 1'b1, 2, 2048 * 1);
  launch_desc(1, d, err);
  j = make_job(1, slot_desc[1]);
  j.n_send = 600;
  send_job(j);
  next = make_desc(256, 3, 500, 800, 1, 1'b1, 1'b1, 1, 2048 * 2);
  packet(2, next, LLR_RANDOM, 0);
  wait_jobs_sent();
  wait_slot_idle(1);
  wait_slot_idle(2);
  readout_now(1, 100);
  readout_now(2, 100);

  // short: a beat with llr_first arrives before E
  d = make_desc(1024, 0, 800, 2200, 1, 1'b1, 1'b1, 1, 2048 * 3);
  launch_desc(3, d, err);
  j = make_job(3, slot_desc[3]);
  j.n_send = 504;
  j.no_last = 1'b1;
  send_job(j);
  next.rv = 3;
  next.newtx = 1'b0;
  packet(2, next, LLR_RANDOM, 5);
  wait_jobs_sent();
  wait_slot_idle(3);
  wait_slot_idle(2);
  readout_now(3, 100);
  readout_now(2, 100);

  // beats without llr_first outside a packet are taken and dropped
  d = make_desc(256, 0, 240, 700, 0, 1'b1, 1'b1, 1, 2048 * 2 + 100);
  launch_desc(2, d, err);
  j = make_job(2, slot_desc[2]);
  j.stray = 1'b1;
  j.bound = 1'b0;
  j.n_send = 43;
  send_job(j);
  j = make_job(2, slot_desc[2]);
  j.gap = 20;
  send_job(j);
  wait_jobs_sent();
  wait_slot_idle(2);
  readout_now(2, 100);

  // long: 611 LLRs for E 603, then the next code block, whose sequence starts at 603
  d = make_desc(512, 0, 603, 1000, 2, 1'b1, 1'b1, 2, 2048 * 4);
  launch_desc(4, d, err);
  j = make_job(4, slot_desc[4]);
  j.n_send = 611;
  send_job(j);
  next = make_desc(512, 0, 777, 1200, 0, 1'b1, 1'b0, 2, 2048 * 5);
  packet(5, next, LLR_RANDOM, 0);
  wait_jobs_sent();
  wait_slot_idle(4);
  wait_slot_idle(5);
  readout_now(4, 100);
  readout_now(5, 100);

  // long by whole beats, llr_last on the last
  d.e = 200;
  d.newtx = 1'b0;
  launch_desc(4, d, err);
  j = make_job(4, slot_desc[4]);
  j.n_send = 400;
  send_job(j);
  wait_jobs_sent();
  wait_slot_idle(4);
  readout_now(4, 100);

  // short with E >= NCB: nothing cleared, the rest keeps its contents
  d = make_desc(40, 0, 200, 64, 0, 1'b1, 1'b1, 0, 2048 * 6);
  packet_and_readout(6, d, LLR_RANDOM, 0, 100);
  d.rv = 1;
  launch_desc(6, d, err);
  j = make_job(6, slot_desc[6]);
  j.n_send = 30;
  send_job(j);
  // short retransmission, then the next code block, whose sequence still starts at E (200)
  kpi = kpi_of(512);
  next = make_desc(512, 0, 900, 3 * kpi, 1, 1'b1, 1'b0, 1, 2048 * 7);
  packet(7, next, LLR_SMALL, 0);
  wait_jobs_sent();
  wait_slot_idle(6);
  wait_slot_idle(7);
  readout_now(6, 100);
  readout_now(7, 100);
  next.newtx = 1'b0;
  next.first = 1'b1;
  launch_desc(7, next, err);
  j = make_job(7, slot_desc[7]);
  j.n_send = 100;
  send_job(j);
  wait_jobs_sent();
  wait_slot_idle(7);
  readout_now(7, 60);
endtask

// Eight pclk periods from just after a rising edge, so that the release falls in the high phase and
// a setup phase driven at the next falling edge is sampled at the first rising edge after the release.
task automatic presetn_after_pclk_edge();
  /* verilator no_inline_task */
  @(posedge pclk);
  #(0.25 * pclk_period);
  fork
    pulse_reset(1'b0, 1'b1, 8.0 * pclk_period);
  join_none
endtask

// 9. resets in traffic and accesses in the first cycle after each reset
task automatic test_reset_traffic();
  /* verilator no_inline_task */
  desc_t dc;
  desc_t da;
  desc_t db;
  desc_t dd;
  job_t j;
  bit err;
  bit [31:0] s;
  bit [31:0] id;
  bit completed;
  int accepted_at;
  int released_at;

  // data that must survive the reset
  dc = make_desc(1024, 0, 3000, 3168, 0, 1'b1, 1'b1, 2, 2048 * 0);
  packet_and_readout(0, dc, LLR_RANDOM, 0, 100);

  // rst_n at beat 150 of a packet, the demapper carries on with its beats
  da = make_desc(2048, 0, 4000, 6144, 0, 1'b1, 1'b1, 1, 2048 * 1);
  launch_desc(1, da, err);
  j = make_job(1, slot_desc[1]);
  send_job(j);
  while (!(drv_active && dj.id == j.id && drv_beat >= 150))
    @(negedge clk);
  // longer than the minimum, so that the refused transfers below fall inside it
  fork
    pulse_reset(1'b1, 1'b0, 400.0);
  join_none
  wait_cycles(8);
  // during the reset: CORE_READY 0, writes and launches refused
  read_status(1'b0, s);
  if (s[24])
    fail("CORE_READY set while rst_n is held");
  desc_write(2, REG_E, 32'd99, 4'hF, EXPECT_ERR);
  launch(0, EXPECT_ERR, err);
  // a read-out request held over the end of the reset
  request_readout(0, 100);
  while (!rst_n)
    @(negedge clk);
  released_at = cyc;
  while (ro_q.size() != 0 || dec_req_valid) begin
    @(negedge clk);
    if (ro_active)
      break;
  end
  note($sformatf("read-out request accepted %0d cycles after rst_n rose", ro_accept_cyc - released_at));
  wait_readouts();
  wait_core_ready();
  if (!slot_error[1] || slot_done[1])
    fail("slot cut by rst_n not flagged with ERROR");
  // the next packet binds to the next launch, after the cut beats are discarded
  db = make_desc(512, 7, 1500, 1632, 2, 1'b1, 1'b1, 3, 2048 * 2);
  packet(2, db, LLR_RANDOM, 0);
  wait_jobs_sent();
  wait_slot_idle(2);
  readout_now(2, 100);
  readout_now(0, 80);

  // rst_n during a read-out: it stops without dec_last
  request_readout(0, 30);
  while (!(ro_active && ro_beat >= 40))
    @(negedge clk);
  pulse_reset(1'b1, 1'b0, 160.0);
  if (ro_aborted_count != 1)
    fail("read-out met by rst_n was not cut");
  wait_cycles(30);
  wait_core_ready();
  readout_now(0, 100);

  // a first beat held over the end of rst_n waits for its launch
  dd = make_desc(256, 0, 333, 800, 0, 1'b1, 1'b1, 0, 2048 * 3);
  fork
    pulse_reset(1'b1, 1'b0, 160.0);
  join_none
  wait_cycles(10);
  j = make_job(3, dd);
  send_job(j);
  while (!rst_n)
    @(negedge clk);
  wait_core_ready();
  wait_cycles(20);
  if (job_first_cyc.exists(j.id))
    fail("packet accepted before its launch");
  launch_desc(3, dd, err);
  wait_jobs_sent();
  wait_slot_idle(3);
  readout_now(3, 100);

  // presetn: an APB transfer in the first pclk cycle, a read-out request held over the release
  write_desc(4, dc);
  presetn_after_pclk_edge();
  wait_cycles(8);
  request_readout(4, 100);
  apb_transfer(1'b0, ADDR_ID, 32'd0, 4'h0, 1'b1, id, err, completed);
  if (!completed || err || id != ID_VALUE)
    fail($sformatf("ID read in the first cycle after presetn: done %0d pslverr %0d data %h", completed, err, id));
  wait_readouts();
  wait_core_ready();

  // presetn: a descriptor write in the first pclk cycle
  presetn_after_pclk_edge();
  wait_cycles(4);
  apb_transfer(1'b1, slot_addr(4, REG_E), 32'd1234, 4'hF, 1'b1, id, err, completed);
  if (!completed)
    fail("descriptor write in the first cycle after presetn did not complete");
  if (!err)
    mirror[4][REG_E] = 32'd1234;
  check_desc_regs(4);
  wait_core_ready();

  // presetn while a packet streams: beats keep flowing over the release
  da = make_desc(1024, 0, 2400, 2112, 1, 1'b1, 1'b1, 2, 2048 * 4);
  launch_desc(1, da, err);
  j = make_job(1, slot_desc[1]);
  send_job(j);
  while (!(drv_active && dj.id == j.id && drv_beat >= 100))
    @(negedge clk);
  pulse_reset(1'b0, 1'b1, 160.0);
  accepted_at = drv_beat;
  wait_cycles(1);
  if (drv_beat == accepted_at && drv_active)
    note("no beat in the first cycle after presetn");
  wait_jobs_sent();
  wait_core_ready();
  write_desc(1, j.d);
  readout_now(1, 100);
  // both resets together: the block starts empty and the SRAM keeps its contents
  pulse_reset(1'b1, 1'b1, 160.0);
  wait_core_ready();
  for (int slot = 0; slot < 8; slot++)
    check_desc_regs(slot);
  write_desc(0, dc);
  readout_now(0, 100);
  packet_and_readout(6, db, LLR_RANDOM, 0, 100);
  reset_walk_pairs();
endtask

// The walk's null pattern follows each launch's K. rst_n meets the walk of block A in its
// set-up, while it waits armed, or in mid-packet; block B has another dummy count, starts in
// the interlaced part and its first beat is held over the end of the reset. B must be
// combined as its own K gives, on a new transmission and on a retransmission.
task automatic reset_walk_pairs();
  /* verilator no_inline_task */
  int sizes [4][2] = '{'{536, 520}, '{520, 536}, '{1056, 536}, '{536, 1056}};
  int offsets [4] = '{2, 7, 30, -1};
  desc_t da;
  desc_t db;
  job_t ja;
  job_t jb;
  bit err;
  int kpi;
  int cut_at;

  wait_all_idle();
  wait_readouts();
  foreach (sizes[p]) begin
    expect_equal($sformatf("pair %0d has two dummy counts", p), int'(dummies_of(sizes[p][0]) != dummies_of(sizes[p][1])), 1);
    foreach (offsets[o]) begin
      kpi = kpi_of(sizes[p][0]);
      da = make_desc(sizes[p][0], 0, 2 * 3 * kpi, 3 * kpi, 3, 1'b1, 1'b1, urand(0, 3), 2048 * 5);
      launch_desc(5, da, err);
      if (err)
        continue;
      if (offsets[o] >= 0) begin
        // in the set-up (9 cycles after the launch reaches the core) or armed, no beat sent
        wait_cycles(offsets[o]);
      end else begin
        ja = make_job(5, slot_desc[5]);
        send_job(ja);
        cut_at = urand(20, 60);
        while (!(drv_active && dj.id == ja.id && drv_beat >= cut_at))
          @(negedge clk);
      end
      fork
        pulse_reset(1'b1, 1'b0, 160.0);
      join_none
      wait_cycles(10);
      kpi = kpi_of(sizes[p][1]);
      db = make_desc(sizes[p][1], 0, 3 * kpi - urand(1, 200), 3 * kpi, 2, 1'b1, 1'b1, urand(0, 3), 2048 * 6 + urand(0, 3));
      // descriptor writes are refused until CORE_READY, so only the beats wait over the release
      jb = make_job(6, db);
      send_job(jb);
      while (!rst_n)
        @(negedge clk);
      wait_core_ready();
      if (!slot_error[5] || slot_done[5])
        fail($sformatf("pair %0d point %0d: slot 5 met by rst_n not flagged with ERROR", p, o));
      if (job_first_cyc.exists(jb.id))
        fail($sformatf("pair %0d point %0d: first beat of K %0d accepted before its launch", p, o, sizes[p][1]));
      launch_desc(6, db, err);
      wait_jobs_sent();
      wait_slot_idle(6);
      if (slot_error[6])
        fail($sformatf("pair %0d point %0d: packet of K %0d after the reset ended with ERROR", p, o, sizes[p][1]));
      readout_now(6, 100);
      // retransmission of B, starting in the interlaced part and wrapping
      db.newtx = 1'b0;
      db.rv = 2'(3 - o % 2);
      db.e = 17'(int'(db.ncb) + urand(100, 400));
      packet_and_readout(6, db, LLR_RANDOM, 0, 100);
    end
  end
endtask

// 10. per-packet shift, updates still in flight, clear after updates, read-out beside combining
task automatic test_inflight();
  /* verilator no_inline_task */
  desc_t dx;
  desc_t dy;
  desc_t d;
  desc_t dq;
  job_t j;
  bit err;
  int shifts [4][2];

  // eight packets back to back with every shift, two buffers
  dx = make_desc(40, 0, 150, 132, 0, 1'b1, 1'b1, 0, 2048 * 0 + 17);
  dy = make_desc(48, 0, 140, 150, 0, 1'b1, 1'b1, 3, 2048 * 0 + 40);
  for (int slot = 0; slot < 8; slot++) begin
    d = slot % 2 == 0 ? dx : dy;
    d.shift = 2'(slot % 4);
    d.newtx = slot < 2;
    d.rv = 2'(urand(0, 3));
    d.e = 17'(urand(40, 160));
    d.first = slot == 0 || chance(50);
    launch_desc(slot, d, err);
  end
  for (int slot = 0; slot < 8; slot++) begin
    j = make_job(slot, slot_desc[slot]);
    j.mode = 3'(slot % 4);
    send_job(j);
  end
  wait_jobs_sent();
  wait_all_idle();
  readout_now(6, 100);
  readout_now(7, 100);

  // E > NCB on a tiny buffer: the walk comes back to the same words within a few cycles
  d = make_desc(40, 0, 100, 64, 0, 1'b1, 1'b1, 1, 2048 * 1);
  packet_and_readout(0, d, LLR_SMALL, 0, 100);
  d.newtx = 1'b0;
  d.e = 2000;
  d.shift = 0;
  packet_and_readout(0, d, LLR_SMALL, 0, 100);
  d = make_desc(40, 2, 1000, 67, 3, 1'b1, 1'b1, 1, 2048 * 1 + 100);
  packet_and_readout(1, d, LLR_SMALL, 0, 100);
  d = make_desc(48, 0, 1500, 70, 1, 1'b0, 1'b1, 2, 2048 * 1 + 100);
  packet_and_readout(2, d, LLR_RANDOM, 0, 100);

  // a clear right behind a retransmission of the same buffer
  d = make_desc(512, 0, 1700, 1632, 0, 1'b1, 1'b1, 1, 2048 * 2);
  packet_and_readout(3, d, LLR_LARGE, 0, 100);
  d.newtx = 1'b0;
  d.rv = 2;
  d.e = 500;
  packet(3, d, LLR_LARGE, 0);
  d.newtx = 1'b1;
  d.rv = 1;
  d.e = 60;
  packet(4, d, LLR_SMALL, 0);
  wait_jobs_sent();
  wait_all_idle();
  readout_now(4, 100);

  // read-out of another slot whose buffer overlaps the one being combined
  d = make_desc(2048, 0, 6144, 6144, 0, 1'b1, 1'b1, 2, 2048 * 3);
  packet_and_readout(5, d, LLR_RANDOM, 0, 100);
  dq = make_desc(1024, 0, 100, 3168, 0, 1'b1, 1'b1, 0, 2048 * 3 + 8);
  write_desc(6, dq);
  readout_now(6, 100);
  hist_on = 1'b1;
  hist_epoch++;
  d.newtx = 1'b0;
  d.rv = 3;
  d.e = 5000;
  packet(5, d, LLR_RANDOM, 0);
  while (!(drv_active && drv_beat >= 40))
    @(negedge clk);
  request_readout(6, 100);
  request_readout(6, 40);
  wait_readouts();
  wait_jobs_sent();
  wait_slot_idle(5);
  hist_on = 1'b0;
  hist_epoch++;
  readout_now(6, 100);
  readout_now(5, 100);

  // A short new transmission behind the clear of a large buffer, then a packet with another
  // shift. The lanes hold the first packet's updates during the clear, and the last of them are
  // still in the strip queues when the second packet binds and the router takes its shift.
  shifts = '{'{0, 2}, '{2, 0}, '{1, 3}, '{3, 1}};
  for (int pair = 0; pair < 4; pair++) begin
    d = make_desc(5184, 0, 0, 15648, urand(0, 3), 1'b1, 1'b1, shifts[pair][0], 2048 * 4 + pair);
    d.e = 17'(d.rv < 2 ? urand(80, 128) : urand(144, 192));
    dq = make_desc(40, 7, urand(20, 60), 100, urand(0, 3), 1'b1, 1'b1, shifts[pair][1], 2048 * 5 + 16 * pair);
    launch_desc(0, d, err);
    launch_desc(1, dq, err);
    j = make_job(0, slot_desc[0]);
    j.mode = 3'(LLR_SMALL);
    send_job(j);
    j = make_job(1, slot_desc[1]);
    j.mode = 3'(LLR_SMALL);
    send_job(j);
    wait_jobs_sent();
    wait_all_idle();
    readout_now(0, 100);
    readout_now(1, 100);
  end
endtask

// 11. register rules
task automatic test_registers();
  /* verilator no_inline_task */
  bit [31:0] value;
  bit [31:0] s;
  bit err;
  bit [11:0] unmapped [10];
  desc_t d;
  desc_t bad;
  job_t j;
  int kpi;
  int k;
  int filler_edges [6];

  reg_read(ADDR_ID, value, err);
  if (value != ID_VALUE || err)
    fail($sformatf("ID reads 0x%08h pslverr %0d", value, err));
  reg_write(ADDR_ID, 32'hFFFF_FFFF, 4'hF, err);
  reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, err);
  reg_read(ADDR_ID, value, err);
  if (value != ID_VALUE)
    fail("ID changed by a write");
  read_status(1'b1, s);

  unmapped = '{12'h010, 12'h014, 12'h0FC, 12'h118, 12'h11C, 12'h1F8, 12'h1FC, 12'h200, 12'h800, 12'hFFC};
  foreach (unmapped[i]) begin
    reg_read(unmapped[i], value, err);
    if (value != 32'd0 || !err)
      fail($sformatf("unmapped read of 0x%03h gives 0x%08h pslverr %0d", unmapped[i], value, err));
  end
  reg_read(ADDR_ID | 12'h003, value, err);
  if (value != ID_VALUE || err)
    fail("paddr bits 1:0 not ignored");
  reg_write(slot_addr(5, REG_NCB) | 12'h002, 32'h0000_1234, 4'hF, err);
  if (err)
    fail("descriptor write with paddr bits 1:0 set refused");
  mirror[5][REG_NCB] = 32'h0000_1234;
  check_desc_regs(5);

  // field masks, byte strobes and address decode
  for (int slot = 0; slot < 8; slot++)
    for (int index = 0; index < 6; index++)
      desc_write(slot, index, 32'hFFFF_FFFF, 4'hF, EXPECT_OK);
  for (int slot = 0; slot < 8; slot++)
    check_desc_regs(slot);
  for (int slot = 0; slot < 8; slot++)
    for (int index = 0; index < 6; index++)
      desc_write(slot, index, xorshift(rng_main), 4'(urand(0, 15)), EXPECT_OK);
  for (int slot = 0; slot < 8; slot++)
    check_desc_regs(slot);

  // launch refused for each invalid descriptor
  d = make_desc(1024, 0, 500, 2000, 0, 1'b1, 1'b1, 1, 2048 * 1);
  for (int i = 0; i < 9; i++) begin
    bad = d;
    case (i)
      0: bad.k = 32;
      1: bad.k = 6152;
      2: bad.k = 1028;
      3: begin bad.k = 40; bad.f = 40; bad.ncb = 64; end
      4: bad.ncb = 15'(kpi_of(1024) - 1);
      5: bad.ncb = 15'(3 * kpi_of(1024) + 1);
      6: bad.e = 0;
      7: bad.k = 0;
      default: bad.k = 6160;
    endcase
    write_desc(0, bad);
    launch(0, EXPECT_ERR, err);
    read_status(1'b1, s);
  end

  // F at the step of the block-size table, at K on both sides of each step change
  filler_edges = '{40, 504, 512, 1016, 1024, 2040};
  foreach (filler_edges[i]) begin
    k = filler_edges[i];
    bad = make_desc(k, filler_limit(k), 500, kpi_of(k), 0, 1'b1, 1'b1, 1, 2048 * 1);
    write_desc(0, bad);
    launch(0, EXPECT_ERR, err);
    read_status(1'b1, s);
  end

  // LAUNCH and CLEAR need pstrb[0]
  write_desc(0, d);
  reg_write(ADDR_LAUNCH, 32'd0, 4'hE, err);
  wait_cycles(20);
  read_status(1'b1, s);

  // largest F on both sides of each step change, and at K = 2,048, where any six-bit F is valid
  filler_edges = '{504, 512, 1016, 1024, 2040, 2048};
  foreach (filler_edges[i]) begin
    k = filler_edges[i];
    d = make_desc(k, filler_limit(k) - 1, urand(1, 40), kpi_of(k), urand(0, 3), 1'b1, 1'b1, 0, 2048 * 1);
    packet_and_readout(0, d, LLR_RANDOM, 0, 100);
  end

  // smallest and largest valid descriptors, a single LLR, llr_count 0 or above 8
  d = make_desc(40, 7, 1, 64, 0, 1'b1, 1'b1, 0, 2048 * 1);
  packet_and_readout(0, d, LLR_RANDOM, 0, 100);
  kpi = kpi_of(6144);
  d = make_desc(6144, 63, 1, 3 * kpi, 3, 1'b1, 1'b1, 3, 16384 - 500);
  packet_and_readout(1, d, LLR_RANDOM, 0, 100);
  d.newtx = 1'b0;
  d.e = 3200;
  launch_desc(1, d, err);
  j = make_job(1, slot_desc[1]);
  j.odd_count = 1'b1;
  send_job(j);
  d = make_desc(2112, 0, 4224, kpi_of(2112), 2, 1'b1, 1'b0, 1, 2048 * 2);
  launch_desc(2, d, err);
  j = make_job(2, slot_desc[2]);
  j.odd_count = 1'b1;
  j.gap = 25;
  send_job(j);
  wait_jobs_sent();
  wait_all_idle();
  readout_now(1, 100);
  readout_now(2, 100);

  // CLEAR: only with pstrb[0], only the bits written
  d = make_desc(256, 0, 300, 800, 0, 1'b1, 1'b1, 1, 2048 * 3);
  launch_desc(3, d, err);
  j = make_job(3, slot_desc[3]);
  j.n_send = 250;
  send_job(j);
  wait_jobs_sent();
  wait_slot_idle(3);
  if (!slot_done[3] || !slot_error[3])
    fail("short packet did not end with DONE and ERROR");
  reg_write(ADDR_CLEAR, 32'h00FF_FF00, 4'hE, err);
  read_status(1'b1, s);
  reg_write(ADDR_CLEAR, 32'h0000_0800, 4'hF, err);
  slot_done[3] = 1'b0;
  read_status(1'b1, s);
  reg_write(ADDR_CLEAR, 32'h0008_0000 | 32'h0000_0600, 4'hF, err);
  slot_error[3] = 1'b0;
  slot_done[1] = 1'b0;
  slot_done[2] = 1'b0;
  read_status(1'b1, s);

  // read-out of a slot with an invalid descriptor
  for (int index = 0; index < 6; index++)
    desc_write(7, index, 32'd0, 4'hF, EXPECT_OK);
  readout_now(7, 100);
  desc_write(7, REG_CB_SIZE, 32'd44, 4'hF, EXPECT_OK);
  readout_now(7, 100);
endtask

// 12. random descriptors, gaps and back-pressure over several HARQ processes
task automatic test_random();
  /* verilator no_inline_task */
  desc_t transport [8];
  bit    has_data [8];
  desc_t d;
  int    slots [$];
  int    slot;
  int    k;
  int    kpi;
  int    stop_at;
  int    rounds;
  bit [31:0] s;

  for (int i = 0; i < 8; i++)
    has_data[i] = 1'b0;
  stop_at = cyc + 30000;
  rounds = 0;
  while (cyc < stop_at) begin
    slots.delete();
    for (int i = 0; i < urand(1, 3); i++) begin
      slot = urand(0, 7);
      if (!(slot inside {slots}))
        slots.push_back(slot);
    end
    foreach (slots[i]) begin
      slot = slots[i];
      if (!has_data[slot] || chance(20)) begin
        k = lte_size(urand(0, LTE_SIZES - 1));
        if (chance(50))
          k = lte_size(urand(0, 60));
        kpi = kpi_of(k);
        d = make_desc(k, chance(30) ? urand(0, filler_limit(k) - 1) : 0, 1, urand(kpi, 3 * kpi), 0, 1'b1, 1'b1, 0,
                      (2048 * slot + urand(0, 2047 - 1158)) & 16383);
        transport[slot] = d;
        has_data[slot] = 1'b1;
      end else begin
        d = transport[slot];
        d.newtx = chance(15);
      end
      d.e = 17'(urand(1, int'(d.ncb) * 2 < 3000 ? int'(d.ncb) * 2 : 3000));
      d.rv = 2'(urand(0, 3));
      d.shift = 2'(urand(0, 3));
      d.first = chance(60);
      d.cinit = 31'(xorshift(rng_main));
      packet(slot, d, urand(0, 3), urand(0, 35));
    end
    // read-outs of slots whose buffers no packet of this round touches, and of one that does
    for (int i = 0; i < urand(0, 2); i++) begin
      slot = urand(0, 7);
      if (!(slot inside {slots}) && has_data[slot])
        request_readout(slot, urand(25, 100));
    end
    if (slots.size() != 0 && chance(50))
      request_readout(slots[0], urand(25, 100));
    wait_jobs_sent();
    wait_all_idle();
    wait_readouts();
    if (rounds % 5 == 4) begin
      check_desc_regs(urand(0, 7));
      reg_write(ADDR_CLEAR, 32'h00FF_FF00, 4'hF, s[0]);
      for (int i = 0; i < 8; i++) begin
        slot_done[i] = 1'b0;
        slot_error[i] = 1'b0;
      end
      read_status(1'b1, s);
    end
    rounds++;
  end
  note($sformatf("%0d random rounds, %0d read-outs", rounds, ro_done_count));
endtask
