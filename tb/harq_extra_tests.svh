// Directed runs of the extra bench

// read-out back-pressure in bursts of dec_ready low and high
bit burst_on;
int burst_low_max;
int burst_high_max;
int burst_left;
bit burst_low;

// cycles the bench waits for dec_valid with dec_ready held low
localparam int FIRST_BEAT_LIMIT = 200;

// Placements of one size in the rate runs. Classes 0 to 15 are the values of BASE mod 16,
// with the rest of BASE random. Classes from 16 on are BASEs drawn whole at random.
localparam int RATE_CLASSES = 32;
localparam int RATE_OTHER_SLOT = 7;

int    rate_class_over [RATE_CLASSES];
int    rate_class_worst [RATE_CLASSES];
int    rate_slot_class [8];
int    rate_slot_base [8];
int    rate_other_k;
int    rate_worst;
int    rate_best;
int    rate_worst_cycles;
string rate_worst_at;
int    rate_reads;

// packets and read-outs of the small-block run
int    small_packets;
int    small_reads;

// read-out sequence, taken back to back
int    seq_slot [$];
int    seq_pct [$];
string seq_lead [$];

function automatic void extra_init();
  /* verilator no_inline_task */
  burst_on = 1'b0;
  burst_low_max = 1;
  burst_high_max = 1;
  burst_left = 0;
  burst_low = 1'b0;
  sram_writes = 0;
  sram_writes_after_fall = 0;
  sram_blocked_edges = 0;
  sram_fall_points = 0;
  walk_starts = 0;
  walk_starts_inflight = 0;
  binds = 0;
  binds_inflight = 0;
  inflight_updates_max = 0;
  // The rate counts start here, because a test that sets a count to zero before the tasks that
  // add to it gets the zero folded into its own later reads (Verilator 5.046).
  rate_reads = 0;
  for (int c = 0; c < RATE_CLASSES; c++)
    rate_class_over[c] = 0;
  small_packets = 0;
  small_reads = 0;
endfunction

task automatic ready_pattern();
  forever begin
    @(negedge clk);
    if (burst_on && ro_active) begin
      if (burst_left == 0) begin
        burst_low = !burst_low;
        burst_left = burst_low ? urand(1, burst_low_max) : urand(1, burst_high_max);
      end
      burst_left--;
      ro_ready_pct = burst_low ? 0 : 100;
    end
  end
endtask

task automatic launch_checked(input int slot, input desc_t d);
  /* verilator no_inline_task */
  bit err;
  write_desc(slot, d);
  launch(slot, launch_expect(slot), err);
  if (err)
    fail($sformatf("LAUNCH of slot %0d refused: %s", slot, desc_text(d)));
endtask

task automatic send_packet(int slot, desc_t d, int mode, int gap);
  /* verilator no_inline_task */
  job_t j;
  launch_checked(slot, d);
  j = make_job(slot, slot_desc[slot]);
  j.mode = 3'(mode);
  j.gap = gap;
  send_job(j);
endtask

// Valid never depends on ready: with dec_ready held low from the request on, the first beat
// must still be offered. The rest of the read-out then runs at ready_pct.
task automatic readout_unready_start(int slot, int ready_pct);
  /* verilator no_inline_task */
  int waited;
  request_readout(slot, 0);
  waited = 0;
  while (!(ro_active && ro_slot == slot) && waited < 2000) begin
    @(negedge clk);
    waited++;
  end
  if (!ro_active)
    stall($sformatf("read-out request for slot %0d never accepted", slot));
  waited = 0;
  while (!dec_valid && waited < FIRST_BEAT_LIMIT) begin
    @(negedge clk);
    waited++;
  end
  if (!dec_valid)
    fail($sformatf("slot %0d: no read-out beat offered within %0d cycles while dec_ready is low", slot, FIRST_BEAT_LIMIT));
  ro_ready_pct = ready_pct;
  wait_readouts();
endtask

task automatic readout_bursts(int slot, int low_max, int high_max);
  /* verilator no_inline_task */
  burst_low_max = low_max;
  burst_high_max = high_max;
  burst_left = 0;
  burst_low = 1'b0;
  burst_on = 1'b1;
  readout_now(slot, 100);
  burst_on = 1'b0;
endtask

// 1. clears whose lane lengths take the spill term, with both neighbouring buffers read back
task automatic test_clear_range();
  /* verilator no_inline_task */
  desc_t fill;
  desc_t d;
  int words;
  int base;
  int region;

  for (int spill = 0; spill < 4; spill++)
    for (int lane = 0; lane < 4; lane++) begin
      words = 8 + (spill + 1) % 4;
      region = 48 * (4 * spill + lane);
      base = region + 12 + lane;
      fill = make_desc(40, 0, 192, 192, 0, 1'b1, 1'b1, 0, base - 12);
      send_packet(0, fill, LLR_LARGE, 0);
      fill = make_desc(40, 0, 192, 192, 0, 1'b1, 1'b1, 0, base + words);
      send_packet(1, fill, LLR_LARGE, 0);
      d = make_desc(40, urand(0, 7), urand(1, 40), 16 * words - urand(0, 15), urand(0, 3), 1'b1, 1'b1, urand(0, 3), base);
      send_packet(2, d, LLR_RANDOM, 0);
      wait_jobs_sent();
      wait_all_idle();
      readout_now(0, 100);
      readout_now(1, 100);
      readout_now(2, 100);
    end
endtask

// 2. read-out fetch order and back-pressure, beside combining in the same lanes
task automatic test_readout_pressure();
  /* verilator no_inline_task */
  desc_t d;
  desc_t other;
  job_t j;
  int fetch_sizes [6];
  int sizes [3];

  // invalid descriptor: the empty beat must come without dec_ready
  readout_unready_start(7, 100);
  readout_unready_start(7, 30);

  // the workload block, whose read-out has a bound of its own
  d = make_desc(5184, 0, 15648, 15648, 0, 1'b1, 1'b1, 0, 2048 * 2);
  send_packet(0, d, LLR_LARGE, 0);
  wait_jobs_sent();
  wait_slot_idle(0);
  readout_now(0, 100);
  note($sformatf("K 5184 read-out took %0d cycles", ro_last_cycles));
  if (ro_last_cycles > 720)
    fail($sformatf("K 5184 read-out took %0d cycles, at most 720 allowed", ro_last_cycles));
  readout_unready_start(0, 100);
  readout_bursts(0, 6, 3);

  // Sizes whose columns reach new words on neighbouring rows, so that one issue port
  // often has words of two columns on their way at once. A clear and the updates of
  // another buffer meanwhile vary the lanes' read latency.
  fetch_sizes = '{1320, 1840, 1336, 808, 1312, 1352};
  foreach (fetch_sizes[i]) begin
    d = make_desc(fetch_sizes[i], 0, 3 * kpi_of(fetch_sizes[i]), 3 * kpi_of(fetch_sizes[i]), 0, 1'b1, 1'b1, 0,
                  1024 * i + urand(0, 3));
    send_packet(0, d, LLR_LARGE, 0);
    wait_jobs_sent();
    wait_slot_idle(0);
    for (int round = 0; round < 6; round++) begin
      other = make_desc(6144, 0, 6000, 18528, 1, 1'b1, 1'b1, 1, 8192 + 1024 * (round % 2));
      other.newtx = round % 3 != 2;
      launch_checked(1, other);
      j = make_job(1, slot_desc[1]);
      send_job(j);
      readout_now(0, 100);
      readout_bursts(0, 10, 5);
      readout_unready_start(0, 60);
      wait_jobs_sent();
      wait_slot_idle(1);
    end
  end

  // every column on a new word in the same row, and the largest block
  sizes = '{2016, 480, 6136};
  foreach (sizes[i]) begin
    d = make_desc(sizes[i], 0, 3 * kpi_of(sizes[i]), 3 * kpi_of(sizes[i]), 0, 1'b1, 1'b1, 0, 2048 * i);
    send_packet(0, d, LLR_LARGE, 0);
    wait_jobs_sent();
    wait_slot_idle(0);
    readout_unready_start(0, 40);
    readout_bursts(0, 40, 12);
    readout_bursts(0, 3, 6);
  end
