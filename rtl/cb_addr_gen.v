// Inverse circular-buffer address generator (3GPP TS 36.212, clause 5.1.4.1). While a
// launch waits, R and k0 are worked out for it with a short sequential divide. Once
// the previous packet has ended, a run source walks the non-null positions from k0
// and the walker below cuts them into sub-beats, one a cycle, ahead of the data, so
// the walk is ready when the packet's first beat binds the launch. A sub-beat gives
// positions to LLRs first..end-1 of a beat, from at most two runs and inside two
// consecutive buffer words. Stage 1 then trims the sub-beat to the LLRs that the beat
// really combines and adds the slot's base word.
module cb_addr_gen (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        launch_valid,
    input  wire [12:0] launch_k,
    input  wire [5:0]  launch_f,
    input  wire [14:0] launch_ncb,
    input  wire [1:0]  launch_rv,
    input  wire        launch_newtx,
    input  wire [13:0] launch_base,
    input  wire        launch_bind,
    output reg         prep_done,
    input  wire        walk_start,

    output reg         desc_valid,
    output reg  [3:0]  desc_end,
    output wire [3:0]  ahead_closes,
    output wire        ahead_full,
    input  wire        s1_load,
    input  wire [3:0]  load_limit,

    output reg  [13:0] s1_word,
    output reg  [31:0] s1_slots,
    output reg  [1:0]  s1_over,
    output reg  [3:0]  s1_split,
    output reg         s1_split_high,
    output reg  [2:0]  s1_first,
    output reg  [3:0]  s1_second,
    output reg         s1_two_words
);

    // preparation of the waiting launch
    reg         prep_busy;
    reg  [2:0]  prep_step;
    reg  [7:0]  prep_rows;
    reg  [14:0] prep_rest;
    reg  [3:0]  prep_quotient;
    reg  [14:0] prep_k0;
    reg  [5:0]  prep_segment;

    wire [7:0]  launch_rows = launch_k[12:5] + 8'd1 + {7'd0, launch_k[4:0] > 5'd28};
    wire [14:0] divisor = {1'b0, prep_rows, 6'd0} >> prep_step[1:0];
    wire [14:0] ncb_less = launch_ncb - 15'd1;
    wire [14:0] eight_rows = {4'd0, prep_rows, 3'd0};
    wire [14:0] part_once = launch_rv[0] ? prep_rest : 15'd0;
    wire [14:0] part_twice = launch_rv[1] ? {prep_rest[13:0], 1'b0} : 15'd0;
    wire [3:0]  column_count = prep_quotient + 4'd1;
    wire [5:0]  rv_columns = (launch_rv[0] ? {2'd0, column_count} : 6'd0) + (launch_rv[1] ? {1'b0, column_count, 1'b0} : 6'd0);
    wire [5:0]  half_columns = rv_columns + 6'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prep_busy     <= 1'b0;
            prep_done     <= 1'b0;
            prep_step     <= 3'd0;
            prep_rows     <= 8'd0;
            prep_rest     <= 15'd0;
            prep_quotient <= 4'd0;
            prep_k0       <= 15'd0;
            prep_segment  <= 6'd0;
        end else if (!launch_valid || launch_bind) begin
            prep_busy <= 1'b0;
            prep_done <= 1'b0;
        end else if (!prep_busy && !prep_done) begin
            prep_busy     <= 1'b1;
            prep_step     <= 3'd0;
            prep_rows     <= launch_rows;
            prep_rest     <= ncb_less;
            prep_quotient <= 4'd0;
        end else if (prep_busy) begin
            prep_step <= prep_step + 3'd1;
            case (prep_step)
                3'd0, 3'd1, 3'd2, 3'd3: begin
                    if (prep_rest >= divisor) begin
                        prep_rest                          <= prep_rest - divisor;
                        prep_quotient[3 - prep_step[1:0]]  <= 1'b1;
                    end
                end
                3'd4: begin
                    prep_rest <= ncb_less - prep_rest;
                end
                3'd5: begin
                    prep_rest <= (prep_rest + eight_rows) >> 2;
                end
                3'd6: begin
                    prep_k0      <= {6'd0, prep_rows, 1'b0} + part_once + part_twice;
                    prep_segment <= (half_columns < 6'd16) ? {half_columns[4:0], 1'b0} : half_columns + 6'd16;
                end
                default: begin
                    prep_rest <= launch_ncb - prep_k0;
                    prep_busy <= 1'b0;
                    prep_done <= 1'b1;
                end
            endcase
        end
    end

    // slot being walked
    reg  [7:0]  rows;
    reg  [6:0]  null_limit;
    reg  [4:0]  dummies;
    reg  [14:0] ncb;
    reg  [5:0]  start_segment;
    reg  [13:0] base;
    reg         newtx;
    reg  [3:0]  k0_slot;

    wire [4:0]  launch_dummies = 5'd28 - launch_k[4:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rows          <= 8'd0;
            null_limit    <= 7'd0;
            dummies       <= 5'd0;
            ncb           <= 15'd0;
            start_segment <= 6'd0;
            base          <= 14'd0;
            newtx         <= 1'b0;
            k0_slot       <= 4'd0;
        end else if (walk_start) begin
            rows          <= prep_rows;
            null_limit    <= {2'd0, launch_dummies} + {1'b0, launch_f};
            dummies       <= launch_dummies;
            ncb           <= launch_ncb;
            start_segment <= prep_segment;
            base          <= launch_base;
            newtx         <= launch_newtx;
            k0_slot       <= prep_k0[3:0];
        end
    end

    // run source
    wire        run_valid;
    wire        run_take;
    wire [14:0] run_position;
    wire [8:0]  run_length;
    wire [3:0]  run_gap;
    wire        run_first_pass;

    cb_addr_gen_runs u_runs (
        .clk              (clk),
        .rst_n            (rst_n),
        .rows             (rows),
        .null_limit       (null_limit),
        .dummies          (dummies),
        .ncb              (ncb),
        .start_segment    (start_segment),
        .restart          (walk_start),
        .restart_segment  (prep_segment),
        .restart_position (prep_k0),
        .restart_room     (prep_rest),
        .run_valid        (run_valid),
        .run_take         (run_take),
        .run_position     (run_position),
        .run_length       (run_length),
        .run_gap          (run_gap),
        .run_first_pass   (run_first_pass)
    );

    // walker: current run A, next run B
    reg         a_valid;
    reg  [14:0] a_position;
    reg  [8:0]  a_length;
    reg         a_first_pass;
    reg         b_valid;
    reg  [14:0] b_position;
    reg  [8:0]  b_length;
    reg  [3:0]  b_gap;
    reg         b_first_pass;
    reg  [3:0]  need;


    wire        a_done = a_valid && (a_length[8:4] == 5'd0) && (a_length[3:0] <= need);
    wire        a_moves = !a_valid || a_done;
    // A run that ends short of the beat waits for the next run, so that both share one
    // sub-beat where they can.
    wire        queue_room;
    wire        b_wait = a_valid && a_done && !b_valid && (a_length[3:0] < need);
    wire        step = queue_room && !b_wait;
    wire [3:0]  take_a = a_done ? a_length[3:0] : need;
    wire [4:0]  a_end = {1'b0, a_position[3:0]} + {1'b0, take_a};

    // B continues the sub-beat when A runs out; a gap below 8 keeps it in the window
    wire        use_b = a_done && b_valid && !b_gap[3];
    wire [4:0]  b_start = {1'b0, a_position[3:0]} + {1'b0, a_length[3:0]} + {2'b00, b_gap[2:0]};
    wire [3:0]  need_b = need - a_length[3:0];
    wire        b_short = (b_length[8:3] == 6'd0) && (b_length[2:0] < need_b[2:0]);
    wire [3:0]  take_b = !use_b ? 4'd0 : (b_short ? {1'b0, b_length[2:0]} : need_b);
    wire [4:0]  b_end = b_start + {1'b0, take_b};
    wire [3:0]  taken = take_a + take_b;
    wire [2:0]  first = 3'd0 - need[2:0];
    // the first-pass LLRs of a sub-beat come first, and they end at its overwrite end
    wire [3:0]  push_over_end = {1'b0, first} + (a_first_pass ? take_a : 4'd0) + (b_first_pass ? take_b : 4'd0);
    wire        b_left = b_valid && ({5'd0, take_b} < b_length);
    wire        b_load = !b_valid || (step && a_moves);

    assign run_take = run_valid && b_load;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid      <= 1'b0;
            a_position   <= 15'd0;
            a_length     <= 9'd0;
            a_first_pass <= 1'b0;
            b_valid      <= 1'b0;
            b_position   <= 15'd0;
            b_length     <= 9'd0;
            b_gap        <= 4'd8;
            b_first_pass <= 1'b0;
            need         <= 4'd8;
        end else if (walk_start) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
            need    <= 4'd8;
        end else begin
            if (step) begin
                if (a_valid && !a_done) begin
                    a_position <= a_position + {11'd0, need};
                    a_length   <= a_length - {5'd0, need};
                end else begin
                    a_valid      <= b_left;
                    a_position   <= b_position + {11'd0, take_b};
                    a_length     <= b_length - {5'd0, take_b};
                    a_first_pass <= b_first_pass;
                end
                if (a_valid) begin
                    need <= (taken == need) ? 4'd8 : need - taken;
                end
            end
            if (b_load) begin
                b_valid      <= run_valid;
                b_position   <= run_position;
                b_length     <= run_length;
                b_gap        <= run_gap;
                b_first_pass <= run_first_pass;
            end
        end
    end

    // Places of the walker's sub-beat, one for each LLR of the beat that it covers, counted
    // from the start of its first word
    wire [3:0]  push_end = {1'b0, first} + taken;
    wire [4:0]  a_count = a_end - {1'b0, a_position[3:0]};
    reg  [7:0]  push_keep;
    reg  [39:0] push_place;
    reg  [3:0]  offset;
    integer     j;

    always @(*) begin
        for (j = 0; j < 8; j = j + 1) begin
            offset        = j[3:0] - {1'b0, first};
            push_keep[j]  = j >= first && j < push_end;
            push_place[5*j +: 5] = ({1'b0, offset} < a_count) ? {1'b0, a_position[3:0]} + {1'b0, offset}
                                                             : b_start + {1'b0, offset} - a_count;
        end
    end

    // Merging. Sub-beats of one beat that fall inside the same two words are joined into
    // one, so that a beat of a small code block leaves as one or two sub-beats and not
    // four. A joined sub-beat goes to the queue once its beat is complete or the next
    // sub-beat lies outside its words.
    wire        push = step && a_valid;
    reg         build_valid;
    reg  [10:0] build_word;
    reg  [3:0]  build_end;
    reg  [3:0]  build_over_end;
    reg  [39:0] build_place;

    wire [10:0] push_word = a_position[14:4];
    wire        push_low = (push_keep & {push_place[39], push_place[34], push_place[29], push_place[24],
                                         push_place[19], push_place[14], push_place[9], push_place[4]}) == 8'd0;
    wire        joins = build_valid && !build_end[3]
                     && (push_word == build_word || (push_word == build_word + 11'd1 && push_low));
    wire        shifted = push_word != build_word;
    wire        build_out = build_valid && queue_room && (build_end[3] || (push && !joins));
    reg  [39:0] join_place;
    integer     m;

    always @(*) begin
        for (m = 0; m < 8; m = m + 1) begin
            if (push_keep[m])
                join_place[5*m +: 5] = push_place[5*m +: 5] + (shifted ? 5'd16 : 5'd0);
            else
                join_place[5*m +: 5] = build_place[5*m +: 5];
        end
    end

    // the LLRs that a sub-beat covers run from its first index up to its end
    function [7:0] covered;
        input [2:0] from;
        input [3:0] upto;
        integer i;
        begin
            for (i = 0; i < 8; i = i + 1)
                covered[i] = i >= from && i < upto;
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            build_valid <= 1'b0;
        end else if (walk_start) begin
            build_valid <= 1'b0;
        end else if (push || build_out) begin
            build_valid <= push;
        end
    end

    always @(posedge clk) begin
        if (push) begin
            if (joins) begin
                build_end   <= push_end;
                build_place <= join_place;
                if (a_first_pass)
                    build_over_end <= push_over_end;
            end else begin
                build_word     <= push_word;
                build_end      <= push_end;
                build_over_end <= push_over_end;
                build_place    <= push_place;
            end
        end
    end

    // Sub-beat queue. Entry 0 is the head that stage 1 and the input read. The walk runs
    // ahead into the queue, so that the input can hold a beat back until every sub-beat
    // of it is queued and the beat then leaves in consecutive cycles.
    localparam DEPTH = 3;

    reg  [DEPTH-1:0] queue_valid;
    reg  [DEPTH-1:0] queue_closes;
    reg  [58:0]      queue_entry [0:DEPTH-1];

    wire [58:0] entry_in = {build_end, build_word, build_over_end, build_place};
    wire        enter = build_out;
    wire        pop = s1_load;

    reg  [DEPTH-1:0] valid_next;
    reg  [DEPTH-1:0] closes_next;
    integer          q;

    always @(*) begin
        for (q = 0; q < DEPTH; q = q + 1) begin
            if (pop) begin
                if (q < DEPTH - 1 && queue_valid[(q + 1) % DEPTH]) begin
                    valid_next[q]  = 1'b1;
                    closes_next[q] = queue_closes[(q + 1) % DEPTH];
                end else begin
                    valid_next[q]  = queue_valid[q] && enter;
                    closes_next[q] = queue_valid[q] && enter && build_end[3];
                end
            end else if (queue_valid[q]) begin
                valid_next[q]  = 1'b1;
                closes_next[q] = queue_closes[q];
            end else begin
                valid_next[q]  = enter && (q == 0 || queue_valid[(q + DEPTH - 1) % DEPTH]);
                closes_next[q] = enter && (q == 0 || queue_valid[(q + DEPTH - 1) % DEPTH]) && build_end[3];
            end
        end
    end

    // the walker holds while the queue could not take a finished sub-beat
    assign queue_room = !queue_valid[DEPTH-1] || pop;
    // A finished sub-beat in the join register enters the queue behind its entries, so
    // it counts as the place after them.
    wire        build_closes_next = push ? push_end[3] : (!build_out && build_valid && build_end[3]);

    assign ahead_closes = walk_start ? 4'd0 : {build_closes_next, closes_next};
    assign ahead_full = !walk_start && valid_next[DEPTH-1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_valid  <= {DEPTH{1'b0}};
            queue_closes <= {DEPTH{1'b0}};
        end else if (walk_start) begin
            queue_valid  <= {DEPTH{1'b0}};
            queue_closes <= {DEPTH{1'b0}};
        end else begin
            queue_valid  <= valid_next;
            queue_closes <= closes_next;
        end
    end

    integer          r;

    always @(posedge clk) begin
        for (r = 0; r < DEPTH; r = r + 1) begin
            if (pop) begin
                if (r < DEPTH - 1 && queue_valid[(r + 1) % DEPTH])
                    queue_entry[r] <= queue_entry[(r + 1) % DEPTH];
                else if (queue_valid[r] && enter)
                    queue_entry[r] <= entry_in;
            end else if (!queue_valid[r] && enter && (r == 0 || queue_valid[(r + DEPTH - 1) % DEPTH])) begin
                queue_entry[r] <= entry_in;
            end
        end
    end

    wire [58:0] head_entry    = queue_entry[0];
    wire [10:0] desc_word     = head_entry[54:44];
    wire [3:0]  desc_over_end = head_entry[43:40];
    wire [39:0] desc_place    = head_entry[39:0];

    always @(*) begin
        desc_valid = queue_valid[0];
        desc_end   = head_entry[58:55];
    end

    // each sub-beat starts at the LLR index where the one before it ended
    reg  [2:0]  desc_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_first <= 3'd0;
        end else if (walk_start) begin
            desc_first <= 3'd0;
        end else if (pop) begin
            desc_first <= desc_end[2:0];
        end
    end

    // stage 1: trim to the beat's LLR count, slot mask over both words
    wire [3:0]  trim_end = (load_limit < desc_end) ? load_limit : desc_end;
    wire [7:0]  trim_keep = covered(desc_first, trim_end);
    wire [7:0]  trim_over = trim_keep & covered(desc_first, desc_over_end);
    reg  [31:0] trim_slots;
    reg  [3:0]  low_count;
    reg  [1:0]  over_words;
    reg  [1:0]  add_words;
    integer     n;

    always @(*) begin
        low_count  = 4'd0;
        trim_slots = 32'd0;
        over_words = 2'd0;
        add_words  = 2'd0;
        for (n = 0; n < 8; n = n + 1) begin
            if (trim_keep[n]) begin
                trim_slots[desc_place[5*n +: 5]] = 1'b1;
                if (!desc_place[5*n + 4])
                    low_count = low_count + 4'd1;
                if (trim_over[n])
                    over_words[desc_place[5*n + 4]] = 1'b1;
                else
                    add_words[desc_place[5*n + 4]] = 1'b1;
            end
        end
    end

    // A sub-beat that ends the first pass and starts the second can hold both in the
    // word of k0. Its slots below k0 overwrite and the rest add, so that the word still
    // goes to its lane as one update.
    wire [1:0]  split_words = over_words & add_words;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_word      <= 14'd0;
            s1_slots     <= 32'd0;
            s1_over      <= 2'd0;
            s1_split     <= 4'd0;
            s1_split_high <= 1'b0;
            s1_first     <= 3'd0;
            s1_second    <= 4'd0;
            s1_two_words <= 1'b0;
        end else if (s1_load) begin
            s1_word      <= base + {3'd0, desc_word};
            s1_slots     <= trim_slots;
            s1_over      <= newtx ? over_words : 2'd0;
            s1_split     <= (newtx && split_words != 2'd0) ? k0_slot : 4'd0;
            s1_split_high <= split_words[1];
            s1_first     <= desc_first;
            s1_second    <= {1'b0, desc_first} + low_count;
            s1_two_words <= trim_slots[31:16] != 16'd0;
        end
    end

endmodule
