// Decoder read-out. A request first fetches the slot's descriptor from the register
// side and is accepted once the slot is free. The block then walks the natural-order
// triples eight a beat, column by column and row by row through the sub-block
// interleaver, reading each value from the column cache. Each beat retires the cache
// words whose last use it carried, and the fetch side refills them ahead of the walk.
module readout (
    input  wire         clk,
    input  wire         rst_sync,
    input  wire         test_mode,
    input  wire         apb_rst_clk,

    input  wire         dec_req_valid,
    output reg          dec_req_ready,
    input  wire [2:0]   dec_req_slot,
    output reg          dec_valid,
    input  wire         dec_ready,
    output reg  [95:0]  dec_data,
    output reg          dec_last,
    output reg  [3:0]   dec_count,

    output reg          rdesc_req_valid,
    input  wire         rdesc_req_ready,
    output reg  [2:0]   rdesc_req_slot,
    input  wire         rdesc_rsp_valid,
    input  wire         rdesc_rsp_busy,
    input  wire         rdesc_rsp_ok,
    input  wire [12:0]  rdesc_k,
    input  wire [5:0]   rdesc_f,
    input  wire [14:0]  rdesc_ncb,
    input  wire [13:0]  rdesc_base,
    output reg          rdesc_end,

    output wire [3:0]   rd_req_valid,
    input  wire [3:0]   rd_req_ready,
    output wire [47:0]  rd_req_addr,
    output wire [27:0]  rd_req_tag,
    input  wire [3:0]   rd_rsp_valid,
    input  wire [27:0]  rd_rsp_tag,
    input  wire [255:0] rd_rsp_data,

    output reg          ro_idle
);

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] ASK    = 3'd1;
    localparam [2:0] WAIT   = 3'd2;
    localparam [2:0] PREP   = 3'd3;
    localparam [2:0] DERIVE = 3'd4;
    localparam [2:0] ACCEPT = 3'd5;
    localparam [2:0] RUN    = 3'd6;
    localparam [2:0] EMPTY  = 3'd7;

    integer j;

    // The read-out takes its own copy of the core reset's last stage from the second
    // synchronizer stage, so that the reset tree starts in the east column rather than
    // 7 mm away. It switches at the same edges as core_rst_n.
    reg         reset_stage;
    wire        rst_n = reset_stage || test_mode;

    always @(posedge clk) begin
        reset_stage <= rst_sync;
    end
    integer t;
    integer y;
    integer sys_column;
    integer par_column;
    genvar x;

    reg  [2:0]  phase;
    reg  [12:0] k_size;
    reg  [5:0]  filler;
    reg  [14:0] ncb;
    reg  [13:0] base;
    reg         valid_desc;
    reg  [7:0]  rows;
    reg  [7:0]  last_row;
    reg  [4:0]  nd;
    reg  [13:0] base_par;
    reg  [9:0]  zero_word;
    reg  [9:0]  part_word;
    reg         part_en;
    reg  [3:0]  part_slot;

    wire        start = (phase == ACCEPT) && valid_desc;
    wire [14:0] parity_span = ncb - {2'd0, rows, 5'd0};

    // walk state
    reg         walking;
    reg  [7:0]  row;
    reg  [1:0]  group;
    reg  [3:0]  beat;
    wire        last_beat = (row == last_row) && (group == 2'd3);

    // cache and fetch
    wire [63:0]   cur_valid;
    wire [63:0]   busy;
    wire [3:0]    port_push;
    wire [15:0]   push_entry;
    wire [55:0]   push_word;
    wire [3:0]    replay_push;
    wire [3:0]    slot_free;
    wire [11:0]   slot_index;
    wire [3:0]    replay_valid;
    wire [11:0]   replay_slot;
    wire [55:0]   replay_word;
    wire [31:0]   cur_zero;
    wire [31:0]   cur_partial;
    wire [4095:0] cur_word;
    wire [63:0]   picked;
    wire [63:0]   issued;
    wire [3:0]    issue_zero;
    wire [3:0]    issue_partial;
    reg  [63:0]   retire;

    readout_fetch u_fetch (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .start         (start),
        .rows          (rows),
        .nd            (nd),
        .base          (base),
        .base_par      (base_par),
        .zero_word     (zero_word),
        .part_word     (part_word),
        .part_en       (part_en),
        .entry_busy    (busy),
        .slot_free     (slot_free),
        .slot_index    (slot_index),
        .replay_valid  (replay_valid),
        .replay_slot   (replay_slot),
        .replay_word   (replay_word),
        .picked        (picked),
        .issued        (issued),
        .issue_zero    (issue_zero),
        .issue_partial (issue_partial),
        .port_push     (port_push),
        .replay_push   (replay_push),
        .push_entry    (push_entry),
        .push_word     (push_word),
        .rd_req_valid  (rd_req_valid),
        .rd_req_ready  (rd_req_ready),
        .rd_req_addr   (rd_req_addr),
        .rd_req_tag    (rd_req_tag)
    );

    readout_cache u_cache (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .clear         (start),
        .picked        (picked),
        .issued        (issued),
        .issue_zero    (issue_zero),
        .issue_partial (issue_partial),
        .port_push     (port_push),
        .push_entry    (push_entry),
        .push_word     (push_word),
        .replay_push   (replay_push),
        .slot_free     (slot_free),
        .slot_index    (slot_index),
        .replay_valid  (replay_valid),
        .replay_slot   (replay_slot),
        .replay_word   (replay_word),
        .rd_rsp_valid  (rd_rsp_valid),
        .rd_rsp_tag    (rd_rsp_tag),
        .rd_rsp_data   (rd_rsp_data),
        .retire        (retire),
        .cur_valid     (cur_valid),
        .busy          (busy),
        .cur_zero      (cur_zero),
        .cur_partial   (cur_partial),
        .cur_word      (cur_word)
    );

    // offsets P(c) R mod 16 per column class c[4:1], set with the derived sizes
    reg  [3:0]  offset [0:15];

    // Values of every column at the row it is read on, taken from its current words.
    // Each column is read by one slice at a time, so the slices below only select
    // among four columns' values instead of four columns' words. Columns 0 to 3 are
    // read on the next row by the beat that crosses the row end.
    wire [3:0]  column_sys [0:31];
    wire [7:0]  column_pair [0:31];
    wire [31:0] column_sys_end;
    wire [31:0] column_par_end;
    wire [31:0] column_p1_zero;
    wire [31:0] column_p2_zero;

    generate
        for (x = 0; x < 32; x = x + 1) begin : column
            localparam integer CROSSING = (x < 4) ? 1 : 0;
            wire [63:0] sys_word = cur_word[64*x +: 64];
            wire [63:0] par_word = cur_word[64*(32+x) +: 64];
            wire [3:0]  column_row;
            wire [3:0]  sum;
            wire [2:0]  pair;

            if (CROSSING) begin : next_row
                assign column_row = row[3:0] + {3'd0, group == 2'd3};
            end else begin : same_row
                assign column_row = row[3:0];
            end

            assign sum  = offset[x >> 1] + column_row;
            assign pair = sum[2:0];

            reg  [3:0]  sys_pick;
            reg  [7:0]  pair_pick;
            integer     n;

            // one-hot selection, which maps to AND-OR gates
            always @(*) begin
                sys_pick  = 4'd0;
                pair_pick = 8'd0;
                for (n = 0; n < 16; n = n + 1) begin
                    sys_pick = sys_pick | (sys_word[4*n +: 4] & {4{sum == n[3:0]}});
                end
                for (n = 0; n < 8; n = n + 1) begin
                    pair_pick = pair_pick | (par_word[8*n +: 8] & {8{pair == n[2:0]}});
                end
            end

            assign column_sys[x]     = sys_pick;
            assign column_pair[x]    = pair_pick;
            assign column_sys_end[x] = sum == 4'd15;
            assign column_par_end[x] = pair == 3'd7;
            assign column_p1_zero[x] = cur_zero[x] || (cur_partial[x] && {pair, 1'b0} >= part_slot);
            assign column_p2_zero[x] = cur_zero[x] || (cur_partial[x] && {pair, 1'b1} >= part_slot);
        end
    endgenerate

    // beat assembly, one slice per position; slice 0 is the column before the beat
    wire [8:0]  slice_valid;
    wire [8:0]  par_ready;
    wire [8:0]  sys_ready;
    wire [8:0]  sys_end;
    wire [8:0]  par_end;
    wire [3:0]  sys_value [0:8];
    wire [7:0]  pair_value [0:8];
    wire [8:0]  p1_zero;
    wire [8:0]  p2_zero;

    generate
        for (x = 0; x < 9; x = x + 1) begin : slice
            localparam integer C0 = (3 + x) & 31;
            localparam integer C1 = (11 + x) & 31;
            localparam integer C2 = (19 + x) & 31;
            localparam integer C3 = (27 + x) & 31;
            reg  [3:0]  sys;
            reg  [7:0]  pair;
            reg  [5:0]  flags;

            always @(*) begin
                case (group)
                    2'd0: begin
                        sys   = column_sys[C0];
                        pair  = column_pair[C0];
                        flags = {cur_valid[C0], cur_valid[32+C0], column_sys_end[C0], column_par_end[C0], column_p1_zero[C0], column_p2_zero[C0]};
                    end
                    2'd1: begin
                        sys   = column_sys[C1];
                        pair  = column_pair[C1];
                        flags = {cur_valid[C1], cur_valid[32+C1], column_sys_end[C1], column_par_end[C1], column_p1_zero[C1], column_p2_zero[C1]};
                    end
                    2'd2: begin
                        sys   = column_sys[C2];
                        pair  = column_pair[C2];
                        flags = {cur_valid[C2], cur_valid[32+C2], column_sys_end[C2], column_par_end[C2], column_p1_zero[C2], column_p2_zero[C2]};
                    end
                    default: begin
                        sys   = column_sys[C3];
                        pair  = column_pair[C3];
                        flags = {cur_valid[C3], cur_valid[32+C3], column_sys_end[C3], column_par_end[C3], column_p1_zero[C3], column_p2_zero[C3]};
                    end
                endcase
            end

            if (x >= 5) begin : wrap
                assign slice_valid[x] = !last_beat;
            end else begin : same
                assign slice_valid[x] = 1'b1;
            end

            assign sys_ready[x]  = flags[5];
            assign par_ready[x]  = flags[4];
            assign sys_end[x]    = flags[3];
            assign par_end[x]    = flags[2];
            assign p1_zero[x]    = flags[1];
            assign p2_zero[x]    = flags[0];
            assign sys_value[x]  = sys;
            assign pair_value[x] = pair;
        end
    endgenerate

    // beat readiness and filler
    reg         beat_ready;
    reg  [7:0]  is_filler;
    reg  [95:0] beat_data;
    reg  [7:0]  retire_sys;
    reg  [7:0]  retire_par;

    always @(*) begin
        beat_ready = par_ready[0];
        for (t = 0; t < 8; t = t + 1) begin
            if (slice_valid[t + 1]) begin
                beat_ready = beat_ready && sys_ready[t + 1] && par_ready[t + 1];
            end
            is_filler[t] = !beat[3] && ({beat[2:0], t[2:0]} < filler);
            beat_data[12*t +: 4] = (slice_valid[t + 1] && !is_filler[t]) ? sys_value[t + 1] : 4'd0;
            beat_data[12*t + 4 +: 4] = (slice_valid[t + 1] && !is_filler[t] && !p1_zero[t + 1]) ? pair_value[t + 1][3:0] : 4'd0;
            beat_data[12*t + 8 +: 4] = (slice_valid[t + 1] && !p2_zero[t]) ? pair_value[t][7:4] : 4'd0;
            retire_sys[t] = slice_valid[t + 1] && sys_end[t + 1];
            retire_par[t] = slice_valid[t + 1] && par_end[t];
        end
    end

    wire load_beat  = (phase == RUN) && walking && beat_ready && (!dec_valid || dec_ready);
    wire load_empty = (phase == EMPTY) && (!dec_valid || dec_ready);
    wire load       = load_beat || load_empty;

    // request and descriptor
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase           <= IDLE;
            rdesc_req_valid <= 1'b0;
            rdesc_req_slot  <= 3'd0;
            dec_req_ready   <= 1'b0;
            valid_desc      <= 1'b0;
        end else begin
            dec_req_ready <= 1'b0;
            case (phase)
                IDLE: begin
                    if (dec_req_valid && !apb_rst_clk && !dec_valid && busy == 64'd0) begin
                        phase           <= ASK;
                        rdesc_req_valid <= 1'b1;
                        rdesc_req_slot  <= dec_req_slot;
                    end
                end
                ASK: begin
                    if (apb_rst_clk) begin
                        phase           <= IDLE;
                        rdesc_req_valid <= 1'b0;
                    end else if (rdesc_req_ready) begin
                        phase           <= WAIT;
                        rdesc_req_valid <= 1'b0;
                    end
                end
                WAIT: begin
                    if (apb_rst_clk) begin
                        phase <= IDLE;
                    end else if (rdesc_rsp_valid) begin
                        if (rdesc_rsp_busy) begin
                            phase <= IDLE;
                        end else if (rdesc_rsp_ok) begin
                            phase      <= PREP;
                            valid_desc <= 1'b1;
                        end else begin
                            phase         <= ACCEPT;
                            valid_desc    <= 1'b0;
                            dec_req_ready <= 1'b1;
                        end
                    end
                end
                PREP: begin
                    if (apb_rst_clk) begin
                        phase <= IDLE;
                    end else begin
                        phase <= DERIVE;
                    end
                end
                DERIVE: begin
                    if (apb_rst_clk) begin
                        phase <= IDLE;
                    end else begin
                        phase         <= ACCEPT;
                        dec_req_ready <= 1'b1;
                    end
                end
                ACCEPT: begin
                    phase <= valid_desc ? RUN : EMPTY;
                end
                RUN: begin
                    if (load_beat && last_beat) begin
                        phase <= IDLE;
                    end
                end
                default: begin
                    if (load_empty) begin
                        phase <= IDLE;
                    end
                end
            endcase
        end
    end

    // descriptor and derived sizes, each set on a clock gate of its own
    wire desc_clk;
    wire prep_clk;
    wire derive_clk;

    clock_gate u_desc_gate (
        .clk     (clk),
        .enable  (phase == WAIT && rdesc_rsp_valid),
        .test_en (test_mode),
        .gclk    (desc_clk)
    );

    clock_gate u_prep_gate (
        .clk     (clk),
        .enable  (phase == PREP),
        .test_en (test_mode),
        .gclk    (prep_clk)
    );

    clock_gate u_derive_gate (
        .clk     (clk),
        .enable  (phase == DERIVE),
        .test_en (test_mode),
        .gclk    (derive_clk)
    );

    always @(posedge desc_clk) begin
        k_size <= rdesc_k;
        filler <= rdesc_f;
        ncb    <= rdesc_ncb;
        base   <= rdesc_base;
    end

    always @(posedge prep_clk) begin
        rows <= k_size[12:5] + 8'd1 + {7'd0, k_size[4:0] > 5'd28};
        nd   <= 5'd28 - k_size[4:0];
    end

    always @(posedge derive_clk) begin
        for (j = 0; j < 16; j = j + 1) begin
            offset[j] <= {j[0], j[1], j[2], j[3]} * rows[3:0];
        end
        last_row  <= rows - 8'd1;
        base_par  <= base + {5'd0, rows, 1'b0};
        part_word <= parity_span[13:4];
        part_slot <= parity_span[3:0];
        part_en   <= parity_span[3:0] != 4'd0;
        zero_word <= parity_span[13:4] + {9'd0, parity_span[3:0] != 4'd0};
    end

    // walk
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walking <= 1'b0;
            row     <= 8'd0;
            group   <= 2'd0;
            beat    <= 4'd0;
        end else if (start) begin
            walking <= 1'b1;
            row     <= 8'd0;
            group   <= nd[4:3];
            beat    <= 4'd0;
        end else if (load_beat) begin
            if (last_beat) begin
                walking <= 1'b0;
            end
            if (group == 2'd3) begin
                row <= row + 8'd1;
            end
            group <= group + 2'd1;
            if (!beat[3]) begin
                beat <= beat + 4'd1;
            end
        end
    end

    // Retire the words whose last use went out, one cycle after the beat. The entry mask
    // is decoded ahead of its register, because the cache's move selection hangs on it.
    reg  [63:0] retire_next;

    always @(*) begin
        for (y = 0; y < 32; y = y + 1) begin
            sys_column          = y + 28;
            par_column          = y + 29;
            retire_next[y]      = load_beat && group == sys_column[4:3] && retire_sys[sys_column[2:0]];
            retire_next[32 + y] = load_beat && group == par_column[4:3] && retire_par[par_column[2:0]];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            retire <= 64'd0;
        end else begin
            retire <= retire_next;
        end
    end

    // decoder output
    wire data_clk;

    clock_gate u_data_gate (
        .clk     (clk),
        .enable  (load),
        .test_en (test_mode),
        .gclk    (data_clk)
    );

    always @(posedge data_clk) begin
        dec_data <= (phase == RUN) ? beat_data : 96'd0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_valid <= 1'b0;
            dec_last  <= 1'b0;
            dec_count <= 4'd0;
            rdesc_end <= 1'b0;
            ro_idle   <= 1'b0;
        end else begin
            if (load) begin
                dec_valid <= 1'b1;
                dec_last  <= phase == EMPTY || last_beat;
                dec_count <= (phase == EMPTY) ? 4'd0 : (last_beat ? 4'd4 : 4'd8);
            end else if (dec_ready) begin
                dec_valid <= 1'b0;
            end
            rdesc_end <= dec_valid && dec_ready && dec_last;
            ro_idle   <= phase == IDLE && !dec_valid && busy == 64'd0;
        end
    end

endmodule
