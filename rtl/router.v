// Router from stage 1 to the four lanes. A sub-beat touches at most two consecutive
// buffer words, which always belong to two different lanes, so it needs at most one
// update per lane. Each update waits in its lane's two-entry strip queue until the lane
// takes it; a sub-beat that cannot place both updates moves to a skid register and
// holds stage 1. A queue takes an update while its second entry is empty, so the lanes'
// ready signals, which cross the strip, only pop the queues and never reach a stall
// decision.
module router (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         launch_bind,
    input  wire [1:0]   launch_shift,

    input  wire         s1_load,
    output wire         s1_ready,
    input  wire [47:0]  s1_data,
    input  wire [13:0]  s1_word,
    input  wire [31:0]  s1_slots,
    input  wire [1:0]   s1_over,
    input  wire [3:0]   s1_split,
    input  wire         s1_split_high,
    input  wire [2:0]   s1_first,
    input  wire [3:0]   s1_second,
    input  wire         s1_two_words,

    output wire         front_empty,
    output wire         router_empty,

    output wire [3:0]   upd_valid,
    input  wire [3:0]   upd_ready,
    output wire [47:0]  upd_addr,
    output wire [191:0] upd_llr,
    output wire [63:0]  upd_slot_mask,
    output wire [63:0]  upd_over_mask,
    output wire [7:0]   upd_shift
);

    reg         s1_valid;
    reg  [1:0]  shift;

    // skid copy of stage 1
    reg         skid_valid;
    reg         skid_low_sent;
    reg         skid_high_sent;
    reg  [47:0] skid_data;
    reg  [13:0] skid_word;
    reg  [31:0] skid_slots;
    reg  [1:0]  skid_over;
    reg  [3:0]  skid_split;
    reg         skid_split_high;
    reg  [2:0]  skid_first;
    reg  [3:0]  skid_second;
    reg         skid_two_words;

    assign s1_ready     = !s1_valid || !skid_valid;
    assign front_empty  = !s1_valid && !skid_valid;
    assign router_empty = front_empty && upd_valid == 4'd0;

    // a lane's queue has room while its second entry is empty
    wire [3:0]  lane_free;

    // sub-beat in the router
    wire        in_valid     = skid_valid || s1_valid;
    wire [47:0] in_data      = skid_valid ? skid_data : s1_data;
    wire [13:0] in_word      = skid_valid ? skid_word : s1_word;
    wire [31:0] in_slots     = skid_valid ? skid_slots : s1_slots;
    wire [1:0]  in_over      = skid_valid ? skid_over : s1_over;
    wire [3:0]  in_split     = skid_valid ? skid_split : s1_split;
    wire        in_split_high = skid_valid ? skid_split_high : s1_split_high;
    wire [2:0]  in_first     = skid_valid ? skid_first : s1_first;
    wire [3:0]  in_second    = skid_valid ? skid_second : s1_second;
    wire        in_two_words = skid_valid ? skid_two_words : s1_two_words;

    // LLRs packed from the first one of each word
    wire [47:0] low_llr  = in_data >> (6 * in_first);
    wire [47:0] high_llr = in_data >> (6 * in_second);
    wire [13:0] high_word = in_word + 14'd1;
    wire [1:0]  low_lane  = in_word[1:0];
    wire [1:0]  high_lane = high_word[1:0];

    wire        low_pending  = in_valid && !(skid_valid && skid_low_sent);
    wire        high_pending = in_valid && in_two_words && !(skid_valid && skid_high_sent);
    wire        in_mixed = in_split != 4'd0;
    wire        low_go  = low_pending && lane_free[low_lane];
    wire        high_go = high_pending && lane_free[high_lane];
    wire        complete = (!low_pending || low_go) && (!high_pending || high_go);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            shift    <= 2'd0;
        end else begin
            if (s1_ready) begin
                s1_valid <= s1_load;
            end
            if (launch_bind) begin
                shift <= launch_shift;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid     <= 1'b0;
            skid_low_sent  <= 1'b0;
            skid_high_sent <= 1'b0;
            skid_data      <= 48'd0;
            skid_word      <= 14'd0;
            skid_slots     <= 32'd0;
            skid_over      <= 2'd0;
            skid_split     <= 4'd0;
            skid_split_high <= 1'b0;
            skid_first     <= 3'd0;
            skid_second    <= 4'd0;
            skid_two_words <= 1'b0;
        end else begin
            skid_valid     <= in_valid && !complete;
            skid_low_sent  <= (skid_valid && skid_low_sent) || low_go;
            skid_high_sent <= (skid_valid && skid_high_sent) || high_go;
            if (!skid_valid) begin
                skid_data      <= s1_data;
                skid_word      <= s1_word;
                skid_slots     <= s1_slots;
                skid_over      <= s1_over;
                skid_split     <= s1_split;
                skid_split_high <= s1_split_high;
                skid_first     <= s1_first;
                skid_second    <= s1_second;
                skid_two_words <= s1_two_words;
            end
        end
    end

    // strip queues: the head drives the lane port, the tail holds an update while the lane
    // is busy
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_strip
            localparam [1:0] LANE = lane;
            reg        strip_valid;
            reg [11:0] strip_addr;
            reg [47:0] strip_llr;
            reg [15:0] strip_slots;
            reg        strip_over;
            reg        strip_mixed;
            reg [1:0]  strip_shift;
            reg        tail_valid;
            reg [11:0] tail_addr;
            reg [47:0] tail_llr;
            reg [15:0] tail_slots;
            reg        tail_over;
            reg        tail_mixed;
            reg [1:0]  tail_shift;
            reg [11:0] new_addr;
            reg [47:0] new_llr;
            reg [15:0] new_slots;
            reg        new_over;
            reg        new_mixed;
            reg [3:0]  split;

            wire load_low  = low_go && low_lane == LANE;
            wire load_high = high_go && high_lane == LANE;
            wire push      = load_low || load_high;
            wire pop       = strip_valid && upd_ready[lane];
            wire head_load = (!strip_valid || pop) && (tail_valid || push);
            wire tail_load = push && strip_valid && !pop;

            always @(*) begin
                if (load_low) begin
                    new_addr  = in_word[13:2];
                    new_llr   = low_llr;
                    new_slots = in_slots[15:0];
                    new_over  = in_over[0];
                    new_mixed = in_mixed && !in_split_high;
                end else begin
                    new_addr  = high_word[13:2];
                    new_llr   = high_llr;
                    new_slots = in_slots[31:16];
                    new_over  = in_over[1];
                    new_mixed = in_mixed && in_split_high;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    strip_valid <= 1'b0;
                    tail_valid  <= 1'b0;
                end else begin
                    strip_valid <= (strip_valid && !pop) || tail_valid || push;
                    tail_valid  <= (tail_valid || push) && strip_valid && !pop;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    strip_addr  <= 12'd0;
                    strip_llr   <= 48'd0;
                    strip_slots <= 16'd0;
                    strip_over  <= 1'b0;
                    strip_mixed <= 1'b0;
                    strip_shift <= 2'd0;
                end else if (head_load) begin
                    if (tail_valid) begin
                        strip_addr  <= tail_addr;
                        strip_llr   <= tail_llr;
                        strip_slots <= tail_slots;
                        strip_over  <= tail_over;
                        strip_mixed <= tail_mixed;
                        strip_shift <= tail_shift;
                    end else begin
                        strip_addr  <= new_addr;
                        strip_llr   <= new_llr;
                        strip_slots <= new_slots;
                        strip_over  <= new_over;
                        strip_mixed <= new_mixed;
                        strip_shift <= shift;
                    end
                end
            end

            always @(posedge clk) begin
                if (tail_load) begin
                    tail_addr  <= new_addr;
                    tail_llr   <= new_llr;
                    tail_slots <= new_slots;
                    tail_over  <= new_over;
                    tail_mixed <= new_mixed;
                    tail_shift <= shift;
                end
            end

            // The split word of a code block is its only one. The lane's first update of
            // that word, at k0, comes before it and after any split word before it, so a
            // lane never holds two split updates and one split register serves both entries.
            always @(posedge clk) begin
                if (push && new_mixed)
                    split <= in_split;
            end

            assign lane_free[lane]              = !tail_valid;
            assign upd_valid[lane]              = strip_valid;
            assign upd_addr[12*lane +: 12]      = strip_addr;
            assign upd_llr[48*lane +: 48]       = strip_llr;
            assign upd_slot_mask[16*lane +: 16] = strip_slots;
            // the lane ignores overwrite bits outside the slot mask
            assign upd_over_mask[16*lane +: 16] = !strip_over ? 16'd0 : strip_mixed ? ~(16'hffff << split) : 16'hffff;
            assign upd_shift[2*lane +: 2]       = strip_shift;
        end
    endgenerate

endmodule
