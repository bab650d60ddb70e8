// Word fetch of the read-out. A row walker runs ahead of the beats: for each
// interleaver row it marks the entries whose word starts on that row and hands them
// to four issue ports (one per column modulo 4) as soon as the entry has no word on
// its way. The walker holds two rows, so that one entry that waits does not hold up
// the row after it. Each port holds up to two picks ahead of its address stage, so that
// picking never waits on the stages behind it, computes the word address and pushes the
// request into a two-deep queue of the lane that owns the word, once the port has a
// free staging slot. A queue offers its head to the lane only in a cycle in which no
// other lane is offered a read for the same port, which reserves the port's landing
// cycle. Parity words wholly at or beyond NCB are not fetched but marked zero.
module readout_fetch (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         start,

    input  wire [7:0]   rows,
    input  wire [4:0]   nd,
    input  wire [13:0]  base,
    input  wire [13:0]  base_par,
    input  wire [9:0]   zero_word,
    input  wire [9:0]   part_word,
    input  wire         part_en,

    input  wire [63:0]  entry_busy,
    input  wire [3:0]   slot_free,
    input  wire [11:0]  slot_index,
    input  wire [3:0]   replay_valid,
    input  wire [11:0]  replay_slot,
    input  wire [55:0]  replay_word,

    output wire [63:0]  picked,
    output reg  [63:0]  issued,
    output reg  [3:0]   issue_zero,
    output reg  [3:0]   issue_partial,
    output reg  [3:0]   port_push,
    output reg  [3:0]   replay_push,
    output reg  [15:0]  push_entry,
    output reg  [55:0]  push_word,

    output reg  [3:0]   rd_req_valid,
    input  wire [3:0]   rd_req_ready,
    output wire [47:0]  rd_req_addr,
    output wire [27:0]  rd_req_tag
);

    integer c;
    integer j;
    integer k;
    integer m;
    integer n;
    integer p;
    integer t;
    genvar  q;

    // row walker
    reg         active;
    reg  [7:0]  row;
    reg  [63:0] mask;
    reg  [63:0] ahead;
    reg  [7:0]  mask_row;
    reg  [63:0] row_mask;
    reg  [3:0]  offset [0:15];
    reg  [3:0]  sum;
    reg         first_sys;
    reg         first_par;

    // offsets P(c) R mod 16 per column class c[4:1]
    always @(*) begin
        for (j = 0; j < 16; j = j + 1) begin
            offset[j] = {j[0], j[1], j[2], j[3]} * rows[3:0];
        end
    end

    always @(*) begin
        mask_row = start ? 8'd0 : row + 8'd2;
        for (c = 0; c < 32; c = c + 1) begin
            sum       = offset[c >> 1] + mask_row[3:0];
            first_sys = (c < nd);
            first_par = (c + 1 < nd);
            row_mask[c] = (mask_row < rows)
                        && ((mask_row == {7'd0, first_sys})
                            || (mask_row > {7'd0, first_sys} && sum == 4'd0));
            row_mask[32 + c] = (mask_row < rows)
                             && ((mask_row == {7'd0, first_par})
                                 || (mask_row > {7'd0, first_par} && sum[2:0] == 3'd0));
        end
    end

    // port stages
    reg  [3:0]  a_valid;
    reg  [3:0]  spare_valid;
    wire [3:0]  a_stream;
    wire [2:0]  a_index [0:3];
    wire [7:0]  a_row [0:3];
    reg  [3:0]  b_valid;
    wire [3:0]  b_stream;
    wire [2:0]  b_index [0:3];
    wire [12:0] b_u [0:3];

    // multiples of R
    reg  [10:0] times3;
    reg  [10:0] times5;
    reg  [10:0] times7;
    reg  [10:0] multiple [0:7];

    wire times_clk;

    clock_gate u_times_gate (
        .clk     (clk),
        .enable  (start),
        .test_en (test_mode),
        .gclk    (times_clk)
    );

    always @(posedge times_clk) begin
        times3 <= {3'd0, rows} + {2'd0, rows, 1'b0};
        times5 <= {3'd0, rows} + {1'd0, rows, 2'b0};
        times7 <= {rows, 3'b0} - {3'd0, rows};
    end

    always @(*) begin
        multiple[0] = 11'd0;
        multiple[1] = {3'd0, rows};
        multiple[2] = {2'd0, rows, 1'b0};
        multiple[3] = times3;
        multiple[4] = {1'd0, rows, 2'b0};
        multiple[5] = times5;
        multiple[6] = {times3[9:0], 1'b0};
        multiple[7] = times7;
    end

    // lane queues
    reg  [3:0]  lane_push;
    reg  [3:0]  head_valid;
    reg  [3:0]  tail_valid;
    reg  [1:0]  rotation;
    reg  [1:0]  grant_port [0:3];
    reg  [3:0]  push;
    reg  [1:0]  candidate;
    reg  [3:0]  send_ready;
    reg  [13:0] send_word [0:3];
    reg  [2:0]  send_slot [0:3];

    // stage moves and picks
    reg  [3:0]  b_zero;
    reg  [3:0]  b_partial;
    reg  [13:0] b_word [0:3];
    reg  [9:0]  b_parity_word [0:3];
    reg  [3:0]  b_move;
    reg  [3:0]  a_move;
    reg  [3:0]  take;
    reg  [63:0] taken;
    reg  [63:0] taken_ahead;
    reg  [3:0]  pick_ahead;
    reg         found;
    reg  [2:0]  pick_index [0:3];
    reg  [3:0]  pick_stream;
    reg  [5:0]  entry;

    always @(*) begin
        for (m = 0; m < 4; m = m + 1) begin
            b_parity_word[m] = b_u[m][12:3];
            if (b_stream[m]) begin
                b_word[m]    = base_par + {4'd0, b_parity_word[m]};
                b_zero[m]    = b_parity_word[m] >= zero_word;
                b_partial[m] = part_en && b_parity_word[m] == part_word;
            end else begin
                b_word[m]    = base + {5'd0, b_u[m][12:4]};
                b_zero[m]    = 1'b0;
                b_partial[m] = 1'b0;
            end
        end
    end

    // A lost word of a port is sent again ahead of the port's next new word. It keeps
    // its slot, so it needs no free one.
    always @(*) begin
        for (m = 0; m < 4; m = m + 1) begin
            if (replay_valid[m]) begin
                send_ready[m] = 1'b1;
                send_word[m]  = replay_word[14*m +: 14];
                send_slot[m]  = replay_slot[3*m +: 3];
            end else begin
                send_ready[m] = b_valid[m] && !b_zero[m] && slot_free[m];
                send_word[m]  = b_word[m];
                send_slot[m]  = slot_index[3*m +: 3];
            end
            push_entry[4*m +: 4] = {b_stream[m], b_index[m]};
            push_word[14*m +: 14] = b_word[m];
        end
    end

    always @(*) begin
        push      = 4'd0;
        lane_push = 4'd0;
        for (k = 0; k < 4; k = k + 1) begin
            grant_port[k] = 2'd0;
        end
        for (k = 0; k < 4; k = k + 1) begin
            for (n = 0; n < 4; n = n + 1) begin
                candidate = rotation + n[1:0];
                if (!lane_push[k] && !tail_valid[k] && send_ready[candidate] && send_word[candidate][1:0] == k[1:0]) begin
                    lane_push[k]       = 1'b1;
                    grant_port[k]      = candidate;
                    push[candidate]    = 1'b1;
                end
            end
        end
        port_push   = push & ~replay_valid;
        replay_push = push & replay_valid;
    end

    always @(*) begin
        for (p = 0; p < 4; p = p + 1) begin
            b_move[p] = b_valid[p] && (b_zero[p] || port_push[p]);
            a_move[p] = a_valid[p] && (!b_valid[p] || b_move[p]);
        end

        taken       = 64'd0;
        taken_ahead = 64'd0;
        pick_ahead  = 4'd0;
        take        = 4'd0;
        pick_stream = 4'd0;
        for (p = 0; p < 4; p = p + 1) begin
            pick_index[p] = 3'd0;
            found = 1'b0;
            for (t = 0; t < 32; t = t + 1) begin
                entry = {t[0], t[3:1], p[1:0]};
                // The first entry in row and column order is taken or waited for:
                // skipping a busy one would let a later word take the staging slot
                // that this one needs, while the beat that frees the slot waits for it.
                if (!found && active && (t[4] ? (ahead[entry] && !mask[entry]) : mask[entry])) begin
                    found = 1'b1;
                    if (!spare_valid[p] && !entry_busy[entry]) begin
                        take[p]        = 1'b1;
                        pick_ahead[p]  = t[4];
                        pick_index[p]  = t[3:1];
                        pick_stream[p] = t[0];
                        if (t[4]) begin
                            taken_ahead[entry] = 1'b1;
                        end else begin
                            taken[entry] = 1'b1;
                        end
                    end
                end
            end
        end

        issued = 64'd0;
        for (p = 0; p < 4; p = p + 1) begin
            issued[{b_stream[p], b_index[p], p[1:0]}] = b_move[p];
            issue_zero[p]    = b_zero[p];
            issue_partial[p] = b_partial[p];
        end
    end

    // walker state
    // the walker starts one row before row 0 with an empty current mask
    assign picked = taken | taken_ahead;

    wire [63:0] remaining       = mask & ~taken;
    wire [63:0] remaining_ahead = ahead & ~taken_ahead;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            row    <= 8'd0;
        end else if (start) begin
            active <= 1'b1;
            row    <= 8'hff;
        end else if (active && remaining == 64'd0) begin
            if (row == rows - 8'd1) begin
                active <= 1'b0;
            end else begin
                row <= row + 8'd1;
            end
        end
    end

    // the row masks only change while the walker runs
    wire walk_clk;

    clock_gate u_walk_gate (
        .clk     (clk),
        .enable  (start || active),
        .test_en (test_mode),
        .gclk    (walk_clk)
    );

    always @(posedge walk_clk or negedge rst_n) begin
        if (!rst_n) begin
            mask  <= 64'd0;
            ahead <= 64'd0;
        end else if (start) begin
            mask  <= 64'd0;
            ahead <= row_mask;
        end else if (remaining != 64'd0) begin
            mask  <= remaining;
            ahead <= remaining_ahead;
        end else if (row == rows - 8'd1) begin
            mask  <= 64'd0;
            ahead <= 64'd0;
        end else begin
            mask  <= remaining_ahead;
            ahead <= row_mask;
        end
    end

    // port pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid     <= 4'd0;
            spare_valid <= 4'd0;
            b_valid <= 4'd0;
        end else begin
            a_valid     <= (a_valid & ~a_move) | spare_valid | take;
            spare_valid <= (spare_valid | take) & a_valid & ~a_move;
            b_valid <= (b_valid & ~b_move) | a_move;
        end
    end

    // port stage registers, on a clock gate per port and stage
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_port
            localparam [1:0] PORT = q;
            wire        a_clk;
            wire        spare_clk;
            wire        b_clk;
            wire        head_load = (!a_valid[q] || a_move[q]) && (spare_valid[q] || take[q]);
            wire        spare_load = take[q] && a_valid[q] && !a_move[q];
            reg         spare_stream;
            reg  [2:0]  spare_index;
            reg  [7:0]  spare_row;
            reg         a_stream_q;
            reg  [2:0]  a_index_q;
            reg  [7:0]  a_row_q;
            reg         b_stream_q;
            reg  [2:0]  b_index_q;
            reg  [12:0] b_u_q;

            clock_gate u_a_gate (
                .clk     (clk),
                .enable  (head_load),
                .test_en (test_mode),
                .gclk    (a_clk)
            );

            clock_gate u_spare_gate (
                .clk     (clk),
                .enable  (spare_load),
                .test_en (test_mode),
                .gclk    (spare_clk)
            );

            clock_gate u_b_gate (
                .clk     (clk),
                .enable  (a_move[q]),
                .test_en (test_mode),
                .gclk    (b_clk)
            );

            always @(posedge spare_clk) begin
                spare_stream <= pick_stream[q];
                spare_index  <= pick_index[q];
                spare_row    <= row + {7'd0, pick_ahead[q]};
            end

            always @(posedge a_clk) begin
                if (spare_valid[q]) begin
                    a_stream_q <= spare_stream;
                    a_index_q  <= spare_index;
                    a_row_q    <= spare_row;
                end else begin
                    a_stream_q <= pick_stream[q];
                    a_index_q  <= pick_index[q];
                    a_row_q    <= row + {7'd0, pick_ahead[q]};
                end
            end

            always @(posedge b_clk) begin
                b_stream_q <= a_stream_q;
                b_index_q  <= a_index_q;
                b_u_q      <= {multiple[{1'b0, PORT[0], PORT[1]}][9:0], 3'b000}
                            + {2'd0, multiple[{a_index_q[0], a_index_q[1], a_index_q[2]}]}
                            + {5'd0, a_row_q};
            end

            assign a_stream[q] = a_stream_q;
            assign a_index[q]  = a_index_q;
            assign a_row[q]    = a_row_q;
            assign b_stream[q] = b_stream_q;
            assign b_index[q]  = b_index_q;
            assign b_u[q]      = b_u_q;
        end
    endgenerate

    // lane request queues
    wire [3:0] lane_pop = rd_req_valid & rd_req_ready;
    wire [1:0] head_port [0:3];
    wire [1:0] tail_port [0:3];
    reg  [3:0] head_next;
    reg  [1:0] port_next [0:3];
    reg  [3:0] offer;
    reg  [3:0] offered;
    reg  [1:0] lane;

    // Landing reservation. A lane answers a read a fixed time after taking it unless
    // combining holds the read back, so offering each port's reads to one lane a cycle
    // keeps the landings of a port one a cycle. The lanes take turns at the front.
    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            head_next[k] = lane_pop[k] ? (tail_valid[k] || lane_push[k]) : (head_valid[k] || lane_push[k]);
            if (lane_pop[k] && tail_valid[k]) begin
                port_next[k] = tail_port[k];
            end else if (lane_pop[k] || !head_valid[k]) begin
                port_next[k] = grant_port[k];
            end else begin
                port_next[k] = head_port[k];
            end
        end
        offer   = 4'd0;
        offered = 4'd0;
        for (n = 0; n < 4; n = n + 1) begin
            lane = rotation + n[1:0];
            if (head_next[lane] && !offered[port_next[lane]]) begin
                offer[lane]              = 1'b1;
                offered[port_next[lane]] = 1'b1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_req_valid <= 4'd0;
            head_valid   <= 4'd0;
            tail_valid   <= 4'd0;
            rotation     <= 2'd0;
        end else begin
            rotation     <= rotation + 2'd1;
            rd_req_valid <= offer;
            head_valid   <= head_next;
            tail_valid   <= ~lane_pop & (tail_valid | (lane_push & head_valid));
        end
    end

    // queue registers per lane; the head loads from the tail when the tail is full
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_lane
            wire        head_clk;
            wire        tail_clk;
            wire        pop = lane_pop[q];
            wire [11:0] push_addr = send_word[grant_port[q]][13:2];
            wire [6:0]  push_tag = {2'd0, grant_port[q], send_slot[grant_port[q]]};
            reg  [11:0] head_addr;
            reg  [6:0]  head_tag;
            reg  [11:0] tail_addr;
            reg  [6:0]  tail_tag;

            clock_gate u_head_gate (
                .clk     (clk),
                .enable  (pop || (lane_push[q] && !head_valid[q])),
                .test_en (test_mode),
                .gclk    (head_clk)
            );

            clock_gate u_tail_gate (
                .clk     (clk),
                .enable  (lane_push[q] && head_valid[q] && !pop),
                .test_en (test_mode),
                .gclk    (tail_clk)
            );

            always @(posedge head_clk) begin
                if (pop && tail_valid[q]) begin
                    head_addr <= tail_addr;
                    head_tag  <= tail_tag;
                end else begin
                    head_addr <= push_addr;
                    head_tag  <= push_tag;
                end
            end

            always @(posedge tail_clk) begin
                tail_addr <= push_addr;
                tail_tag  <= push_tag;
            end

            assign rd_req_addr[12*q +: 12] = head_addr;
            assign rd_req_tag[7*q +: 7]    = head_tag;
            assign head_port[q]            = head_tag[4:3];
            assign tail_port[q]            = tail_tag[4:3];
        end
    endgenerate

endmodule
