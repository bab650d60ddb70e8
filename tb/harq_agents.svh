// Agents: APB master, LLR source, read-out sink, resets and slot bookkeeping

localparam bit [11:0] ADDR_ID     = 12'h000;
localparam bit [11:0] ADDR_STATUS = 12'h004;
localparam bit [11:0] ADDR_CLEAR  = 12'h008;
localparam bit [11:0] ADDR_LAUNCH = 12'h00C;
localparam bit [31:0] ID_VALUE    = 32'h4852_0001;

localparam int REG_CB_SIZE = 0;
localparam int REG_E       = 1;
localparam int REG_NCB     = 2;
localparam int REG_CTRL    = 3;
localparam int REG_CINIT   = 4;
localparam int REG_BASE    = 5;

localparam int EXPECT_OK  = 0;
localparam int EXPECT_ERR = 1;
localparam int EXPECT_ANY = 2;

// slot states as the bench sees them
localparam int S_IDLE    = 0;  // not launched, DONE and ERROR as recorded
localparam int S_QUEUED  = 1;  // launched, first beat not accepted
localparam int S_STARTED = 2;  // packet in progress
localparam int S_SENT    = 3;  // packet fully accepted, completion not yet seen
localparam int S_UNSURE  = 4;  // rst_n met the completion: DONE or ERROR

// read-out sink state
typedef struct packed {
  int       id;
  bit [2:0] slot;
  int       ready_pct;
} ro_req_t;

ro_req_t ro_q [$];
bit      ro_enable;
bit      ro_overlap_request;
bit      ro_req_acc;
ro_req_t ro_req;
desc_t   ro_snapshot;
bit      ro_active;
desc_t   ro_desc;
bit      ro_desc_ok;
int      ro_beats;
int      ro_beat;
int      ro_accept_cyc;
int      ro_ready_pct;
int      ro_slot;
bit      ro_hold_check;
bit [95:0] ro_hold_data;
bit [3:0]  ro_hold_count;
bit        ro_hold_last;
int      ro_mark [8];
int      ro_end_cyc [8];
int      ro_last_cycles;
int      ro_done_count;
int      ro_aborted_count;
int      ro_prints;


bit [31:0] field_mask [6];
bit [31:0] mirror [8][6];
int        slot_state [8];
bit        slot_done [8];
bit        slot_error [8];
bit        slot_expect_error [8];
desc_t     slot_desc [8];
bit        core_ready_seen;
bit [31:0] last_status;
int        reset_count;
int        reset_release_cyc;

function automatic bit [11:0] slot_addr(int slot, int index);
  /* verilator no_inline_task */
  return 12'h100 + 12'(32 * slot) + 12'(4 * index);
endfunction