endtask

// 3. every LTE block size read out once, from a cleared buffer with a few LLRs combined
task automatic test_readout_sizes();
  /* verilator no_inline_task */
  desc_t d;
  int k;
  int kpi;
  int size_index;

  for (size_index = 0; size_index < 188; size_index++) begin
    if (size_index < 60)
      k = 40 + 8 * size_index;
    else if (size_index < 92)
      k = 512 + 16 * (size_index - 59);
    else if (size_index < 124)
      k = 1024 + 32 * (size_index - 91);
    else
      k = 2048 + 64 * (size_index - 123);
    kpi = kpi_of(k);
    d = make_desc(k, urand(0, 7), urand(1, 64), urand(kpi, 3 * kpi), urand(0, 3), 1'b1, 1'b1, urand(0, 3),
                  2048 * (size_index % 8) + urand(0, 800));
    send_packet(size_index % 2, d, LLR_RANDOM, 0);
    wait_jobs_sent();
    wait_slot_idle(size_index % 2);
    readout_now(size_index % 2, 100);
  end
endtask

// A buffer written whole by one packet with E >= NCB, so that every value read back is random.
task automatic fill_buffer(int slot, int k, int ncb, int base);
  /* verilator no_inline_task */
  desc_t d;
  d = make_desc(k, urand(0, 7), ncb + urand(0, 64), ncb, urand(0, 3), 1'b1, 1'b1, urand(0, 3), base);
  send_packet(slot, d, LLR_RANDOM, 0);
  wait_jobs_sent();
  wait_slot_idle(slot);
endtask

// 4. rst_n cuts a read-out at a random beat, with words on their way and the move order part
// used, and a request held over the end of the reset reads another block from the start
task automatic test_readout_reset();
  /* verilator no_inline_task */
  int sizes [4];
  int beats;
  int cut;
  int from;
  int to;
  int aborted;
  int done;
  int released_at;

  sizes = '{1320, 480, 2016, 5184};
  foreach (sizes[i])
    fill_buffer(i, sizes[i], 3 * kpi_of(sizes[i]) - urand(0, 40), 2048 * i + urand(0, 3));
  wait_core_ready();

  for (int round = 0; round < 24; round++) begin
    from = urand(0, 3);
    to = (from + urand(1, 3)) % 4;
    beats = (sizes[from] + 4 + 7) / 8;
    // mostly in the first beats, where every issue port has words on their way
    cut = chance(60) ? urand(0, 12) : urand(13, beats - 6);
    request_readout(from, round % 3 == 0 ? 100 : 30 + 10 * (round % 7));
    while (!(ro_active && ro_slot == from && ro_beat >= cut))
      @(negedge clk);
    repeat (urand(0, 3))
      @(negedge clk);
    aborted = ro_aborted_count;
    done = ro_done_count;
    request_readout(to, 100);
    pulse_reset(1'b1, 1'b0, chance(50) ? 160.0 : 160.0 + 10.0 * urand(0, 20));
    released_at = cyc;
    if (ro_aborted_count != aborted + 1)
      fail($sformatf("read-out of slot %0d met by rst_n at beat %0d was not cut", from, cut));
    wait_readouts();
    if (ro_done_count != done + 1 || ro_slot != to)
      fail($sformatf("read-out of slot %0d requested over the reset did not run", to));
    note($sformatf("K %0d cut at beat %0d, K %0d accepted %0d cycles after rst_n rose and read out in %0d cycles",
                   sizes[from], cut, sizes[to], ro_accept_cyc - released_at, ro_last_cycles));
    if (to == 3 && ro_ready_pct >= 100 && ro_last_cycles > 720)
      fail($sformatf("K 5184 read-out after rst_n took %0d cycles, at most 720 allowed", ro_last_cycles));
    wait_core_ready();
    // the same block again, now from an idle read-out
    if (round % 4 == 3)
      readout_now(from, 100);
  end
endtask

