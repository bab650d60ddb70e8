// LLR port and packet control. Beats enter a two-entry skid buffer whose head waits
// until the address generator has cut it into sub-beats. Each packet is bound to the
// launch at the head of the queue, counted against E, cleared first when a new
// transmission does not fill its buffer, and completed once the router has drained
// and every lane is idle. Beats outside a packet are taken and dropped.
module llr_in (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        llr_valid,
    output reg         llr_ready,
    input  wire [47:0] llr_data,
    input  wire        llr_first,
    input  wire        llr_last,
    input  wire [3:0]  llr_count,

    input  wire        launch_valid,
    output wire        launch_ready,
    input  wire        launch_drop,
    output wire        launch_claim,
    input  wire [2:0]  launch_slot,
    input  wire [16:0] launch_e,
    input  wire [14:0] launch_ncb,
    input  wire        launch_newtx,
    input  wire        launch_first,
    input  wire [13:0] launch_base,
    output wire        launch_bind,
    output wire        walk_start,

    output reg         done_valid,
    input  wire        done_ready,
    output reg  [2:0]  done_slot,
    output reg         done_error,
    output reg         in_idle,

    input  wire        prep_done,
    input  wire        desc_valid,
    input  wire [3:0]  desc_end,
    input  wire [3:0]  ahead_closes,
    input  wire        ahead_full,
    output wire [47:0] beat_data,
    output wire        s1_load,
    output wire [3:0]  load_limit,
    output wire        advance,
    output wire [2:0]  advance_count,

    input  wire        s1_ready,
    input  wire        front_empty,
    input  wire        router_empty,

    output wire [3:0]  clr_valid,
    input  wire [3:0]  clr_ready,
    output wire [47:0] clr_addr,
    output wire [39:0] clr_len,
    input  wire [3:0]  st_idle
);

    localparam [1:0] NONE   = 2'd0;
    localparam [1:0] BOUND  = 2'd1;
    localparam [1:0] ACTIVE = 2'd2;
    localparam [1:0] OVER   = 2'd3;

    // lanes report idle from registers, so the drain check waits this long after traffic
    localparam [2:0] SETTLE = 3'd4;

    // skid buffer: head and spare
    reg         head_valid;
    reg  [47:0] head_data;
    reg         head_first;
    reg         head_last;
    reg  [3:0]  head_count;
    reg         spare_valid;
    reg  [47:0] spare_data;
    reg         spare_first;
    reg         spare_last;
    reg  [3:0]  spare_count;

    // packet state
    reg  [1:0]  state;
    reg  [16:0] remaining;
    reg  [3:0]  limit;
    reg  [2:0]  slot;
    reg         finish_pending;
    reg  [2:0]  finish_slot;
    reg         finish_error;
    reg         port_open;
    reg  [1:0]  port_packets;
    reg  [2:0]  settle;

    // clear of the bound slot's buffer
    reg         clear_waiting;
    reg  [3:0]  clear_request;
    reg  [11:0] clear_row;
    reg  [11:0] clear_row_next;
    reg  [1:0]  clear_lane;
    reg  [9:0]  clear_words;
    reg  [1:0]  clear_spill;
    wire        clearing = clear_waiting || (clear_request != 4'd0);

    // beat at the head
    wire        packet_beat = head_valid && ((state == BOUND && head_first) || (state == ACTIVE && !head_first));
    wire        stray_beat = head_valid && !head_first && (state == NONE || state == BOUND);
    wire        overrun_beat = head_valid && state == OVER && !head_first;
    wire        cut = head_valid && head_first && (state == ACTIVE || state == OVER);
    wire        joinable = desc_valid && s1_ready && !finish_pending && !clearing;
    wire        last_sub = desc_end >= limit;
    wire        beat_done = packet_beat && joinable && last_sub;
    wire        take = beat_done || stray_beat || overrun_beat;
    wire [16:0] remaining_after = remaining - {13'd0, limit};
    wire        packet_end = cut || (beat_done && head_last) || (overrun_beat && head_last);
    wire        end_error = cut || state == OVER || {13'd0, head_count} != remaining;

    // A packet that ends before E LLRs leaves the sequence where its last LLR took it.
    // The sequence then moves on over the LLRs that never came, eight a cycle, so that
    // the next code block of the codeword starts at its own position. The next launch
    // waits for that unless it starts a new codeword, whose seed ends the skip.
    // remaining keeps those LLRs once the packet has ended
    wire        skipping = state == NONE && remaining != 17'd0;
    wire [2:0]  skip_step = (remaining[16:3] != 14'd0) ? 3'd0 : remaining[2:0];
    wire [16:0] remaining_skipped = remaining - ((skip_step == 3'd0) ? 17'd8 : {14'd0, skip_step});

    assign beat_data     = head_data;
    assign s1_load       = packet_beat && joinable;
    assign load_limit    = limit;
    assign advance       = beat_done || skipping;
    assign advance_count = beat_done ? limit[2:0] : skip_step;

    // The walk for the waiting launch starts as soon as the last packet has ended, but
    // the launch is only taken when its packet's first beat is at the head, so that a
    // launch whose packet never comes is still discarded by presetn.
    reg         armed;

    assign walk_start   = launch_valid && prep_done && !armed && state == NONE;
    wire        skip_done = !skipping || launch_first;

    assign launch_ready = armed && state == NONE && skip_done && front_empty && head_valid && head_first;
    assign launch_bind  = launch_valid && launch_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
        end else if (!launch_valid || launch_bind) begin
            armed <= 1'b0;
        end else if (walk_start) begin
            armed <= 1'b1;
        end
    end

    // port side; a beat's LLR count is resolved as it enters
    wire        accept = llr_valid && llr_ready;
    wire [3:0]  port_count = (!llr_last || llr_count == 4'd0 || llr_count > 4'd8) ? 4'd8 : llr_count;
    wire        head_free = !head_valid || take;
    wire        spare_next = spare_valid ? !head_free : (accept && !head_free);
    wire        open_next = accept ? (!llr_last && (llr_first || port_open)) : port_open;
    wire [1:0]  packets_next = port_packets + {1'b0, accept && llr_first} - {1'b0, packet_end};
    wire [1:0]  state_next_bound = (state != NONE && !packet_end) || launch_bind ? 2'd1 : 2'd0;

    // A waiting launch is claimed once the first beat of its packet has been taken,
    // and the crossing then keeps it through a presetn. A launch that the crossing
    // drops at this edge opens the port to no new packet, so that no first beat is
    // taken for a launch that is already gone.
    // A waiting launch opens the port only once its walk is set up, so that a first beat
    // never waits at the head for the address generator and every accepted LLR reaches
    // its bank within the combine latency.
    wire        unbound_packet = port_packets > {1'b0, state != NONE};
    wire        first_ready = ahead_full || ahead_closes[2:0] != 3'd0;
    wire        launch_offer = launch_valid && !launch_bind && (!launch_drop || launch_claim) && armed && skip_done && first_ready;
    wire [1:0]  launches = state_next_bound + {1'b0, launch_offer};

    assign launch_claim = launch_valid && (unbound_packet || (accept && llr_first));

    // Every LLR must reach its bank within 12 cycles of its acceptance, so the port only
    // takes a beat of a packet being combined once all of its sub-beats are queued close
    // enough to the head: a first beat within three queue places, as its launch binds
    // first, and any other beat within four. A full queue opens the port once nothing
    // ahead of it can drain the queue, to avoid a dead lock on a beat that is cut into
    // more sub-beats than that.
    wire [2:0]  queued_beats = {2'd0, ahead_closes[0]} + {2'd0, ahead_closes[1]}
                             + {2'd0, ahead_closes[2]} + {2'd0, ahead_closes[3]};
    wire        head_next = head_free ? (spare_valid || accept) : 1'b1;
    wire        beat_ready = (ahead_full && !head_next) || queued_beats > {2'd0, head_next};
    wire        dropping_next = !launch_bind && !packet_end
                              && (state == OVER || (beat_done && remaining_after == 17'd0));
    wire        gate_next = !open_next || dropping_next || beat_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            llr_ready   <= 1'b0;
            head_valid  <= 1'b0;
            head_data   <= 48'd0;
            head_first  <= 1'b0;
            head_last   <= 1'b0;
            head_count  <= 4'd0;
            spare_valid <= 1'b0;
            spare_data  <= 48'd0;
            spare_first <= 1'b0;
            spare_last  <= 1'b0;
            spare_count <= 4'd0;
            port_open    <= 1'b0;
            port_packets <= 2'd0;
        end else begin
            if (head_free) begin
                head_valid <= spare_valid || accept;
                if (spare_valid) begin
                    head_data  <= spare_data;
                    head_first <= spare_first;
                    head_last  <= spare_last;
                    head_count <= spare_count;
                end else begin
                    head_data  <= llr_data;
                    head_first <= llr_first;
                    head_last  <= llr_last;
                    head_count <= port_count;
                end
            end
            if (!spare_valid) begin
                spare_data  <= llr_data;
                spare_first <= llr_first;
                spare_last  <= llr_last;
                spare_count <= port_count;
            end
            spare_valid  <= spare_next;
            port_open    <= open_next;
            port_packets <= packets_next;
            llr_ready    <= !spare_next && (open_next || packets_next < launches) && gate_next;
        end
    end

    // LLRs of the head beat that the packet combines, kept in a register for timing
    wire [3:0]  count_next = !head_free ? head_count : (spare_valid ? spare_count : port_count);
    wire [16:0] remaining_next = launch_bind ? launch_e : (beat_done ? remaining_after : (skipping ? remaining_skipped : remaining));
    wire        few_next = remaining_next[16:4] == 13'd0 && remaining_next[3:0] < count_next;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            limit <= 4'd0;
        end else begin
            limit <= few_next ? remaining_next[3:0] : count_next;
        end
    end

    wire        drained = router_empty && settle == 3'd0 && st_idle == 4'hf;
    wire        done_taken = finish_pending && drained && !done_valid;

    // packet
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= NONE;
            remaining      <= 17'd0;
            slot           <= 3'd0;
            finish_pending <= 1'b0;
            finish_slot    <= 3'd0;
            finish_error   <= 1'b0;
        end else begin
            if (done_taken) begin
                finish_pending <= 1'b0;
            end
            if (launch_bind) begin
                state     <= BOUND;
                remaining <= launch_e;
                slot      <= launch_slot;
            end else begin
                if (beat_done) begin
                    remaining <= remaining_after;
                end else if (skipping) begin
                    remaining <= remaining_skipped;
                end
                if (packet_end) begin
                    state          <= NONE;
                    finish_pending <= 1'b1;
                    finish_slot    <= slot;
                    finish_error   <= end_error;
                end else if (beat_done) begin
                    state <= (remaining_after == 17'd0) ? OVER : ACTIVE;
                end
            end
        end
    end

    // completion once the router is empty and every lane has settled idle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle     <= SETTLE;
            done_valid <= 1'b0;
            done_slot  <= 3'd0;
            done_error <= 1'b0;
            in_idle    <= 1'b0;
        end else begin
            if (!router_empty || clr_valid != 4'd0) begin
                settle <= SETTLE;
            end else if (settle != 3'd0) begin
                settle <= settle - 3'd1;
            end
            if (done_taken) begin
                done_valid <= 1'b1;
                done_slot  <= finish_slot;
                done_error <= finish_error;
            end else if (done_ready) begin
                done_valid <= 1'b0;
            end
            in_idle <= state == NONE && !launch_bind && !finish_pending && !done_valid && drained && !clearing && !skipping;
        end
    end

    // clear ranges per lane, started once the previous packet has completed
    wire [10:0] last_word = launch_ncb[14:4] - {10'd0, launch_ncb[3:0] == 4'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_waiting  <= 1'b0;
            clear_request  <= 4'd0;
            clear_row      <= 12'd0;
            clear_row_next <= 12'd0;
            clear_lane     <= 2'd0;
            clear_words    <= 10'd0;
            clear_spill    <= 2'd0;
        end else begin
            if (launch_bind) begin
                clear_waiting  <= launch_newtx && ({2'd0, launch_ncb} > launch_e);
                clear_row      <= launch_base[13:2];
                clear_row_next <= launch_base[13:2] + 12'd1;
                clear_lane     <= launch_base[1:0];
                clear_words    <= {1'b0, last_word[10:2]} + 10'd1;
                clear_spill    <= last_word[1:0];
            end else if (clear_waiting && !finish_pending) begin
                clear_waiting <= 1'b0;
                clear_request <= 4'hf;
            end else begin
                clear_request <= clear_request & ~clr_ready;
            end
        end
    end

    // lanes below the base's lane start one row further on
    wire [3:0]  below_base = (4'd1 << clear_lane) - 4'd1;

    // The range of each lane goes out from registers, because the wires to the far lanes
    // take most of a cycle. The range is set at the launch and clr_valid rises one edge
    // later at the earliest, so the registers hold the new range by then.
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_clear
            localparam [1:0] LANE = lane;
            wire [1:0] skip = LANE - clear_lane;
            reg  [11:0] range_addr;
            reg  [9:0]  range_len;

            always @(posedge clk) begin
                range_addr <= below_base[lane] ? clear_row_next : clear_row;
                range_len  <= (clear_spill < skip) ? clear_words - 10'd1 : clear_words;
            end

            assign clr_valid[lane]         = clear_request[lane];
            assign clr_addr[12*lane +: 12] = range_addr;
            assign clr_len[10*lane +: 10]  = range_len;
        end
    endgenerate

endmodule
