// Reference model: descrambler, circular-buffer walk, rescale, combine and read-out

typedef struct packed {
  bit [12:0] k;
  bit [5:0]  f;
  bit [16:0] e;
  bit [14:0] ncb;
  bit [1:0]  rv;
  bit        newtx;
  bit        first;
  bit [1:0]  shift;
  bit [30:0] cinit;
  bit [13:0] base;
} desc_t;

localparam int SOFT_VALUES = 16384 * 16;
localparam int MAX_NCB = 18528;

// sub-block interleaver figures
function automatic int bitrev5(int c);
  /* verilator no_inline_task */
  return {c[0], c[1], c[2], c[3], c[4]};
endfunction

function automatic int rows_of(int k);
  /* verilator no_inline_task */
  return (k + 4 + 31) / 32;
endfunction

function automatic int kpi_of(int k);
  /* verilator no_inline_task */
  return 32 * rows_of(k);
endfunction

function automatic int dummies_of(int k);
  /* verilator no_inline_task */
  return kpi_of(k) - (k + 4);
endfunction

function automatic int k0_of(desc_t d);
  /* verilator no_inline_task */
  int r;
  int ncb;
  int columns;
  r = rows_of(int'(d.k));
  ncb = int'(d.ncb);
  columns = (ncb + 8 * r - 1) / (8 * r);
  return (r * (2 * columns * int'(d.rv) + 2)) % ncb;
endfunction

// smallest invalid F for K, the larger step of TS 36.212 table 5.1.3-3 next to K
function automatic int filler_limit(int k);
  /* verilator no_inline_task */
  if (k < 512)
    return 8;
  if (k < 1024)
    return 16;
  if (k < 2048)
    return 32;
  return 64;
endfunction

function automatic bit desc_valid(desc_t d);
  /* verilator no_inline_task */
  int k;
  int kpi;
  k = int'(d.k);
  if (k < 40 || k > 6144 || (k % 8) != 0)
    return 0;
  if (int'(d.f) >= filler_limit(k))
    return 0;
  kpi = kpi_of(k);
  if (int'(d.ncb) < kpi || int'(d.ncb) > 3 * kpi)
    return 0;
  return d.e != 0;
endfunction

// Null test of circular-buffer position j: dummies of all streams, fillers of streams 0 and 1
function automatic bit is_null(int j, int k, int f);
  /* verilator no_inline_task */
  int r;
  int kpi;
  int nd;
  int column;
  int row;
  int index;
  r = rows_of(k);
  kpi = 32 * r;
  nd = kpi - (k + 4);
  if (j < kpi) begin
    column = j / r;
    row = j % r;
    index = 32 * row + bitrev5(column);
    return index < nd || index - nd < f;
  end
  j = j - kpi;
  column = (j >> 1) / r;
  row = (j >> 1) % r;
  if (j[0] == 1'b0) begin
    index = 32 * row + bitrev5(column);
    return index < nd || index - nd < f;
  end
  index = (bitrev5(column) + 32 * row + 1) % kpi;
  return index < nd;
endfunction

// walk of the packet in progress
int walk_pos [MAX_NCB];
int walk_len;

function automatic void build_walk(desc_t d);
  /* verilator no_inline_task */
  int ncb;
  int k0;
  int j;
  ncb = int'(d.ncb);
  k0 = k0_of(d);
  walk_len = 0;
  for (int i = 0; i < ncb; i++) begin
    j = k0 + i;
    if (j >= ncb)
      j = j - ncb;
    if (!is_null(j, int'(d.k), int'(d.f))) begin
      walk_pos[walk_len] = j;
      walk_len++;
    end
  end
endfunction

// Gold sequence, TS 36.211 clause 7.2
bit [30:0] gold_x1;
bit [30:0] gold_x2;

function automatic void gold_step();
  /* verilator no_inline_task */
  gold_x1 = {gold_x1[3] ^ gold_x1[0], gold_x1[30:1]};
  gold_x2 = {gold_x2[3] ^ gold_x2[2] ^ gold_x2[1] ^ gold_x2[0], gold_x2[30:1]};
endfunction

function automatic void gold_seed(bit [30:0] cinit);
  /* verilator no_inline_task */
  gold_x1 = 31'd1;
  gold_x2 = cinit;
  repeat (1600) gold_step();
endfunction

// state after rst_n: both registers zero, every bit 0 until a seed
function automatic void gold_clear();
  /* verilator no_inline_task */
  gold_x1 = 31'd0;
  gold_x2 = 31'd0;
endfunction

function automatic bit gold_next();
  /* verilator no_inline_task */
  bit c;
  c = gold_x1[0] ^ gold_x2[0];
  gold_step();
  return c;
endfunction

function automatic int descramble(int x, bit c);
  /* verilator no_inline_task */
  if (!c)
    return x;
  if (x == -32)
    return 31;
  return -x;
endfunction

function automatic int rescale(int x, int s);
  /* verilator no_inline_task */
  int magnitude;
  int m;
  magnitude = x < 0 ? -x : x;
  m = (magnitude + (s > 0 ? (1 << (s - 1)) : 0)) >> s;
  if (m > 7)
    m = 7;
  return x < 0 ? -m : m;
endfunction

// HARQ buffer image: value, known flag and, while enabled, the values a position took
bit [3:0]  mem_val   [SOFT_VALUES];
bit        mem_known [SOFT_VALUES];
bit [15:0] mem_hist  [SOFT_VALUES];
int        mem_epoch [SOFT_VALUES];
int        hist_epoch;
bit        hist_on;

function automatic void model_init();
  /* verilator no_inline_task */
  for (int g = 0; g < SOFT_VALUES; g++) begin
    mem_val[g] = 4'd0;
    mem_known[g] = 1'b0;
    mem_hist[g] = 16'd0;
    mem_epoch[g] = 0;
  end
  hist_epoch = 1;
  hist_on = 1'b0;
endfunction

function automatic int soft_index(desc_t d, int j);
  /* verilator no_inline_task */
  return (((int'(d.base) + (j >> 4)) & 16383) << 4) | (j & 15);
endfunction

function automatic bit [15:0] value_code(int g);
  /* verilator no_inline_task */
  return mem_known[g] ? (16'd1 << mem_val[g]) : 16'hFFFF;
endfunction

function automatic void hist_before(int g);
  /* verilator no_inline_task */
  if (!hist_on)
    return;
  if (mem_epoch[g] != hist_epoch) begin
    mem_epoch[g] = hist_epoch;
    mem_hist[g] = value_code(g);
  end
endfunction

function automatic void hist_after(int g);
  /* verilator no_inline_task */
  if (hist_on)
    mem_hist[g] |= value_code(g);
endfunction

function automatic void model_combine(desc_t d, int j, int x, bit overwrite);
  /* verilator no_inline_task */
  int g;
  int v;
  int sum;
  g = soft_index(d, j);
  v = rescale(x, int'(d.shift));
  hist_before(g);
  if (overwrite) begin
    mem_val[g] = v[3:0];
    mem_known[g] = 1'b1;
  end else if (mem_known[g]) begin
    sum = int'($signed(mem_val[g])) + v;
    if (sum > 7)
      sum = 7;
    if (sum < -7)
      sum = -7;
    mem_val[g] = sum[3:0];
  end
  hist_after(g);
endfunction

function automatic int buffer_words(desc_t d);
  /* verilator no_inline_task */
  return (int'(d.ncb) + 15) / 16;
endfunction

function automatic void model_clear(desc_t d);
  /* verilator no_inline_task */
  int g;
  for (int w = 0; w < buffer_words(d); w++)
    for (int s = 0; s < 16; s++) begin
      g = (((int'(d.base) + w) & 16383) << 4) | s;
      hist_before(g);
      mem_val[g] = 4'd0;
      mem_known[g] = 1'b1;
      hist_after(g);
    end
endfunction

// Contents lost or undecided (reset in flight): judge no value there until rewritten
function automatic void model_forget(desc_t d);
  /* verilator no_inline_task */
  int g;
  for (int w = 0; w < buffer_words(d); w++)
    for (int s = 0; s < 16; s++) begin
      g = (((int'(d.base) + w) & 16383) << 4) | s;
      mem_known[g] = 1'b0;
      if (hist_on) begin
        mem_epoch[g] = hist_epoch;
        mem_hist[g] = 16'hFFFF;
      end
    end
endfunction

// read-out positions of triple n
function automatic void triple_positions(desc_t d, int n, output int sys, output int par1, output int par2);
  /* verilator no_inline_task */
  int r;
  int kpi;
  int k;
  int kk;
  r = rows_of(int'(d.k));
  kpi = 32 * r;
  k = n + kpi - (int'(d.k) + 4);
  sys = bitrev5(k & 31) * r + (k >> 5);
  par1 = kpi + 2 * sys;
  kk = (k + kpi - 1) % kpi;
  par2 = kpi + 2 * (bitrev5(kk & 31) * r + (kk >> 5)) + 1;
endfunction

// 0 = matches, 1 = mismatch; expected gives the model's value (or 'x' when unknown)
function automatic bit soft_mismatch(desc_t d, int j, bit zero, bit [3:0] got, output string expected);
  /* verilator no_inline_task */
  int g;
  if (zero || j >= int'(d.ncb)) begin
    expected = "0";
    return got != 4'd0;
  end
  g = soft_index(d, j);
  if (!mem_known[g]) begin
    expected = "x";
    return 1'b0;
  end
  expected = $sformatf("%0d", $signed(mem_val[g]));
  if (got == mem_val[g])
    return 1'b0;
  if (hist_on && mem_epoch[g] == hist_epoch && mem_hist[g][got])
    return 1'b0;
  return 1'b1;
endfunction