function automatic bit [31:0] reg_image(desc_t d, int index);
  /* verilator no_inline_task */
  case (index)
    REG_CB_SIZE: return {10'd0, d.f, 3'd0, d.k};
    REG_E:       return {15'd0, d.e};
    REG_NCB:     return {17'd0, d.ncb};
    REG_CTRL:    return {18'd0, d.shift, 3'd0, d.first, 3'd0, d.newtx, 2'd0, d.rv};
    REG_CINIT:   return {1'b0, d.cinit};
    default:     return {18'd0, d.base};
  endcase
endfunction

function automatic desc_t mirror_desc(int slot);
  /* verilator no_inline_task */
  desc_t d;
  d.k = mirror[slot][REG_CB_SIZE][12:0];
  d.f = mirror[slot][REG_CB_SIZE][21:16];
  d.e = mirror[slot][REG_E][16:0];
  d.ncb = mirror[slot][REG_NCB][14:0];
  d.rv = mirror[slot][REG_CTRL][1:0];
  d.newtx = mirror[slot][REG_CTRL][4];
  d.first = mirror[slot][REG_CTRL][8];
  d.shift = mirror[slot][REG_CTRL][13:12];
  d.cinit = mirror[slot][REG_CINIT][30:0];
  d.base = mirror[slot][REG_BASE][13:0];
  return d;
endfunction

function automatic string desc_text(desc_t d);
  /* verilator no_inline_task */
  return $sformatf("K %0d F %0d E %0d NCB %0d RV %0d NEWTX %0d FIRST %0d SHIFT %0d BASE %0d",
                   d.k, d.f, d.e, d.ncb, d.rv, d.newtx, d.first, d.shift, d.base);
endfunction

function automatic desc_t make_desc(int k, int f, int e, int ncb, int rv, bit newtx, bit first, int shift, int base);
  /* verilator no_inline_task */
  desc_t d;
  d.k = 13'(k);
  d.f = 6'(f);
  d.e = 17'(e);
  d.ncb = 15'(ncb);
  d.rv = 2'(rv);
  d.newtx = newtx;
  d.first = first;
  d.shift = 2'(shift);
  d.cinit = 31'(xorshift(rng_main));
  d.base = 14'(base);
  return d;
endfunction

// APB master: the engine alone drives the pins, requests reach it through these variables
bit        apb_busy;
bit        apb_wait_allowed;
real       apb_edge_time;
bit        apb_go;
bit        apb_ack;
bit        apb_after_reset;
bit        apb_req_write;
bit [11:0] apb_req_addr;
bit [31:0] apb_req_wdata;
bit [3:0]  apb_req_strb;
bit [31:0] apb_rsp_data;
bit        apb_rsp_err;
bit        apb_rsp_completed;

task automatic apb_engine();
  int waits;
  bit early;
  forever begin
    @(negedge pclk);
    if (!apb_go || (apb_after_reset && !presetn))
      continue;
    apb_go = 1'b0;
    // a setup phase sampled within three pclk edges of the presetn release may be held
    early = presetn_high_pedges < 3;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = apb_req_write;
    paddr = apb_req_addr;
    pwdata = apb_req_write ? apb_req_wdata : xorshift(rng_main);
    pstrb = apb_req_write ? apb_req_strb : 4'h0;
    pprot = 3'(urand(0, 7));
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    apb_rsp_completed = 1'b1;
    while (!pready) begin
      if (!presetn) begin
        apb_rsp_completed = 1'b0;
        break;
      end
      waits++;
      if (waits > 32) begin
        fail($sformatf("APB transfer to 0x%03h never completes", apb_req_addr));
        apb_rsp_completed = 1'b0;
        break;
      end
      @(negedge pclk);
    end
    if (apb_rsp_completed && waits > 0 && !apb_wait_allowed && !early)
      fail($sformatf("APB transfer to 0x%03h took %0d wait states", apb_req_addr, waits));
    if (apb_rsp_completed && early && waits > 3)
      fail($sformatf("APB transfer to 0x%03h after presetn held for %0d wait states", apb_req_addr, waits));
    apb_rsp_data = prdata;
    apb_rsp_err = pslverr;
    @(posedge pclk);
    apb_edge_time = $realtime;
    apb_ack = 1'b1;
    #(0.1 * pclk_period);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  end
endtask

// after_reset holds the setup phase until presetn is high, then drives it at the next falling edge
task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input bit [3:0] strb,
                            input bit after_reset, output bit [31:0] rdata, output bit err, output bit completed);
  /* verilator no_inline_task */
  while (apb_busy)
    @(negedge pclk);
  apb_busy = 1'b1;
  apb_req_write = write;
  apb_req_addr = addr;
  apb_req_wdata = wdata;
  apb_req_strb = strb;
  apb_after_reset = after_reset;
  apb_ack = 1'b0;
  apb_go = 1'b1;
  // back within a clk cycle of the access edge, so that a launch is booked before its packet can start
  do
    @(negedge clk);
  while (!apb_ack);
  rdata = apb_rsp_data;
  err = apb_rsp_err;
  completed = apb_rsp_completed;
  apb_busy = 1'b0;
endtask

task automatic reg_read(input bit [11:0] addr, output bit [31:0] data, output bit err);
  /* verilator no_inline_task */
  bit completed;
  apb_transfer(1'b0, addr, 32'd0, 4'h0, 1'b0, data, err, completed);
  if (!completed)
    fail($sformatf("APB read of 0x%03h did not complete", addr));
endtask

task automatic reg_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb, output bit err);
  /* verilator no_inline_task */
  bit [31:0] unused;
  bit completed;
  apb_transfer(1'b1, addr, data, strb, 1'b0, unused, err, completed);
  if (!completed)
    fail($sformatf("APB write of 0x%03h did not complete", addr));
endtask

function automatic void judge_response(string what, int outcome, bit err);
  /* verilator no_inline_task */
  if (outcome == EXPECT_OK && err)
    fail($sformatf("%s refused with pslverr", what));
  if (outcome == EXPECT_ERR && !err)
    fail($sformatf("%s accepted, pslverr expected", what));
endfunction

// status
function automatic void status_check(bit [31:0] s);
  /* verilator no_inline_task */
  bit busy;
  bit done;
  bit error;
  if (s[27:26] != 2'd0 || s[31])
    fail($sformatf("STATUS reserved bits set: 0x%08h", s));
  for (int slot = 0; slot < 8; slot++) begin
    busy = s[slot];
    done = s[8 + slot];
    error = s[16 + slot];
    case (slot_state[slot])
      S_IDLE:
        if (busy || done != slot_done[slot] || error != slot_error[slot])
          fail($sformatf("slot %0d idle: STATUS BUSY %0d DONE %0d ERROR %0d, expected 0 %0d %0d",
                         slot, busy, done, error, slot_done[slot], slot_error[slot]));
      S_QUEUED, S_STARTED:
        if (!busy || done || error)
          fail($sformatf("slot %0d launched: STATUS BUSY %0d DONE %0d ERROR %0d, expected 1 0 0", slot, busy, done, error));
      S_SENT:
        if (!busy && done && error == slot_expect_error[slot]) begin
          slot_state[slot] = S_IDLE;
          slot_done[slot] = 1'b1;
          slot_error[slot] = error;
        end else if (!(busy && !done && !error))
          fail($sformatf("slot %0d completing: STATUS BUSY %0d DONE %0d ERROR %0d, expected 1 0 0 or 0 1 %0d",
                         slot, busy, done, error, slot_expect_error[slot]));
      S_UNSURE:
        if (!busy && done && error == slot_expect_error[slot]) begin
          slot_state[slot] = S_IDLE;
          slot_done[slot] = 1'b1;
          slot_error[slot] = error;
        end else if (!busy && !done && error) begin
          slot_state[slot] = S_IDLE;
          slot_done[slot] = 1'b0;
          slot_error[slot] = 1'b1;
          model_forget(slot_desc[slot]);
        end else
          fail($sformatf("slot %0d completion met by rst_n: STATUS BUSY %0d DONE %0d ERROR %0d, expected 0 1 %0d or 0 0 1",
                         slot, busy, done, error, slot_expect_error[slot]));
      default: ;
    endcase
  end
endfunction

task automatic read_status(input bit judge, output bit [31:0] s);
  /* verilator no_inline_task */
  bit err;
  int resets_before;
  resets_before = reset_count;
  reg_read(ADDR_STATUS, s, err);
  last_status = s;
  if (err)
    fail("STATUS read refused");
  if (judge)
    status_check(s);
  if (s[24] && rst_n && presetn && reset_count == resets_before)
    core_ready_seen = 1'b1;
endtask

task automatic wait_core_ready();
  /* verilator no_inline_task */
  bit [31:0] s;
  int polls;
  polls = 0;
  do begin
    read_status(1'b0, s);
    polls++;
  end while (!s[24] && polls < 600);
  if (!s[24])
    stall("CORE_READY never rises");
  read_status(1'b1, s);
endtask

function automatic bit all_slots_idle();
  /* verilator no_inline_task */
  for (int slot = 0; slot < 8; slot++)
    if (slot_state[slot] != S_IDLE)
      return 1'b0;
  return 1'b1;
endfunction

task automatic wait_slot_idle(int slot);
  /* verilator no_inline_task */
  bit [31:0] s;
  int polls;
  polls = 0;
  while (slot_state[slot] != S_IDLE && polls < 2000) begin
    read_status(1'b1, s);
    polls++;
  end
  if (slot_state[slot] != S_IDLE)
    stall($sformatf("slot %0d never completes (state %0d)", slot, slot_state[slot]));
endtask

task automatic wait_all_idle();
  /* verilator no_inline_task */
  bit [31:0] s;
  int polls;
  polls = 0;
  while (!all_slots_idle() && polls < 4000) begin
    read_status(1'b1, s);
    polls++;
  end
  if (!all_slots_idle())
    stall("slots never complete");
endtask

// descriptor registers and launch
function automatic int write_expect(int slot);
  /* verilator no_inline_task */
  if (slot_state[slot] == S_QUEUED || slot_state[slot] == S_STARTED)
    return EXPECT_ERR;
  // the pclk side learns of a read-out through a crossing, so its first cycles are left open
  if (ro_mark[slot] == 2 && cyc - ro_accept_cyc > 16)
    return EXPECT_ERR;
  if (slot_state[slot] != S_IDLE || ro_mark[slot] == 1 || ro_mark[slot] == 2)
    return EXPECT_ANY;
  if (ro_mark[slot] == 3 && cyc - ro_end_cyc[slot] < 100)
    return EXPECT_ANY;
  return core_ready_seen ? EXPECT_OK : EXPECT_ANY;
endfunction

function automatic int launch_expect(int slot);
  /* verilator no_inline_task */
  if (!desc_valid(mirror_desc(slot)))
    return EXPECT_ERR;
  return write_expect(slot);
endfunction

task automatic desc_write(int slot, int index, bit [31:0] value, bit [3:0] strb, int outcome);
  /* verilator no_inline_task */
  bit err;
  bit [31:0] merged;
  wait_readout_mark(slot);
  reg_write(slot_addr(slot, index), value, strb, err);
  judge_response($sformatf("write of slot %0d register %0d", slot, index), outcome, err);
  if (outcome == EXPECT_OK && err)
    note($sformatf("slot %0d state %0d, read-out mark %0d, read-out ended at cycle %0d, last STATUS 0x%08h",
                   slot, slot_state[slot], ro_mark[slot], ro_end_cyc[slot], last_status));
  if (!err) begin
    merged = mirror[slot][index];
    for (int b = 0; b < 4; b++)
      if (strb[b])
        merged[8 * b +: 8] = value[8 * b +: 8];
    mirror[slot][index] = merged & field_mask[index];
  end
endtask

task automatic write_desc(int slot, desc_t d);
  /* verilator no_inline_task */
  for (int index = 0; index < 6; index++)
    desc_write(slot, index, reg_image(d, index), 4'hF, write_expect(slot));
endtask

// After a read-out the slot stays marked until the pclk side learns that it ended.
task automatic wait_readout_mark(int slot);
  /* verilator no_inline_task */
  bit [31:0] s;
  int polls;
  if (ro_mark[slot] != 3)
    return;
  // a short read-out may reach the pclk side only after it has ended
  while (cyc - ro_end_cyc[slot] < 24)
    @(negedge clk);
  polls = 0;
  do begin
    read_status(1'b1, s);
    polls++;
  end while (s[25] && s[30:28] == 3'(slot) && polls < 100);
  if (s[25] && s[30:28] == 3'(slot))
    fail($sformatf("READOUT stays set for slot %0d after its read-out ended", slot));
  ro_mark[slot] = 0;
endtask

task automatic check_desc_regs(int slot);
  /* verilator no_inline_task */
  bit [31:0] value;
  bit err;
  for (int index = 0; index < 6; index++) begin
    reg_read(slot_addr(slot, index), value, err);
    if (err)
      fail($sformatf("read of slot %0d register %0d refused", slot, index));
    if (value !== mirror[slot][index])
      fail($sformatf("slot %0d register %0d reads 0x%08h, expected 0x%08h", slot, index, value, mirror[slot][index]));
  end
endtask

task automatic launch(input int slot, input int outcome, output bit err);
  /* verilator no_inline_task */
  reg_write(ADDR_LAUNCH, 32'(slot), 4'hF, err);
  judge_response($sformatf("LAUNCH of slot %0d", slot), outcome, err);
  if (!err) begin
    slot_state[slot] = S_QUEUED;
    slot_desc[slot] = mirror_desc(slot);
    slot_done[slot] = 1'b0;
    slot_error[slot] = 1'b0;
    slot_expect_error[slot] = 1'b0;
  end
endtask

task automatic clear_flags(int slot);
  /* verilator no_inline_task */
  bit err;
  reg_write(ADDR_CLEAR, 32'h0001_0100 << slot, 4'hF, err);
  if (err)
    fail("CLEAR refused");
  slot_done[slot] = 1'b0;
  slot_error[slot] = 1'b0;
endtask

// A hang ends the run: later steps would only wait in turn.
task automatic stall(string message);
  /* verilator no_inline_task */
  bit [31:0] s;
  fail(message);
  read_status(1'b1, s);
  dump_state();
  finish_bench();
endtask

// LLR source
typedef struct packed {
  int        id;
  bit [2:0]  slot;
  desc_t     d;
  int        n_send;
  bit        no_last;
  bit        stray;
  bit        odd_count;
  bit [2:0]  mode;
  int        gap;
  bit        bound;
} job_t;

localparam int LLR_RANDOM = 0;
localparam int LLR_SMALL  = 1;
localparam int LLR_MINUS32 = 2;
localparam int LLR_LARGE  = 3;

job_t job_q [$];
int   job_next_id;
int   job_first_cyc [int];
int   job_last_cyc [int];
real  job_first_time [int];
real  job_last_time [int];
bit   llr_enable;

bit        drv_active;
bit        drv_reset_seen;
bit        drv_reset_core;
job_t      dj;
int        drv_beats;
int        drv_beat;
bit        drv_held;
bit        drv_acc;
int        drv_beat_llrs;
int        drv_steps;
int        minus32_seen [2];

// pace of the packet in progress
int        pace_stalls;
int        pace_wraps;
int        pace_last_pos;
bit        pace_readout;
int        pace_resets;
int        pace_judged;
int        pace_headroom;

function automatic job_t make_job(int slot, desc_t d);
  /* verilator no_inline_task */
  job_t j;
  j.id = job_next_id;
  job_next_id++;
  j.slot = 3'(slot);
  j.d = d;
  j.n_send = int'(d.e);
  j.no_last = 1'b0;
  j.stray = 1'b0;
  j.odd_count = 1'b0;
  j.mode = 3'(LLR_RANDOM);
  j.gap = 0;
  j.bound = 1'b1;
  return j;
endfunction

function automatic int llr_value(int mode);
  /* verilator no_inline_task */
  bit [31:0] r;
  r = xorshift(rng_llr);
  case (mode)
    LLR_SMALL:   return int'(r % 7) - 3;
    LLR_MINUS32: return -32;
    LLR_LARGE:   return r[0] ? 20 + int'(r[7:1] % 12) : -20 - int'(r[7:1] % 13);
    default:     return int'($signed(r[5:0]));
  endcase
endfunction

function automatic void present_beat();
  int n;
  bit [31:0] r;
  bit last;
  last = drv_beat == drv_beats - 1;
  // a beat without llr_last carries eight LLRs
  n = last && !dj.no_last ? dj.n_send - 8 * (drv_beats - 1) : 8;
  drv_beat_llrs = n;
  for (int i = 0; i < 8; i++) begin
    r = xorshift(rng_llr);
    llr_data[6 * i +: 6] = i < n ? 6'(llr_value(int'(dj.mode))) : r[5:0];
  end
  r = xorshift(rng_llr);
  llr_first = drv_beat == 0 && !dj.stray;
  llr_last = last && !dj.no_last;
  if (last && llr_last)
    llr_count = n < 8 ? 4'(n) : (dj.odd_count ? (r[0] ? 4'd0 : 4'(9 + int'(r[3:1] % 7))) : 4'd8);
  else
    llr_count = r[7:4];
  llr_valid = 1'b1;
endfunction

function automatic void idle_beat();
  bit [31:0] r;
  r = xorshift(rng_llr);
  llr_valid = 1'b0;
  llr_data = {r[15:0], r};
  llr_first = r[16];
  llr_last = r[17];
  llr_count = r[21:18];
endfunction

function automatic void apply_beat();
  /* verilator no_inline_task */
  int index;
  int raw;
  int x;
  bit c;
  if (drv_beat == 0) begin
    job_first_cyc[dj.id] = cyc + 1;
    job_first_time[dj.id] = $realtime + clk_period / 2.0;
    if (dj.bound) begin
      if (slot_state[dj.slot] != S_QUEUED && rst_n && presetn && cyc - reset_release_cyc > 8)
        fail($sformatf("packet for slot %0d accepted with no launch waiting", dj.slot));
      if (slot_state[dj.slot] == S_QUEUED)
        slot_state[dj.slot] = S_STARTED;
      if (dj.d.newtx && dj.d.e < dj.d.ncb)
        model_clear(dj.d);
      if (dj.d.first)
        gold_seed(dj.d.cinit);
      drv_steps = 0;
    end
    pace_stalls = 0;
    pace_wraps = 0;
    pace_readout = 1'b0;
    pace_resets = reset_count;
  end
  if (dj.bound)
    for (int i = 0; i < drv_beat_llrs; i++) begin
      index = 8 * drv_beat + i;
      if (index < int'(dj.d.e)) begin
        raw = int'($signed(llr_data[6 * i +: 6]));
        c = gold_next();
        drv_steps++;
        if (raw == -32)
          minus32_seen[c]++;
        x = descramble(raw, c);
        model_combine(dj.d, walk_pos[index % walk_len], x, dj.d.newtx && index < walk_len);
        if (index > 0 && walk_pos[index % walk_len] < pace_last_pos)
          pace_wraps++;
        pace_last_pos = walk_pos[index % walk_len];
      end
    end
  if (drv_beat == drv_beats - 1) begin
    if (dj.bound)
      judge_pace();
    job_last_cyc[dj.id] = cyc + 1;
    job_last_time[dj.id] = $realtime + clk_period / 2.0;
    // A packet that ends short or is cut still moves the codeword's sequence by its whole E,
    // because the next code block starts at its own position (TS 36.212 clause 5.1.5).
    if (dj.bound)
      while (drv_steps < int'(dj.d.e)) begin
        gold_step();
        drv_steps++;
      end
    if (dj.bound && slot_state[dj.slot] == S_STARTED) begin
      slot_state[dj.slot] = S_SENT;
      slot_expect_error[dj.slot] = dj.n_send != int'(dj.d.e) || dj.no_last;
    end
  end
endfunction

// Inside a packet llr_ready may drop only for the specification's stalls: the start of a code
// block (20 cycles), the clear, and an extra sub-beat where the walk wraps at NCB. This holds
// when every column is one run of 16 or more positions (R >= 17 and ND + F <= 32), so that the
// walk keeps up with a beat a cycle. Packets that meet a read-out or a reset are not judged.
function automatic void judge_pace();
  /* verilator no_inline_task */
  int allowed;
  int clear_cycles;
  if (rows_of(int'(dj.d.k)) < 17 || dummies_of(int'(dj.d.k)) + int'(dj.d.f) > 32)
    return;
  if (pace_readout || reset_count != pace_resets)
    return;
  clear_cycles = dj.d.newtx && dj.d.e < dj.d.ncb ? (buffer_words(dj.d) + 15) / 16 : 0;
  allowed = 20 + clear_cycles + pace_wraps;
  pace_judged++;
  if (allowed - pace_stalls < pace_headroom)
    pace_headroom = allowed - pace_stalls;
  if (pace_stalls > allowed)
    fail($sformatf("slot %0d packet (%s): llr_ready low in %0d cycles inside the packet, at most %0d allowed (20 at the start, %0d for the clear, %0d for wraps at NCB)",
                   dj.slot, desc_text(dj.d), pace_stalls, allowed, clear_cycles, pace_wraps));
endfunction

task automatic llr_driver();
  bit [31:0] r;
  forever begin
    @(negedge clk);
    if (drv_acc) begin
      drv_acc = 1'b0;
      drv_held = 1'b0;
      drv_beat++;
      if (drv_beat == drv_beats)
        drv_active = 1'b0;
    end
    // a reset a few edges old: a packet whose first beat was not taken is withdrawn, rst_n cuts one in progress
    if (drv_reset_seen) begin
      drv_reset_seen = 1'b0;
      if (drv_active && dj.bound) begin
        if (drv_beat == 0) begin
          drv_active = 1'b0;
          drv_held = 1'b0;
          idle_beat();
        end else if (drv_reset_core) begin
          model_forget(dj.d);
          dj.bound = 1'b0;
        end
      end
    end
    if (!drv_active && job_q.size() != 0 && llr_enable) begin
      dj = job_q.pop_front();
      drv_beats = (dj.n_send + 7) / 8;
      drv_beat = 0;
      drv_held = 1'b0;
      drv_active = 1'b1;
      if (dj.bound)
        build_walk(dj.d);
    end
    if (drv_active && !drv_held) begin
      r = xorshift(rng_llr);
      if (int'(r % 100) < dj.gap)
        idle_beat();
      else begin
        present_beat();
        drv_held = 1'b1;
      end
    end else if (!drv_active)
      idle_beat();
    drv_acc = llr_valid && llr_ready;
    if (drv_active && drv_beat > 0) begin
      if (llr_valid && !llr_ready)
        pace_stalls++;
      if (ro_active || dec_req_valid)
        pace_readout = 1'b1;
    end
    if (drv_acc)
      apply_beat();
  end
endtask

task automatic send_job(job_t j);
  /* verilator no_inline_task */
  job_q.push_back(j);
endtask

task automatic wait_jobs_sent();
  /* verilator no_inline_task */
  int waited;
  waited = 0;
  while ((job_q.size() != 0 || drv_active) && waited < 60000) begin
    @(negedge clk);
    waited++;
  end
  if (job_q.size() != 0 || drv_active)
    stall("LLR stream stalls: packets not accepted");
endtask

// wait until the first beat of the job in front is on the port
task automatic wait_first_beat_presented();
  /* verilator no_inline_task */
  int waited;
  waited = 0;
  while (!(drv_active && drv_beat == 0 && drv_held) && waited < 100000) begin
    @(negedge clk);
    waited++;
  end
endtask

function automatic void start_readout();
  /* verilator no_inline_task */
  ro_slot = int'(ro_req.slot);
  ro_ready_pct = ro_req.ready_pct;
  ro_desc = presetn ? mirror_desc(ro_slot) : ro_snapshot;
  if (slot_state[ro_slot] == S_QUEUED || slot_state[ro_slot] == S_STARTED)
    fail($sformatf("read-out of slot %0d accepted while its packet is still arriving", ro_slot));
  ro_desc_ok = desc_valid(ro_desc);
  ro_beats = ro_desc_ok ? (int'(ro_desc.k) + 4 + 7) / 8 : 1;
  ro_beat = 0;
  ro_active = 1'b1;
  ro_accept_cyc = cyc + 1;
  ro_mark[ro_slot] = 2;
  ro_prints = 0;
endfunction

function automatic void abort_readout();
  /* verilator no_inline_task */
  ro_active = 1'b0;
  ro_hold_check = 1'b0;
  ro_mark[ro_slot] = 0;
  ro_aborted_count++;
endfunction

// what the bench is waiting for, printed when the watchdog fires
function automatic void dump_state();
  /* verilator no_inline_task */
  note($sformatf("LLR source: active %0d beat %0d of %0d held %0d slot %0d bound %0d, %0d packets queued, llr_ready %0d",
                 drv_active, drv_beat, drv_beats, drv_held, dj.slot, dj.bound, job_q.size(), llr_ready));
  note($sformatf("read-out: active %0d slot %0d beat %0d of %0d, %0d queued, dec_req_valid %0d slot %0d, dec_valid %0d",
                 ro_active, ro_slot, ro_beat, ro_beats, ro_q.size(), dec_req_valid, dec_req_slot, dec_valid));
  for (int slot = 0; slot < 8; slot++)
    note($sformatf("slot %0d: state %0d done %0d error %0d read-out mark %0d", slot, slot_state[slot], slot_done[slot],
                   slot_error[slot], ro_mark[slot]));
  note($sformatf("last STATUS 0x%08h, APB busy %0d", last_status, apb_busy));
endfunction

function automatic void beat_mismatch(string message);
  /* verilator no_inline_task */
  ro_prints++;
  if (ro_prints <= 6)
    fail($sformatf("read-out slot %0d beat %0d: %s", ro_slot, ro_beat, message));
  else
    errors++;
endfunction

function automatic void check_beat();
  /* verilator no_inline_task */
  int d;
  int first;
  int count;
  int n;
  int sys;
  int par1;
  int par2;
  bit filler;
  bit [11:0] triple;
  string expected;
  string names [3];
  bit [3:0] got [3];
  int pos [3];
  names = '{"sys", "par1", "par2"};
  if (!rst_n) begin
    abort_readout();
    return;
  end
  if (!ro_desc_ok) begin
    if (dec_count != 4'd0 || !dec_last || dec_data != 96'd0)
      beat_mismatch($sformatf("invalid descriptor: count %0d last %0d data %h, expected 0 1 0", dec_count, dec_last, dec_data));
  end else begin
    d = int'(ro_desc.k) + 4;
    first = 8 * ro_beat;
    count = d - first < 8 ? d - first : 8;
    if (int'(dec_count) != count)
      beat_mismatch($sformatf("dec_count %0d, expected %0d", dec_count, count));
    if (dec_last != (ro_beat == ro_beats - 1))
      beat_mismatch($sformatf("dec_last %0d on beat %0d of %0d", dec_last, ro_beat, ro_beats));
    for (int t = 0; t < 8; t++) begin
      triple = dec_data[12 * t +: 12];
      if (t >= count) begin
        if (triple != 12'd0)
          beat_mismatch($sformatf("unused triple %0d is %h", t, triple));
        continue;
      end
      n = first + t;
      filler = n < int'(ro_desc.f);
      triple_positions(ro_desc, n, sys, par1, par2);
      pos = '{sys, par1, par2};
      got = '{triple[3:0], triple[7:4], triple[11:8]};
      for (int v = 0; v < 3; v++)
        if (soft_mismatch(ro_desc, pos[v], v < 2 && filler, got[v], expected))
          beat_mismatch($sformatf("triple %0d %s (position %0d) is %0d, expected %s",
                                  n, names[v], pos[v], $signed(got[v]), expected));
    end
  end
  ro_beat++;
  if (ro_beat == ro_beats) begin
    ro_active = 1'b0;
    ro_last_cycles = cyc + 1 - ro_accept_cyc;
    ro_mark[ro_slot] = 3;
    ro_end_cyc[ro_slot] = cyc;
    ro_done_count++;
  end
endfunction

task automatic readout_driver();
  bit [31:0] r;
  forever begin
    @(negedge clk);
    if (ro_req_acc) begin
      ro_req_acc = 1'b0;
      dec_req_valid = 1'b0;
    end
    r = xorshift(rng_dec);
    if (!dec_req_valid && ro_q.size() != 0 && ro_enable && (!ro_active || ro_overlap_request)) begin
      ro_req = ro_q.pop_front();
      dec_req_valid = 1'b1;
      dec_req_slot = ro_req.slot;
      ro_snapshot = mirror_desc(int'(ro_req.slot));
      if (ro_mark[ro_req.slot] != 2)
        ro_mark[ro_req.slot] = 1;
    end else if (!dec_req_valid)
      dec_req_slot = r[2:0];
    if (ro_active)
      dec_ready = ro_ready_pct >= 100 ? 1'b1 : int'(r[31:8] % 100) < ro_ready_pct;
    else
      dec_ready = r[5];
    if (ro_hold_check && rst_n) begin
      if (!dec_valid || dec_data != ro_hold_data || dec_count != ro_hold_count || dec_last != ro_hold_last)
        fail("read-out beat changed or dropped before the decoder took it");
    end
    ro_hold_check = 1'b0;
    if (dec_valid && !ro_active) begin
      if (rst_n)
        fail("dec_valid high with no read-out in progress");
    end else if (dec_valid && dec_ready)
      check_beat();
    else if (dec_valid) begin
      ro_hold_check = 1'b1;
      ro_hold_data = dec_data;
      ro_hold_count = dec_count;
      ro_hold_last = dec_last;
    end
    if (dec_req_valid && dec_req_ready) begin
      if (ro_active)
        fail("read-out request accepted while another read-out is in progress");
      start_readout();
      ro_req_acc = 1'b1;
    end
  end
endtask

function automatic bit readout_pending(int slot);
  /* verilator no_inline_task */
  foreach (ro_q[i])
    if (int'(ro_q[i].slot) == slot)
      return 1'b1;
  return (dec_req_valid && int'(ro_req.slot) == slot) || (ro_active && ro_slot == slot);
endfunction

task automatic request_readout(int slot, int ready_pct);
  /* verilator no_inline_task */
  ro_req_t q;
  q.id = 0;
  q.slot = 3'(slot);
  q.ready_pct = ready_pct;
  ro_q.push_back(q);
endtask

task automatic wait_readouts();
  /* verilator no_inline_task */
  int waited;
  waited = 0;
  while ((ro_q.size() != 0 || dec_req_valid || ro_active) && waited < 60000) begin
    @(negedge clk);
    waited++;
  end
  if (ro_q.size() != 0 || dec_req_valid || ro_active)
    stall("read-out never finishes");
endtask

task automatic readout_now(int slot, int ready_pct);
  /* verilator no_inline_task */
  request_readout(slot, ready_pct);
  wait_readouts();
endtask

// resets
task automatic pulse_reset(bit core, bit apb, real length_ns);
  reset_count++;
  core_ready_seen = 1'b0;
  if (core)
    rst_n = 1'b0;
  if (apb)
    presetn = 1'b0;
  reset_bookkeeping(core, apb);
  fork
    begin
      repeat (6) @(negedge clk);
      reset_port_effects(core, apb);
    end
  join_none
  #(length_ns);
  if (core)
    rst_n = 1'b1;
  if (apb)
    presetn = 1'b1;
  reset_release_cyc = cyc;
endtask

function automatic void reset_bookkeeping(bit core, bit apb);
  /* verilator no_inline_task */
  for (int slot = 0; slot < 8; slot++) begin
    case (slot_state[slot])
      S_QUEUED, S_STARTED: begin
        if (core || slot_state[slot] == S_QUEUED)
          model_forget(slot_desc[slot]);
        slot_state[slot] = S_IDLE;
        slot_done[slot] = 1'b0;
        slot_error[slot] = core && !apb;
      end
      S_SENT, S_UNSURE:
        if (apb) begin
          if (core)
            model_forget(slot_desc[slot]);
          slot_state[slot] = S_IDLE;
          slot_done[slot] = 1'b0;
          slot_error[slot] = 1'b0;
        end else
          slot_state[slot] = S_UNSURE;
      default:
        if (apb) begin
          slot_done[slot] = 1'b0;
          slot_error[slot] = 1'b0;
        end
    endcase
    if (apb) begin
      for (int index = 0; index < 6; index++)
        mirror[slot][index] = 32'd0;
      ro_mark[slot] = 0;
    end
  end
  if (core && drv_active && dj.bound)
    model_forget(dj.d);
endfunction

// Runs a few edges into the reset, when the port can no longer take a transfer.
function automatic void reset_port_effects(bit core, bit apb);
  /* verilator no_inline_task */
  job_t keep [$];
  drv_reset_core = core;
  drv_reset_seen = 1'b1;
  // cleared here rather than at the fall, so that a first beat taken in the reset's first edges
  // cannot leave a seed behind
  if (core)
    gold_clear();
  foreach (job_q[i])
    if (!job_q[i].bound)
      keep.push_back(job_q[i]);
  job_q = keep;
  if (core && ro_active)
    abort_readout();
endfunction

function automatic void agents_init();
  /* verilator no_inline_task */
  field_mask = '{32'h003F_1FFF, 32'h0001_FFFF, 32'h0000_7FFF, 32'h0000_3113, 32'h7FFF_FFFF, 32'h0000_3FFF};
  for (int slot = 0; slot < 8; slot++) begin
    for (int index = 0; index < 6; index++)
      mirror[slot][index] = 32'd0;
    slot_state[slot] = S_IDLE;
    slot_done[slot] = 1'b0;
    slot_error[slot] = 1'b0;
    slot_expect_error[slot] = 1'b0;
    slot_desc[slot] = '0;
    ro_mark[slot] = 0;
    ro_end_cyc[slot] = 0;
  end
  core_ready_seen = 1'b0;
  last_status = 32'd0;
  reset_count = 0;
  reset_release_cyc = 0;
  apb_busy = 1'b0;
  apb_wait_allowed = 1'b0;
  apb_edge_time = 0.0;
  apb_go = 1'b0;
  apb_ack = 1'b0;
  apb_after_reset = 1'b0;
  apb_req_write = 1'b0;
  apb_req_addr = '0;
  apb_req_wdata = '0;
  apb_req_strb = '0;
  apb_rsp_data = '0;
  apb_rsp_err = 1'b0;
  apb_rsp_completed = 1'b0;
  job_q.delete();
  job_next_id = 0;
  llr_enable = 1'b1;
  drv_active = 1'b0;
  drv_reset_seen = 1'b0;
  drv_reset_core = 1'b0;
  drv_beats = 0;
  drv_beat = 0;
  drv_held = 1'b0;
  drv_acc = 1'b0;
  drv_beat_llrs = 0;
  drv_steps = 0;
  dj = '0;
  minus32_seen = '{0, 0};
  pace_stalls = 0;
  pace_wraps = 0;
  pace_last_pos = 0;
  pace_readout = 1'b0;
  pace_resets = 0;
  pace_judged = 0;
  pace_headroom = 1000000;
  walk_len = 1;
  gold_clear();
  ro_q.delete();
  ro_enable = 1'b1;
  ro_overlap_request = 1'b0;
  ro_req_acc = 1'b0;
  ro_req = '0;
  ro_snapshot = '0;
  ro_active = 1'b0;
  ro_desc = '0;
  ro_desc_ok = 1'b0;
  ro_beats = 0;
  ro_beat = 0;
  ro_accept_cyc = 0;
  ro_ready_pct = 100;
  ro_slot = 0;
  ro_hold_check = 1'b0;
  ro_hold_data = '0;
  ro_hold_count = '0;
  ro_hold_last = 1'b0;
  ro_last_cycles = 0;
  ro_done_count = 0;
  ro_aborted_count = 0;
  ro_prints = 0;
endfunction