// 5. Small R, so that the column words turn over every few rows: the walker meets entries whose
// previous word is still on its way, and takes words of the next row while other ports are
// still on the current one. Another slot combines meanwhile, which varies the lanes' read
// latency, and dec_ready stalls the beats.
task automatic test_readout_rows();
  /* verilator no_inline_task */
  desc_t other;
  job_t j;
  int sizes [$];
  int k;
  int kpi;
  int ncb;

  for (k = 40; k <= 200; k += 8)
    sizes.push_back(k);
  sizes.push_back(520);
  sizes.push_back(528);
  sizes.push_back(560);
  sizes.push_back(576);
  sizes.push_back(1320);

  foreach (sizes[i]) begin
    k = sizes[i];
    kpi = kpi_of(k);
    ncb = chance(70) ? 3 * kpi : urand(kpi, 3 * kpi);
    fill_buffer(0, k, ncb, urand(0, 4000));
    for (int round = 0; round < 3; round++) begin
      other = make_desc(1024, 0, urand(800, 2400), 3168, urand(0, 3), chance(50), 1'b1, 1, 8192 + urand(0, 2000));
      launch_checked(1, other);
      j = make_job(1, slot_desc[1]);
      j.gap = urand(0, 30);
      send_job(j);
      readout_now(0, 100);
      readout_bursts(0, 1 + round, 2 + 2 * round);
      readout_unready_start(0, 20 + 30 * round);
      readout_bursts(0, 6, 1);
      wait_jobs_sent();
      wait_slot_idle(1);
    end
  end

  // the bound of a K = 5,184 block holds for every base lane and parity span
  for (int lane = 0; lane < 4; lane++) begin
    ncb = lane % 2 == 0 ? 15648 : 5216 + urand(0, 10000);
    fill_buffer(0, 5184, ncb, 2048 * lane + lane);
    readout_now(0, 100);
    note($sformatf("K 5184 NCB %0d base lane %0d read out in %0d cycles", ncb, lane, ro_last_cycles));
    if (ro_last_cycles > 720)
      fail($sformatf("K 5184 read-out took %0d cycles, at most 720 allowed", ro_last_cycles));
  end

  readout_schedule();
endtask

// 5a. Read-out schedule. In an idle core with dec_ready held high, the cycles from the accepted
// request to the last beat depend only on the block and on the fetch's lane rotation, which
// turns every cycle from the reset. The bench counts that phase as the accepted request's cycle
// since the power-up reset, modulo 4. The counts below are those of the RTL as built, so that
// a change in the fetch order that moves no data still shows. A change of the read-out's
// scheduling must measure them again.
int schedule_k [6] = '{256, 264, 512, 336, 344, 576};
int schedule_span [6] = '{1, 1, 1, 3, 3, 3};
int schedule_cycles [6][4] = '{'{59, 57, 57, 57}, '{63, 61, 61, 61}, '{89, 89, 89, 89},
                               '{79, 80, 81, 82}, '{75, 75, 77, 76}, '{103, 102, 102, 103}};

task automatic readout_schedule();
  /* verilator no_inline_task */
  bit seen [4];
  int k;
  int ncb;
  int phase;
  int reads;
  int phases;

  if (reset_count != 0) begin
    fail("read-out schedule: the phase count holds only after the power-up reset");
    return;
  end
  foreach (schedule_k[i]) begin
    k = schedule_k[i];
    // NCB = Kpi reads no parity word, so the systematic words alone set the pace
    ncb = schedule_span[i] * kpi_of(k);
    fill_buffer(0, k, ncb, urand(0, 12000));
    seen = '{0, 0, 0, 0};
    phases = 0;
    for (reads = 0; reads < 32 && phases < 4; reads++) begin
      idle_cycles(urand(0, 7));
      readout_now(0, 100);
      phase = (ro_accept_cyc - reset_release_cyc) % 4;
      if (!seen[phase])
        phases++;
      seen[phase] = 1'b1;
      if (ro_last_cycles != schedule_cycles[i][phase])
        fail($sformatf("K %0d NCB %0d read out in %0d cycles at rotation phase %0d, the schedule gives %0d",
                       k, ncb, ro_last_cycles, phase, schedule_cycles[i][phase]));
    end
    note($sformatf("schedule K %0d NCB %0d: %0d read-outs, %0d of 4 phases", k, ncb, reads, phases));
  end
endtask

// LTE turbo code block size i, TS 36.212 table 5.1.3-3
function automatic int block_size(int i);
  /* verilator no_inline_task */
  if (i < 60)
    return 40 + 8 * i;
  if (i < 92)
    return 512 + 16 * (i - 59);
  if (i < 124)
    return 1024 + 32 * (i - 91);
  return 2048 + 64 * (i - 123);
endfunction

task automatic idle_cycles(int n);
  /* verilator no_inline_task */
  repeat (n) @(negedge clk);
endtask

// Read-out rate bound: from the first beat to the last, at most 720 cycles for every 649
// beats, the ratio of the K = 5,184 limit
function automatic bit rate_met(int after_first, int beats);
  /* verilator no_inline_task */
  return after_first * 649 <= beats * 720;
endfunction

task automatic rate_sequence(int k, int pass);
  /* verilator no_inline_task */
  readout_figure_t figure;
  int beats;
  int cls;
  if (seq_slot.size() == 0)
    return;
  beats = (k + 4 + 7) / 8;
  readout_figures.delete();
  ro_overlap_request = 1'b1;
  foreach (seq_slot[i])
    request_readout(seq_slot[i], seq_pct[i]);
  wait_readouts();
  ro_overlap_request = 1'b0;
  // the beat monitor records at the edge after the sink has seen the last beat
  idle_cycles(2);
  if (readout_figures.size() != seq_slot.size()) begin
    fail($sformatf("K %0d: %0d read-outs recorded for %0d requests", k, readout_figures.size(), seq_slot.size()));
    seq_slot.delete();
    seq_pct.delete();
    seq_lead.delete();
    return;
  end
  foreach (seq_slot[i]) begin
    if (seq_slot[i] == RATE_OTHER_SLOT)
      continue;
    figure = readout_figures[i];
    cls = rate_slot_class[seq_slot[i]];
    rate_reads = rate_reads + 1;
    $display("RATE K %0d BASE %0d class %0d pass %0d beats %0d after_first %0d cycles %0d lead %s",
             k, rate_slot_base[seq_slot[i]], cls, pass, figure.beats, figure.after_first, figure.cycles, seq_lead[i]);
    if (figure.beats != beats)
      fail($sformatf("K %0d read-out has %0d beats, expected %0d", k, figure.beats, beats));
    if (figure.after_first > rate_class_worst[cls])
      rate_class_worst[cls] = figure.after_first;
    if (figure.after_first < rate_best)
      rate_best = figure.after_first;
    if (figure.cycles > rate_worst_cycles)
      rate_worst_cycles = figure.cycles;
    if (figure.after_first > rate_worst) begin
      rate_worst = figure.after_first;
      rate_worst_at = $sformatf("BASE %0d, %s", rate_slot_base[seq_slot[i]], seq_lead[i]);
    end
  end
  seq_slot.delete();
  seq_pct.delete();
  seq_lead.delete();
endtask

// One size at 16 + randoms placements, each read out passes times with dec_ready held high.
// Seven buffers at a time sit in slots 0 to 6, one to each 2,048-word region, and the first
// `whole` of them are written whole, the rest cleared by a short new transmission. Before
// each measured read-out comes an idle gap of 0 to 12 cycles, the read-out before it back to
// back, or a read-out of another block (slot 7) under random dec_ready, so that the read-out
// path starts from a different state and lane rotation each time.
task automatic rate_size(int k, int randoms, int passes, int whole);
  /* verilator no_inline_task */
  desc_t d;
  desc_t other;
  int kpi;
  int ncb;
  int words;
  int beats;
  int total;
  int residues [16];
  int members [$];
  int region_turn;
  int swap;
  int j;
  int slot;
  int region;
  int base;
  int cls;
  int gap;
  int pct;
  int other_kpi;
  int other_ncb;
  string lead;

  kpi = kpi_of(k);
  ncb = 3 * kpi;
  words = (ncb + 15) / 16;
  beats = (k + 4 + 7) / 8;
  total = 16 + randoms;
  for (int r = 0; r < 16; r++)
    residues[r] = r;
  for (int r = 15; r > 0; r--) begin
    j = urand(0, r);
    swap = residues[r];
    residues[r] = residues[j];
    residues[j] = swap;
  end
  for (int c = 0; c < RATE_CLASSES; c++)
    rate_class_worst[c] = -1;
  rate_worst = -1;
  rate_best = 1 << 30;
  rate_worst_cycles = 0;
  rate_worst_at = "";
  region_turn = urand(0, 6);

  for (int first = 0; first < total; first += 7) begin
    // the group's buffers and the other block
    members.delete();
    for (int p = first; p < total && p < first + 7; p++) begin
      slot = p - first;
      region = 2048 * ((slot + region_turn) % 7);
      if (p < 16) begin
        cls = residues[p];
        base = region + 16 * urand(0, (2048 - words - 16) / 16) + cls;
      end else begin
        cls = p;
        base = region + urand(0, 2048 - words);
      end
      if (p < whole)
        d = make_desc(k, 0, ncb + urand(0, 64), ncb, urand(0, 3), 1'b1, 1'b1, urand(0, 3), base);
      else
        d = make_desc(k, 0, urand(8, 256), ncb, urand(0, 3), 1'b1, 1'b1, urand(0, 3), base);
      send_packet(slot, d, LLR_RANDOM, 0);
      rate_slot_class[slot] = cls;
      rate_slot_base[slot] = base;
      members.push_back(slot);
    end
    rate_other_k = block_size(urand(0, 187));
    other_kpi = kpi_of(rate_other_k);
    other_ncb = urand(other_kpi, 3 * other_kpi);
    other = make_desc(rate_other_k, urand(0, 7), urand(8, 256), other_ncb, urand(0, 3), 1'b1, 1'b1, urand(0, 3),
                      2048 * 7 + urand(0, 2048 - (other_ncb + 15) / 16));
    send_packet(RATE_OTHER_SLOT, other, LLR_RANDOM, 0);
    wait_jobs_sent();
    wait_all_idle();

    for (int pass = 0; pass < passes; pass++) begin
      for (int i = members.size() - 1; i > 0; i--) begin
        j = urand(0, i);
        swap = members[i];
        members[i] = members[j];
        members[j] = swap;
      end
      foreach (members[i]) begin
        if (i == 0 || chance(40)) begin
          rate_sequence(k, pass);
          gap = urand(0, 12);
          idle_cycles(gap);
          lead = $sformatf("gap %0d", gap);
        end else
          lead = "back to back";
        if (chance(40)) begin
          pct = chance(30) ? 100 : urand(30, 99);
          seq_slot.push_back(RATE_OTHER_SLOT);
          seq_pct.push_back(pct);
          seq_lead.push_back("");
          lead = $sformatf("%s, behind K %0d at %0d%% ready", lead, rate_other_k, pct);
        end
        seq_slot.push_back(members[i]);
        seq_pct.push_back(100);
        seq_lead.push_back(lead);
      end
      rate_sequence(k, pass);
    end
  end

  for (int c = 0; c < total; c++)
    if (!rate_met(rate_class_worst[c], beats))
      rate_class_over[c]++;
  $display("FIGURE readout_k%0d_beats %0d", k, beats);
  $display("FIGURE readout_k%0d_worst %0d", k, rate_worst);
  $display("FIGURE readout_k%0d_best %0d", k, rate_best);
  $display("FIGURE readout_k%0d_cycles %0d", k, rate_worst_cycles);
  if (!rate_met(rate_worst, beats))
    fail($sformatf("K %0d (R %0d) read-out took up to %0d cycles after its first beat for %0d beats (%s), more than %0d x 720 / 649; best %0d",
                   k, rows_of(k), rate_worst, beats, rate_worst_at, beats, rate_best));
endtask

// 6. Read-out rate of a set of sizes at every BASE mod 16 and two random BASEs, the first
// seven buffers of each size written whole. With R a multiple of 8 every column changes word
// on the same row; R = 193 and 163 are the largest blocks, and the others stand for R odd,
// R = 2 mod 4 and R = 4 mod 8.
task automatic test_readout_rate();
  /* verilator no_inline_task */
  int sizes [10];
  int k;
  int beats;
  int limit;
  sizes = '{2016, 5184, 6144, 1024, 4096, 480, 2048, 3072, 1536, 200};
  foreach (sizes[i]) begin
    k = sizes[i];
    beats = (k + 4 + 7) / 8;
    rate_size(k, 2, 1, 7);
    $display("FIGURE readout_rate_k%0d_cycles %0d", k, rate_worst_cycles);
    if (k == 2016) begin
      // a sustained beat a cycle with a short start
      limit = (11 * beats) / 10 + 40;
      if (rate_worst_cycles > limit)
        fail($sformatf("K 2016 (R 64) read-out took up to %0d cycles for %0d beats, more than 1.1 x beats + 40 = %0d",
                       rate_worst_cycles, beats, limit));
    end
  end
  note($sformatf("%0d measured read-outs", rate_reads));
endtask

// 6a. Every LTE block size at every BASE mod 16 and at +rate_random random BASEs (4), each
// buffer cleared by a short new transmission (NCB = 3 Kpi, so every parity word is read) and
// read out +rate_passes times (2), each held to the rate bound at its worst
task automatic test_readout_rate_all();
  /* verilator no_inline_task */
  int k;
  int randoms;
  int passes;
  int over;
  int fewest;
  int most;
  randoms = 4;
  passes = 2;
  if ($value$plusargs("rate_random=%d", randoms))
    ;
  if ($value$plusargs("rate_passes=%d", passes))
    ;
  if (randoms < 0 || randoms > RATE_CLASSES - 16 || passes < 1) begin
    fail($sformatf("+rate_random=%0d +rate_passes=%0d out of range", randoms, passes));
    return;
  end
  over = 0;
  for (int size_index = 0; size_index < 188; size_index++) begin
    k = block_size(size_index);
    rate_size(k, randoms, passes, 0);
    if (!rate_met(rate_worst, (k + 4 + 7) / 8))
      over++;
  end
  fewest = 188;
  most = 0;
  for (int c = 0; c < 16 + randoms; c++) begin
    if (rate_class_over[c] < fewest)
      fewest = rate_class_over[c];
    if (rate_class_over[c] > most)
      most = rate_class_over[c];
  end
  note($sformatf("%0d measured read-outs, %0d of 188 sizes over the rate bound at some placement, %0d to %0d at one",
                 rate_reads, over, fewest, most));
  $display("FIGURE readout_rate_sizes_over %0d", over);
  $display("FIGURE readout_rate_sizes_over_fewest %0d", fewest);
  $display("FIGURE readout_rate_sizes_over_most %0d", most);
endtask

// 7. Back-to-back packets with different shifts, three ways. On small buffers with the most
// fillers that K allows the walk of the second packet starts while the last sub-beat of the
// first is still in the router. When the first packet carries its E LLRs without llr_last, the second packet's
// first beat ends it and binds a few cycles later. A short first packet behind its own clear of a
// large buffer leaves its updates queued in the lanes and strip queues while the second packet
// binds and the router takes the new shift, so a shift kept in the router for the lanes rather
// than carried with each update would rescale them with the second packet's shift.
task automatic test_shift_inflight();
  /* verilator no_inline_task */
  desc_t d0;
  desc_t d1;
  job_t j;
  int shifts [4][2];
  int kind;
  int k;
  int kpi;
  int binds_before;
  binds_before = 0;
  shifts = '{'{0, 2}, '{2, 0}, '{1, 3}, '{3, 1}};
  for (int pair = 0; pair < 36; pair++) begin
    kind = pair % 3;
    k = chance(50) ? 40 : 64;
    kpi = kpi_of(k);
    d0 = make_desc(k, filler_limit(k) - urand(1, 4), urand(9, 64), urand(kpi, 3 * kpi), urand(0, 3), 1'b1, 1'b1,
                   shifts[(pair / 3) % 4][0], 2048 * 0 + 16 * (pair % 8));
    d0.newtx = pair < 12 || chance(30);
    if (kind == 2) begin
      // E for which some lane gets five or six updates, more than its queue and pin flops hold,
      // but not so many that the router's front stalls until the clear ends
      d0 = make_desc(5184, 0, 0, 15648, urand(0, 3), 1'b1, 1'b1, shifts[(pair / 3) % 4][0], 2048 * 2 + urand(0, 3));
      d0.e = 17'(d0.rv < 2 ? urand(80, 128) : urand(144, 192));
    end
    d1 = make_desc(k, filler_limit(k) - urand(1, 4), urand(9, 64), urand(kpi_of(k), 3 * kpi_of(k)), urand(0, 3), 1'b1, chance(50),
                   shifts[(pair / 3) % 4][1], 2048 * 1 + 16 * (pair % 8) + urand(0, 3));
    // later pairs add onto what the earlier ones left
    d1.newtx = pair < 12 || chance(30);
    launch_checked(0, d0);
    launch_checked(1, d1);
    j = make_job(0, slot_desc[0]);
    j.mode = 3'(pair % 4 == 3 ? LLR_RANDOM : LLR_SMALL);
    j.no_last = kind == 1;
    send_job(j);
    j = make_job(1, slot_desc[1]);
    j.mode = 3'(pair % 4 == 1 ? LLR_RANDOM : LLR_SMALL);
    send_job(j);
    wait_jobs_sent();
    wait_all_idle();
    if (slot_done[0] != 1'b1 || slot_error[0] != (kind == 1))
      fail($sformatf("pair %0d: slot 0 ended with DONE %0d ERROR %0d", pair, slot_done[0], slot_error[0]));
    if (monitors_built && binds_inflight != binds_before)
      note($sformatf("pair %0d (%s, E %0d, shifts %0d then %0d): second packet bound with updates of the first in the router",
                     pair, kind == 0 ? "last beat" : kind == 1 ? "cut" : "behind a clear", d0.e, d0.shift, d1.shift));
    binds_before = binds_inflight;
    readout_now(0, 100);
    readout_now(1, 100);
  end
  if (monitors_built) begin
    note($sformatf("%0d walk starts, %0d with updates of the packet before still in the router", walk_starts,
                   walk_starts_inflight));
    note($sformatf("%0d binds, %0d with updates of the packet before still in the router (at most %0d)", binds,
                   binds_inflight, inflight_updates_max));
    $display("FIGURE shift_inflight_starts %0d", walk_starts_inflight);
    $display("FIGURE shift_inflight_binds %0d", binds_inflight);
    if (walk_starts_inflight == 0 || binds_inflight == 0)
      fail("no walk start or bind met updates of the packet before in the router");
  end
endtask

// Saved model state of one buffer, so that a reset's forget can be undone where the bench
// knows better: after rst_n each soft value holds a prefix of its updates.
bit [3:0]  keep_val [$];
bit        keep_known [$];
bit [15:0] keep_hist [$];
int        keep_epoch [$];

function automatic void model_save(desc_t d);
  /* verilator no_inline_task */
  int g;
  keep_val.delete();
  keep_known.delete();
  keep_hist.delete();
  keep_epoch.delete();
  for (int w = 0; w < buffer_words(d); w++)
    for (int s = 0; s < 16; s++) begin
      g = (((int'(d.base) + w) & 16383) << 4) | s;
      keep_val.push_back(mem_val[g]);
      keep_known.push_back(mem_known[g]);
      keep_hist.push_back(mem_hist[g]);
      keep_epoch.push_back(mem_epoch[g]);
    end
endfunction

function automatic void model_restore(desc_t d);
  /* verilator no_inline_task */
  int g;
  int i;
  i = 0;
  for (int w = 0; w < buffer_words(d); w++)
    for (int s = 0; s < 16; s++) begin
      g = (((int'(d.base) + w) & 16383) << 4) | s;
      mem_val[g] = keep_val[i];
      mem_known[g] = keep_known[i];
      mem_hist[g] = keep_hist[i];
      mem_epoch[g] = keep_epoch[i];
      i++;
    end
endfunction

// 8. rst_n falls at eight phases against the clk edge, including 10 ps before and after it,
// while a retransmission streams and writes are in the merge stage. Data written before the
// reset, in the cut buffer, in the buffers on both sides and in the lowest rows, must read back;
// every value of the cut buffer must be one that it held during the packet.
task automatic test_reset_sram();
  /* verilator no_inline_task */
  desc_t below;
  desc_t above;
  desc_t low;
  desc_t cut;
  desc_t d;
  job_t j;
  real phases [8];
  real delay;
  int words;
  int at_beat;
  int writes_before;
  int rounds;

  // offsets of the fall from the next rising edge, in clk periods
  phases = '{-0.001, 0.001, -0.25, 0.25, -0.05, 0.45, -0.45, 0.05};
  words = (3168 + 15) / 16;
  below = make_desc(1024, 0, 3200, 3168, 0, 1'b1, 1'b1, 1, 4096);
  cut = make_desc(1024, 0, 3200, 3168, 0, 1'b1, 1'b1, 1, 4096 + words);
  above = make_desc(1024, 0, 3200, 3168, 0, 1'b1, 1'b1, 1, 4096 + 2 * words);
  // rows 0 to 12 of every bank, where address flops cleared too early would write
  low = make_desc(1024, 0, 3200, 3168, 0, 1'b1, 1'b1, 1, 0);
  send_packet(4, low, LLR_RANDOM, 0);
  send_packet(2, below, LLR_RANDOM, 0);
  send_packet(1, cut, LLR_RANDOM, 0);
  send_packet(3, above, LLR_RANDOM, 0);
  wait_jobs_sent();
  wait_all_idle();
  rounds = 0;
  for (int round = 0; round < 16; round++) begin
    // a retransmission of the cut buffer, cut at a random beat
    hist_epoch++;
    hist_on = 1'b1;
    d = cut;
    d.newtx = 1'b0;
    d.rv = 2'(urand(0, 3));
    d.shift = 2'(urand(0, 3));
    d.e = 17'(urand(3000, 6000));
    launch_checked(1, d);
    j = make_job(1, slot_desc[1]);
    j.mode = 3'(round % 2 == 0 ? LLR_RANDOM : LLR_LARGE);
    send_job(j);
    at_beat = urand(30, 320);
    while (!(drv_active && dj.id == j.id && drv_beat >= at_beat))
      @(negedge clk);
    delay = (0.5 + phases[round % 8]) * clk_period;
    #(delay);
    writes_before = sram_writes_after_fall;
    model_save(slot_desc[1]);
    pulse_reset(1'b1, 1'b0, round < 8 ? 160.0 : 160.0 + 10.0 * urand(1, 30));
    rounds++;
    while (!rst_n)
      @(negedge clk);
    wait_core_ready();
    // by now the bench has forgotten the cut buffer twice, at the fall and in the LLR source
    model_restore(slot_desc[1]);
    if (!slot_error[1] || slot_done[1])
      fail($sformatf("round %0d: slot cut by rst_n not ended with ERROR alone", round));
    note($sformatf("round %0d: rst_n fell %0.3f clk periods from an edge at beat %0d, %0d SRAM writes after the fall",
                   round, phases[round % 8], at_beat, sram_writes_after_fall - writes_before));
    readout_now(1, 100);
    hist_on = 1'b0;
    readout_now(2, 100);
    readout_now(3, urand(60, 100));
    readout_now(4, 100);
    // rewrite the cut buffer whole; its launch also lets the rest of the cut packet drain
    d = cut;
    d.e = 17'(3168 + urand(0, 200));
    d.shift = 2'(urand(0, 3));
    send_packet(1, d, LLR_RANDOM, 0);
    wait_jobs_sent();
    wait_all_idle();
  end
  readout_now(1, 100);
  if (!monitors_built)
    note("SRAM pins not watched in this build");
  if (monitors_built) begin
    note($sformatf("SRAM pins: %0d writes checked, %0d at the first two edges after a fall, %0d blocked edges, %0d falls",
                   sram_writes, sram_writes_after_fall, sram_blocked_edges, sram_fall_points));
    $display("FIGURE reset_sram_writes_after_fall %0d", sram_writes_after_fall);
    if (sram_writes_after_fall == 0)
      fail("no SRAM write met the fall of rst_n");
    if (sram_fall_points != rounds)
      fail($sformatf("%0d falls of rst_n seen at the SRAM monitor, %0d made", sram_fall_points, rounds));
  end
endtask

// A packet of slot 0 and a queued launch of slot 1 with its packet behind
task automatic start_pair(output job_t first, output job_t second, input int first_e);
  /* verilator no_inline_task */
  desc_t d;
  int k;
  k = block_size(urand(20, 60));
  d = make_desc(k, 0, first_e, 2 * kpi_of(k), urand(0, 3), 1'b1, 1'b1, urand(0, 3), 2048 * 0 + urand(0, 400));
  launch_checked(0, d);
  first = make_job(0, slot_desc[0]);
  send_job(first);
  k = block_size(urand(0, 40));
  d = make_desc(k, urand(0, 7), urand(100, 600), 0, urand(0, 3), 1'b1, 1'b1, urand(0, 3), 2048 * 1 + urand(0, 400));
  d.ncb = 15'(kpi_of(k) * 2);
  write_desc(1, d);
  second = make_job(1, mirror_desc(1));
  second.mode = 3'(urand(0, 3));
  send_job(second);
endtask

// After presetn alone: registers cleared, packets that had started read back through copies of
// their descriptors, and a packet on its own slot runs
task automatic after_presetn(job_t first, job_t second);
  /* verilator no_inline_task */
  desc_t dy;
  wait_jobs_sent();
  wait_core_ready();
  check_desc_regs(urand(0, 7));
  if (job_first_cyc.exists(first.id)) begin
    write_desc(6, first.d);
    readout_now(6, 100);
  end
  if (job_first_cyc.exists(second.id)) begin
    write_desc(7, second.d);
    readout_now(7, 100);
  end
  dy = make_desc(block_size(urand(0, 30)), urand(0, 5), urand(60, 300), 0, urand(0, 3), 1'b1, 1'b1, urand(0, 3), 2048 * 6);
  dy.ncb = 15'(kpi_of(int'(dy.k)) + urand(0, 40));
  send_packet(5, dy, LLR_RANDOM, 10);
  wait_jobs_sent();
  wait_all_idle();
  readout_now(5, urand(50, 100));
endtask

// 9. presetn alone in each cycle of a launch handshake while the core combines another packet,
// and rst_n alone in each phase of an APB transfer. Every reset here falls a little off the clock
// edges: Verilator 5.046 was seen to drop a clk edge when a bench process woke at the very instant
// of one and drove presetn.
task automatic test_reset_cross();
  /* verilator no_inline_task */
  job_t first;
  job_t second;
  bit err;
  bit completed;
  bit [31:0] s;
  bit [31:0] data;
  int points;
  int resets_before;
  real phase;
  desc_t d;
  int kind;

  // the launch of slot 1 crosses and waits while slot 0 streams; presetn from its access edge on
  points = 0;
  for (int offset = 0; offset <= 24; offset++) begin
    start_pair(first, second, urand(3000, 3600));
    while (!(drv_active && dj.id == first.id && drv_beat >= 40))
      @(negedge clk);
    resets_before = reset_count;
    fork
      begin
        @(posedge pclk);
        #(0.75 * pclk_period + offset * clk_period + 0.1 * clk_period * (offset % 10) + 0.03 * clk_period);
        pulse_reset(1'b0, 1'b1, 160.0);
      end
    join_none
    launch(1, EXPECT_ANY, err);
    if (!err && reset_count != resets_before) begin
      model_forget(slot_desc[1]);
      slot_state[1] = S_IDLE;
    end
    while (reset_count == resets_before)
      @(negedge clk);
    while (!presetn)
      @(negedge clk);
    after_presetn(first, second);
    points++;
  end

  // the same against the end of the first packet, where the waiting launch is set up and taken
  for (int offset = 0; offset <= 40; offset++) begin
    start_pair(first, second, urand(800, 1200));
    launch(1, EXPECT_OK, err);
    while (!(drv_active && dj.id == first.id && drv_beat >= drv_beats - 8))
      @(negedge clk);
    #(offset * clk_period + 0.1 * clk_period * (offset % 10) + 0.03 * clk_period);
    pulse_reset(1'b0, 1'b1, 160.0);
    note($sformatf("presetn at offset %0d from beat -8: second packet %s", offset,
                   job_first_cyc.exists(second.id) ? "started" : "not started"));
    after_presetn(first, second);
    points++;
  end
  note($sformatf("%0d presetn points around launch handshakes", points));

  // rst_n from half a pclk before a transfer's setup phase to after its completion
  d = make_desc(512, 0, 700, 1632, 0, 1'b1, 1'b1, 1, 2048 * 6);
  write_desc(6, d);
  points = 0;
  for (int step = 0; step < 96; step++) begin
    kind = step % 4;
    phase = (0.51 + 0.125 * (step / 4)) * pclk_period;
    if (kind == 3) begin
      // a DONE flag to clear
      send_packet(4, make_desc(40, 0, 50, 64, 0, 1'b1, 1'b1, 0, 2048 * 7), LLR_SMALL, 0);
      wait_jobs_sent();
      wait_slot_idle(4);
    end
    @(negedge pclk);
    fork
      begin
        #(phase);
        pulse_reset(1'b1, 1'b0, 160.0 + 5.0 * (step % 5));
      end
    join_none
    resets_before = reset_count;
    case (kind)
      0: apb_transfer(1'b0, ADDR_STATUS, 32'd0, 4'h0, 1'b0, data, err, completed);
      1: begin
        data = 32'(urand(1, 100000));
        apb_transfer(1'b1, slot_addr(6, REG_E), data, 4'hF, 1'b0, s, err, completed);
        if (completed && !err)
          mirror[6][REG_E] = data & field_mask[REG_E];
      end
      2: begin
        apb_transfer(1'b1, ADDR_LAUNCH, 32'd6, 4'hF, 1'b0, s, err, completed);
        if (completed && !err) begin
          slot_desc[6] = mirror_desc(6);
          slot_done[6] = 1'b0;
          slot_error[6] = 1'b0;
          slot_expect_error[6] = 1'b0;
          // the core reset discards the launch, before or after the write
          if (reset_count != resets_before) begin
            slot_state[6] = S_IDLE;
            slot_error[6] = 1'b1;
          end else
            slot_state[6] = S_QUEUED;
        end
      end
      default: begin
        apb_transfer(1'b1, ADDR_CLEAR, 32'h0000_1010, 4'hF, 1'b0, s, err, completed);
        slot_done[4] = 1'b0;
        slot_error[4] = 1'b0;
      end
    endcase
    if (!completed)
      fail($sformatf("APB transfer of kind %0d met by rst_n at %0.2f ns did not complete", kind, phase));
    while (reset_count == resets_before)
      @(negedge clk);
    while (!rst_n)
      @(negedge clk);
    wait_core_ready();
    read_status(1'b1, s);
    if (kind == 1)
      check_desc_regs(6);
    if (kind == 2 && (s[6] || !s[22] && slot_error[6]))
      fail($sformatf("LAUNCH met by rst_n: slot 6 BUSY %0d ERROR %0d", s[6], s[22]));
    if (step % 12 == 11) begin
      write_desc(6, d);
      send_packet(6, d, LLR_RANDOM, 0);
      wait_jobs_sent();
      wait_slot_idle(6);
      readout_now(6, 100);
    end
    points++;
  end
  note($sformatf("%0d rst_n points around APB transfers", points));
endtask

// 10. rst_n after beat 1,000 of a packet while the demapper carries on; packets 1 and 2 of the
// same E follow under slots 1 and 2
task automatic test_reset_stream();
  /* verilator no_inline_task */
  desc_t d [3];
  job_t j [3];
  int released_at;
  for (int round = 0; round < 2; round++) begin
    for (int i = 0; i < 3; i++)
      d[i] = make_desc(5184, 0, 12000, 15648, urand(0, 3), 1'b1, 1'b1, urand(0, 3), 2048 * (2 * i) + urand(0, 50));
    launch_checked(0, d[0]);
    j[0] = make_job(0, slot_desc[0]);
    j[0].gap = round == 0 ? 0 : 20;
    send_job(j[0]);
    while (!(drv_active && dj.id == j[0].id && drv_beat >= 1000))
      @(negedge clk);
    pulse_reset(1'b1, 1'b0, 160.0 + 100.0 * round);
    released_at = cyc;
    wait_core_ready();
    if (!slot_error[0] || slot_done[0])
      fail("slot 0 cut by rst_n not ended with ERROR alone");
    if (!drv_active || dj.id != j[0].id)
      fail("the demapper's cut packet is no longer on the port");
    launch_checked(1, d[1]);
    j[1] = make_job(1, slot_desc[1]);
    j[1].gap = j[0].gap;
    send_job(j[1]);
    idle_cycles(urand(0, 40));
    launch_checked(2, d[2]);
    j[2] = make_job(2, slot_desc[2]);
    j[2].gap = j[0].gap;
    send_job(j[2]);
    wait_jobs_sent();
    wait_slot_idle(1);
    wait_slot_idle(2);
    if (!job_last_cyc.exists(j[0].id) || job_last_cyc[j[0].id] < released_at)
      fail("the rest of the cut packet was not taken after the reset");
    for (int i = 1; i < 3; i++)
      if (!slot_done[i] || slot_error[i])
        fail($sformatf("slot %0d after the cut packet: DONE %0d ERROR %0d, expected 1 0", i, slot_done[i], slot_error[i]));
    note($sformatf("round %0d: rest of packet 0 taken up to cycle %0d, packet 1 from cycle %0d, packet 2 from cycle %0d",
                   round, job_last_cyc[j[0].id], job_first_cyc[j[1].id], job_first_cyc[j[2].id]));
    readout_now(1, 100);
    readout_now(2, 100);
  end
endtask

// 11. presetn alone while slot 0 combines, then slot 0 written and launched again at once; rst_n
// alone with several slots busy, each of which must end with ERROR and launch again
task automatic test_reset_slots();
  /* verilator no_inline_task */
  desc_t d;
  desc_t old_desc;
  desc_t fresh;
  job_t j;
  job_t jobs [$];
  bit err;
  bit [31:0] s;
  int polls;
  int refused;
  int count;
  int at_beat;
  bit streaming;
  bit relaunched;

  for (int offset = -30; offset <= 36; offset += 2) begin
    d = make_desc(1024, 0, 2000, 3168, urand(0, 3), 1'b1, 1'b1, urand(0, 3), 2048 * 2);
    launch_checked(0, d);
    old_desc = slot_desc[0];
    j = make_job(0, old_desc);
    send_job(j);
    while (!(drv_active && dj.id == j.id && drv_beat >= drv_beats - 31))
      @(negedge clk);
    #((offset + 31) * clk_period + 0.1 * clk_period * ((offset + 30) % 10) + 0.03 * clk_period);
    pulse_reset(1'b0, 1'b1, 160.0);
    // writes and launches of slot 0 as soon as presetn is gone, refused while the old packet arrives
    fresh = make_desc(1024, 0, urand(500, 1500), 3168, urand(0, 3), 1'b1, 1'b1, urand(0, 3),
                      offset % 4 == 0 ? 2048 * 2 : 2048 * 3);
    refused = 0;
    polls = 0;
    relaunched = 1'b0;
    do begin
      streaming = drv_active && dj.id == j.id;
      read_status(1'b1, s);
      if (s[24] && streaming)
        fail("CORE_READY set while the packet that presetn met still arrives");
      if (!s[24]) begin
        // a transfer that starts while the old packet still arrives completes long before the
        // core can report itself idle
        for (int index = 0; index < 6; index++) begin
          streaming = drv_active && dj.id == j.id;
          desc_write(0, index, reg_image(fresh, index), 4'hF, streaming ? EXPECT_ERR : EXPECT_ANY);
        end
        streaming = drv_active && dj.id == j.id;
        launch(0, streaming ? EXPECT_ERR : EXPECT_ANY, err);
        relaunched = !err;
        if (err)
          refused++;
      end
      polls++;
    end while (!s[24] && !relaunched && polls < 400);
    if (!s[24] && !relaunched)
      stall("CORE_READY never returns after presetn");
    if (!relaunched) begin
      write_desc(0, fresh);
      launch(0, EXPECT_OK, err);
    end
    // no packet yet: the old packet's completion must not end the new launch
    for (int i = 0; i < 12; i++)
      read_status(1'b1, s);
    if (slot_state[0] != S_QUEUED)
      fail("relaunched slot 0 left its queued state with no packet sent");
    j = make_job(0, slot_desc[0]);
    send_job(j);
    wait_jobs_sent();
    wait_slot_idle(0);
    if (!slot_done[0] || slot_error[0])
      fail($sformatf("relaunched slot 0 ended with DONE %0d ERROR %0d", slot_done[0], slot_error[0]));
    note($sformatf("presetn at offset %0d from the last beat: %0d refused polls before CORE_READY", offset, refused));
    readout_now(0, 100);
    if (fresh.base != old_desc.base) begin
      write_desc(7, old_desc);
      readout_now(7, 100);
    end
  end

  // rst_n with one packet streaming and more queued, or with the first packet just sent
  for (int round = 0; round < 8; round++) begin
    count = urand(3, 6);
    jobs.delete();
    for (int slot = 0; slot < count; slot++) begin
      d = make_desc(block_size(urand(10, 50)), 0, urand(300, 1200), 0, urand(0, 3), 1'b1, 1'b1, urand(0, 3),
                    2048 * slot + urand(0, 200));
      d.ncb = 15'(2 * kpi_of(int'(d.k)));
      launch_checked(slot, d);
      j = make_job(slot, slot_desc[slot]);
      jobs.push_back(j);
    end
    foreach (jobs[i])
      send_job(jobs[i]);
    if (round % 2 == 0) begin
      at_beat = urand(1, (int'(jobs[0].d.e) + 7) / 8 - 1);
      while (!(drv_active && dj.id == jobs[0].id && drv_beat >= at_beat))
        @(negedge clk);
    end else begin
      while (!job_last_cyc.exists(jobs[0].id))
        @(negedge clk);
      idle_cycles(urand(0, 6));
    end
    note($sformatf("round %0d: rst_n with slot states %0d %0d %0d %0d %0d %0d", round, slot_state[0], slot_state[1],
                   slot_state[2], slot_state[3], slot_state[4], slot_state[5]));
    pulse_reset(1'b1, 1'b0, 160.0 + 20.0 * urand(0, 10));
    wait_core_ready();
    read_status(1'b1, s);
    for (int slot = 0; slot < count; slot++)
      if (s[slot] || !(s[16 + slot] || s[8 + slot]))
        fail($sformatf("round %0d: slot %0d after rst_n: BUSY %0d DONE %0d ERROR %0d", round, slot, s[slot],
                       s[8 + slot], s[16 + slot]));
    // every slot launches again and completes
    for (int slot = 0; slot < count; slot++) begin
      d = make_desc(block_size(urand(0, 30)), 0, urand(100, 400), 0, urand(0, 3), 1'b1, 1'b1, urand(0, 3),
                    2048 * slot + 1024);
      d.ncb = 15'(kpi_of(int'(d.k)) + urand(0, 30));
      send_packet(slot, d, LLR_RANDOM, 0);
    end
    wait_jobs_sent();
    wait_all_idle();
    for (int slot = 0; slot < count; slot++)
      if (!slot_done[slot] || slot_error[slot])
        fail($sformatf("round %0d: slot %0d launched again ended with DONE %0d ERROR %0d", round, slot,
                       slot_done[slot], slot_error[slot]));
    readout_now(urand(0, count - 1), 100);
  end
endtask

// 12. A slot with FIRST clear is the next code block of the codeword. TS 36.211 scrambles the
// codeword's bits as one sequence and TS 36.212 places code block r from E_0 + ... + E_(r-1)
// on, so its first LLR takes c(E) of the slot before, whatever that packet carried. The model
// steps its sequence once for every LLR combined, so the bench moves it to c(E) itself between
// the two packets.
localparam int AFTER_SHORT = 0;
localparam int AFTER_CUT   = 1;
localparam int AFTER_LONG  = 2;
localparam int AFTER_EXACT = 3;
localparam int AFTER_SHORT_PARTIAL = 4;

function automatic string after_name(int kind);
  /* verilator no_inline_task */
  case (kind)
    AFTER_SHORT:         return "short";
    AFTER_CUT:           return "cut";
    AFTER_LONG:          return "long";
    AFTER_EXACT:         return "exact";
    default:             return "short_partial";
  endcase
endfunction

task automatic test_descramble_after(bit whole_only);
  /* verilator no_inline_task */
  desc_t d0;
  desc_t d1;
  desc_t d2;
  job_t j0;
  job_t j1;
  job_t j2;
  int sends [5];
  int waited;
  int polls;
  int errors_before;
  int wrong [3];
  int order [3];
  int wait_max [5];
  bit moved;
  bit taken;

  sends = '{200, 192, 320, 300, 203};
  order = '{1, 2, 0};
  wait_max = '{0, 0, 0, 0, 0};
  for (int round = 0; round < 4; round++)
    for (int kind = 0; kind < 5; kind++) begin
      if (whole_only && kind != AFTER_LONG && kind != AFTER_EXACT)
        continue;
      d0 = make_desc(40, 0, 300, 192, 0, 1'b1, 1'b1, 0, 0);
      d1 = make_desc(40, 0, 132, 192, 0, 1'b1, 1'b0, 0, 100);
      d2 = make_desc(40, 0, 132, 192, 0, 1'b1, 1'b0, 0, 200);
      launch_checked(0, d0);
      launch_checked(1, d1);
      launch_checked(2, d2);

      // packets back to back; slot 1's first beat ends a cut packet
      j0 = make_job(0, slot_desc[0]);
      j0.n_send = sends[kind];
      j0.no_last = kind == AFTER_CUT;
      j0.gap = round % 2 == 0 ? 0 : 25;
      j1 = make_job(1, slot_desc[1]);
      j1.mode = 3'(LLR_LARGE);
      j1.gap = j0.gap;
      j2 = make_job(2, slot_desc[2]);
      j2.mode = 3'(LLR_LARGE);
      j2.gap = j0.gap;
      send_job(j0);
      send_job(j1);
      send_job(j2);

      // The model's sequence moves to c(E) in the quarter cycle after the driver applied slot
      // 0's last beat, ahead of the edge at which it can present slot 1's first beat.
      moved = 1'b0;
      polls = 0;
      while (!moved && polls < 60000) begin
        @(negedge clk);
        #(clk_period / 4.0);
        if (drv_active && dj.id == j0.id && drv_acc && drv_beat == drv_beats - 1) begin
          gold_seed(slot_desc[0].cinit);
          repeat (int'(slot_desc[0].e)) gold_step();
          moved = 1'b1;
        end
        polls++;
      end
      if (!moved)
        stall($sformatf("%s packet of slot 0 never taken whole", after_name(kind)));

      // cycles in which slot 1's first beat is offered and llr_ready is low
      waited = 0;
      taken = 1'b0;
      polls = 0;
      while (!taken && polls < 60000) begin
        @(negedge clk);
        #(clk_period / 4.0);
        if (drv_active && dj.id == j1.id && drv_beat == 0 && llr_valid) begin
          if (llr_ready)
            taken = 1'b1;
          else
            waited++;
        end
        polls++;
      end
      if (!taken)
        stall($sformatf("first beat of slot 1 after a %s packet never taken", after_name(kind)));
      if (waited > wait_max[kind])
        wait_max[kind] = waited;

      wait_jobs_sent();
      wait_all_idle();
      if (!slot_done[0] || slot_error[0] != (kind != AFTER_EXACT))
        fail($sformatf("%s packet: slot 0 ended with DONE %0d ERROR %0d, expected 1 %0d", after_name(kind),
                       slot_done[0], slot_error[0], kind != AFTER_EXACT));
      for (int slot = 1; slot < 3; slot++)
        if (!slot_done[slot] || slot_error[slot])
          fail($sformatf("%s packet: slot %0d with FIRST clear ended with DONE %0d ERROR %0d, expected 1 0",
                         after_name(kind), slot, slot_done[slot], slot_error[slot]));

      // every stored value of slots 1 and 2 is one overwrite of +7 or -7
      foreach (order[i]) begin
        errors_before = errors;
        readout_now(order[i], 100);
        wrong[order[i]] = errors - errors_before;
      end
      if (wrong[1] != 0)
        fail($sformatf("%s packet of %0d LLRs: %0d of slot 1's 132 values differ from descrambling with c(%0d) on",
                       after_name(kind), sends[kind], wrong[1], slot_desc[0].e));
      if (wrong[2] != 0)
        fail($sformatf("%s packet of %0d LLRs: %0d of slot 2's 132 values differ from descrambling with c(%0d) on",
                       after_name(kind), sends[kind], wrong[2], slot_desc[0].e + slot_desc[1].e));
      note($sformatf("round %0d, %s packet of %0d LLRs: slot 1's first beat waited %0d cycles, values off: slot 0 %0d, slot 1 %0d, slot 2 %0d",
                     round, after_name(kind), sends[kind], waited, wrong[0], wrong[1], wrong[2]));
    end
  for (int kind = 0; kind < 5; kind++)
    if (!whole_only || kind == AFTER_LONG || kind == AFTER_EXACT)
      $display("FIGURE descramble_after_%s_wait %0d", after_name(kind), wait_max[kind]);
endtask

// 13. Small blocks through the whole path. For K of 40 to 104 with F = 0, the walk's runs of
// non-null positions are short, so one beat's LLRs land in two words of the buffer with gaps
// between them. NCB is Kpi, 2 Kpi, 3 Kpi and a random value between. Each (K, NCB) group puts
// RV 0 to 3 in slots 0 to 3 as new transmissions with E = NCB, which overwrite every non-null
// position, then sends two retransmissions of each slot at other RVs. Every slot is read out
// after each of its three packets. SHIFT is 1 to 3, so that the soft values spread over the
// whole range and a missed LLR rarely leaves the value it should have had.
task automatic test_small_blocks();
  /* verilator no_inline_task */
  desc_t d [4];
  int sizes [6];
  int k;
  int kpi;
  int ncb;
  int rv;
  int f;
  int errors_before;

  sizes = '{40, 48, 56, 64, 72, 104};
  foreach (sizes[i])
    for (int span = 1; span <= 4; span++) begin
      k = sizes[i];
      kpi = kpi_of(k);
      ncb = span < 4 ? span * kpi : urand(kpi + 1, 3 * kpi - 1);
      // filler bits leave longer gaps in the walk, so the LLRs of a beat reach further
      // into the second word of a sub-beat
      f = span == 1 ? 0 : urand(1, filler_limit(k) - 1);
      errors_before = errors;

      // new transmissions, RV 0 to 3
      for (int slot = 0; slot < 4; slot++) begin
        d[slot] = make_desc(k, f, ncb, ncb, slot, 1'b1, 1'b1, urand(1, 3), 2048 * slot + urand(0, 2000));
        send_packet(slot, d[slot], LLR_RANDOM, chance(25) ? urand(5, 30) : 0);
        small_packets++;
      end
      wait_jobs_sent();
      wait_all_idle();
      for (int slot = 0; slot < 4; slot++) begin
        if (!slot_done[slot] || slot_error[slot])
          fail($sformatf("slot %0d (%s) ended with DONE %0d ERROR %0d", slot, desc_text(slot_desc[slot]),
                         slot_done[slot], slot_error[slot]));
        readout_now(slot, chance(70) ? 100 : urand(40, 90));
        small_reads++;
      end

      // two retransmissions of each buffer at the other RVs, of any length
      for (int round = 1; round <= 2; round++) begin
        for (int slot = 0; slot < 4; slot++) begin
          rv = (slot + round + urand(0, 1)) % 4;
          d[slot].newtx = 1'b0;
          d[slot].rv = 2'(rv);
          d[slot].e = 17'(urand(8, 2 * ncb));
          d[slot].shift = 2'(urand(1, 3));
          d[slot].cinit = 31'(xorshift(rng_main));
          send_packet(slot, d[slot], LLR_RANDOM, chance(25) ? urand(5, 30) : 0);
          small_packets++;
        end
        wait_jobs_sent();
        wait_all_idle();
        for (int slot = 0; slot < 4; slot++) begin
          if (!slot_done[slot] || slot_error[slot])
            fail($sformatf("slot %0d (%s) ended with DONE %0d ERROR %0d", slot, desc_text(slot_desc[slot]),
                           slot_done[slot], slot_error[slot]));
          readout_now(slot, chance(70) ? 100 : urand(40, 90));
          small_reads++;
        end
      end

      if (errors != errors_before)
        note($sformatf("K %0d F %0d NCB %0d: %0d mismatches", k, f, ncb, errors - errors_before));
    end
  note($sformatf("%0d packets, %0d read-outs", small_packets, small_reads));
  $display("FIGURE small_blocks_readouts %0d", small_reads);
endtask
