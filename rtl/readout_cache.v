// Column cache of the read-out. Each of the 64 entries (systematic and parity, one
// per interleaver column) holds the current word that the beat assembly reads. Each
// issue port (column modulo 4) owns eight staging slots that any lane can fill, and a
// lane's response lands through its port's one lane select, which the fetch's landing
// reservation keeps to one lane a cycle when the lanes answer on time. A word moves into
// its entry once the entry's current word has been retired, over the port's move bus, in
// the order the slots were taken.
module readout_cache (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          test_mode,
    input  wire          clear,

    input  wire [63:0]   picked,
    input  wire [63:0]   issued,
    input  wire [3:0]    issue_zero,
    input  wire [3:0]    issue_partial,

    input  wire [3:0]    port_push,
    input  wire [15:0]   push_entry,
    input  wire [55:0]   push_word,
    input  wire [3:0]    replay_push,
    output reg  [3:0]    slot_free,
    output reg  [11:0]   slot_index,
    output reg  [3:0]    replay_valid,
    output reg  [11:0]   replay_slot,
    output reg  [55:0]   replay_word,

    input  wire [3:0]    rd_rsp_valid,
    input  wire [27:0]   rd_rsp_tag,
    input  wire [255:0]  rd_rsp_data,

    input  wire [63:0]   retire,

    output reg  [63:0]   cur_valid,
    output reg  [63:0]   busy,
    output reg  [31:0]   cur_zero,
    output reg  [31:0]   cur_partial,
    output wire [4095:0] cur_word
);

    integer i;
    integer k;
    integer b;
    integer l;
    genvar e;
    genvar q;

    // staging slot state, slot 8p + s belongs to port p
    reg  [31:0] used;
    reg  [31:0] full;
    reg  [31:0] lost;
    reg  [5:0]  slot_entry [0:31];
    wire [13:0] slot_address [0:31];
    reg  [31:0] allocate;
    reg  [31:0] resend;
    wire [63:0] slot_word [0:31];

    // first free and first lost slot per port
    always @(*) begin
        for (b = 0; b < 4; b = b + 1) begin
            slot_free[b]           = 1'b0;
            slot_index[3*b +: 3]   = 3'd0;
            replay_valid[b]        = 1'b0;
            replay_slot[3*b +: 3]  = 3'd0;
            for (i = 7; i >= 0; i = i - 1) begin
                if (!used[8*b + i]) begin
                    slot_free[b]         = 1'b1;
                    slot_index[3*b +: 3] = i[2:0];
                end
                if (lost[8*b + i]) begin
                    replay_valid[b]       = 1'b1;
                    replay_slot[3*b +: 3] = i[2:0];
                end
            end
            replay_word[14*b +: 14] = slot_address[8*b + replay_slot[3*b +: 3]];
        end
        for (i = 0; i < 32; i = i + 1) begin
            allocate[i] = port_push[i >> 3] && slot_index[3*(i >> 3) +: 3] == i[2:0];
            resend[i]   = replay_push[i >> 3] && replay_slot[3*(i >> 3) +: 3] == i[2:0];
        end
    end

    // Landing. The tag names the port and slot, and each port takes the word of the
    // lowest lane that answers it. A second lane meets it only when a lane has held a
    // read back behind a pass or a clear on its bank. That word is dropped and its slot
    // marked lost, to be read again from the address kept with the slot.
    reg  [15:0] win;
    reg  [3:0]  claimed;
    reg  [63:0] land_word [0:3];
    reg  [31:0] arrive;
    reg  [31:0] drop;

    always @(*) begin
        for (b = 0; b < 4; b = b + 1) begin
            claimed[b]   = 1'b0;
            land_word[b] = 64'd0;
            for (l = 0; l < 4; l = l + 1) begin
                win[4*b + l] = rd_rsp_valid[l] && rd_rsp_tag[7*l + 3 +: 2] == b[1:0] && !claimed[b];
                claimed[b]   = claimed[b] || win[4*b + l];
                land_word[b] = land_word[b] | (rd_rsp_data[64*l +: 64] & {64{win[4*b + l]}});
            end
        end
        for (i = 0; i < 32; i = i + 1) begin
            arrive[i] = 1'b0;
            drop[i]   = 1'b0;
            for (l = 0; l < 4; l = l + 1) begin
                if (rd_rsp_valid[l] && rd_rsp_tag[7*l +: 5] == i[4:0]) begin
                    arrive[i] = arrive[i] || win[4*(i >> 3) + l];
                    drop[i]   = drop[i] || !win[4*(i >> 3) + l];
                end
            end
        end
    end

    // Move order. Each bus moves the words of its eight slots in the order in which the
    // slots were taken, which is the order of first use, so the word that the beats need
    // next is always at the head. The head is known from registers, and only the test
    // whether its entry is free waits for this cycle's retire.
    reg  [63:0] entry_free;
    reg  [2:0]  order_id [0:31];
    reg  [2:0]  order_read [0:3];
    reg  [2:0]  order_write [0:3];
    reg  [3:0]  order_count [0:3];
    reg  [2:0]  head_id;
    reg  [4:0]  head_slot [0:3];
    reg  [31:0] select [0:3];
    reg  [3:0]  move_any;
    reg  [5:0]  move_entry [0:3];
    reg  [63:0] move_bus [0:3];
    reg  [63:0] move_load;
    reg  [31:0] zero_copy;
    reg  [63:0] copy;
    reg  [31:0] zero_wait;

    always @(*) begin
        entry_free = ~cur_valid | retire;
        for (b = 0; b < 4; b = b + 1) begin
            head_id       = order_id[8*b + order_read[b]];
            head_slot[b]  = {b[1:0], head_id};
            move_entry[b] = slot_entry[head_slot[b]];
            move_any[b]   = order_count[b] != 4'd0 && full[head_slot[b]] && entry_free[move_entry[b]];
            move_bus[b]   = slot_word[head_slot[b]];
            select[b]     = {31'd0, move_any[b]} << head_slot[b];
        end
        for (k = 0; k < 64; k = k + 1) begin
            move_load[k] = move_any[k & 3] && move_entry[k & 3] == k[5:0];
        end
        zero_copy = zero_wait & entry_free[63:32];
        copy      = move_load | {zero_copy, 32'd0};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (b = 0; b < 4; b = b + 1) begin
                order_read[b]  <= 3'd0;
                order_write[b] <= 3'd0;
                order_count[b] <= 4'd0;
            end
        end else if (clear) begin
            for (b = 0; b < 4; b = b + 1) begin
                order_read[b]  <= 3'd0;
                order_write[b] <= 3'd0;
                order_count[b] <= 4'd0;
            end
        end else begin
            for (b = 0; b < 4; b = b + 1) begin
                order_read[b]  <= order_read[b] + {2'd0, move_any[b]};
                order_write[b] <= order_write[b] + {2'd0, port_push[b]};
                order_count[b] <= order_count[b] + {3'd0, port_push[b]} - {3'd0, move_any[b]};
            end
        end
    end

    always @(posedge clk) begin
        for (b = 0; b < 4; b = b + 1) begin
            if (port_push[b]) begin
                order_id[8*b + order_write[b]] <= slot_index[3*b +: 3];
            end
        end
    end

    // slot registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            used <= 32'd0;
            full <= 32'd0;
            lost <= 32'd0;
        end else if (clear) begin
            used <= 32'd0;
            full <= 32'd0;
            lost <= 32'd0;
        end else begin
            used <= (used & ~(select[0] | select[1] | select[2] | select[3])) | allocate;
            full <= (full & ~(select[0] | select[1] | select[2] | select[3])) | arrive;
            lost <= (lost & ~resend) | drop;
        end
    end

    generate
        for (q = 0; q < 32; q = q + 1) begin : slot
            localparam [1:0] PORT = q >> 3;
            wire        entry_clk;
            wire        word_clk;
            reg  [3:0]  entry;
            reg  [13:0] address;
            reg  [63:0] word;

            clock_gate u_entry_gate (
                .clk     (clk),
                .enable  (allocate[q]),
                .test_en (test_mode),
                .gclk    (entry_clk)
            );

            clock_gate u_word_gate (
                .clk     (clk),
                .enable  (arrive[q]),
                .test_en (test_mode),
                .gclk    (word_clk)
            );

            always @(posedge entry_clk) begin
                entry   <= push_entry[4*PORT +: 4];
                address <= push_word[14*PORT +: 14];
            end

            always @(posedge word_clk) begin
                word <= land_word[PORT];
            end

            always @(*) begin
                slot_entry[q] = {entry, PORT};
            end

            assign slot_address[q] = address;
            assign slot_word[q]    = word;
        end
    endgenerate

    // entry state
    reg  [63:0] zeroed;
    reg  [31:0] partial_set;
    reg  [31:0] next_zero;
    reg  [31:0] next_partial;

    // an entry is issued by port e mod 4 only
    always @(*) begin
        for (k = 0; k < 64; k = k + 1) begin
            zeroed[k] = issued[k] && issue_zero[k & 3];
        end
        for (k = 0; k < 32; k = k + 1) begin
            partial_set[k] = issued[32 + k] && issue_partial[k & 3];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy      <= 64'd0;
            cur_valid <= 64'd0;
            zero_wait <= 32'd0;
        end else if (clear) begin
            busy      <= 64'd0;
            cur_valid <= 64'd0;
            zero_wait <= 32'd0;
        end else begin
            busy      <= (busy | picked) & ~copy;
            cur_valid <= copy | (cur_valid & ~retire);
            zero_wait <= (zero_wait & ~zero_copy) | zeroed[63:32];
        end
    end

    // the zero and partial marks are rewritten with every issue and copy, so a
    // read-out start need not clear them
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_zero    <= 32'd0;
            next_partial <= 32'd0;
            cur_zero     <= 32'd0;
            cur_partial  <= 32'd0;
        end else begin
            next_zero    <= (next_zero & ~issued[63:32]) | zeroed[63:32];
            next_partial <= (next_partial & ~issued[63:32]) | partial_set;
            cur_zero     <= (cur_zero & ~copy[63:32]) | (next_zero & copy[63:32]);
            cur_partial  <= (cur_partial & ~copy[63:32]) | (next_partial & copy[63:32]);
        end
    end

    // word registers
    generate
        for (e = 0; e < 64; e = e + 1) begin : entry
            wire        cur_clk;
            reg  [63:0] word;

            clock_gate u_cur_gate (
                .clk     (clk),
                .enable  (move_load[e]),
                .test_en (test_mode),
                .gclk    (cur_clk)
            );

            always @(posedge cur_clk) begin
                word <= move_bus[e & 3];
            end

            assign cur_word[64*e +: 64] = word;
        end
    endgenerate

endmodule
