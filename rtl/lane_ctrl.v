// Lane control: clear engine, read-out port, bank arbitration and idle status.
//
// A clear waits until every update accepted before it, or in the same cycle,
// has left the queue and its pass has written, then drops the window and
// writes zero to up to four words a cycle, one in each bank. Updates behind the
// clear wait in the queue. A read-out request goes to its bank in the cycle
// after it is accepted unless a write holds the bank, and it takes turns with
// the update queue head when both are on one bank.
module lane_ctrl (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         clr_valid,
    output reg          clr_ready,
    input  wire [11:0]  clr_addr,
    input  wire [9:0]   clr_len,

    input  wire         rd_req_valid,
    output reg          rd_req_ready,
    input  wire [11:0]  rd_req_addr,
    input  wire [6:0]   rd_req_tag,
    output reg          rd_rsp_valid,
    output reg  [6:0]   rd_rsp_tag,
    output reg  [63:0]  rd_rsp_data,

    output reg          st_idle,

    input  wire [2:0]   pending,
    input  wire         head_pop,
    input  wire         busy,
    output wire         hold,
    output wire         invalidate,

    input  wire         head_valid,
    input  wire [1:0]   head_bank,
    input  wire         read_want,
    input  wire [1:0]   read_bank,
    output wire         read_free,
    input  wire         compute_valid,
    input  wire [1:0]   compute_bank,

    output wire [3:0]   combine_read,
    output wire [3:0]   readout_read,
    output wire [9:0]   readout_row,
    output wire [3:0]   clear_write,
    output wire [9:0]   clear_row,
    input  wire [255:0] read_data
);

    localparam CLEAR_IDLE = 2'd0;
    localparam CLEAR_WAIT = 2'd1;
    localparam CLEAR_RUN  = 2'd2;

    // pin registers
    reg        clr_pin_valid;
    reg        clr_ready_last;
    reg [11:0] clr_pin_addr;
    reg [9:0]  clr_pin_len;
    reg        rd_pin_valid;
    reg        rd_ready_last;
    reg [11:0] rd_pin_addr;
    reg [6:0]  rd_pin_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clr_pin_valid <= 1'b0;
            clr_ready_last <= 1'b0;
            rd_pin_valid <= 1'b0;
            rd_ready_last <= 1'b0;
        end else begin
            clr_pin_valid <= clr_valid;
            clr_ready_last <= clr_ready;
            rd_pin_valid <= rd_req_valid;
            rd_ready_last <= rd_req_ready;
        end
    end

    always @(posedge clk) begin
        clr_pin_addr <= clr_addr;
        clr_pin_len <= clr_len;
        rd_pin_addr <= rd_req_addr;
        rd_pin_tag <= rd_req_tag;
    end

    wire clear_accepted = clr_pin_valid & clr_ready_last;
    wire read_accepted = rd_pin_valid & rd_ready_last;

    // clear engine
    reg [1:0]  clear_state;
    reg [2:0]  ahead;
    reg [11:0] clear_word;
    reg [9:0]  clear_left;

    wire [1:0] offset = clear_word[1:0];
    wire [2:0] step = 3'd4 - {1'b0, offset};
    wire       last_group = clear_left <= {7'd0, step};
    wire       running = (clear_state == CLEAR_RUN);

    assign hold = (clear_state == CLEAR_WAIT && ahead == 3'd0) || running;
    assign invalidate = (clear_state == CLEAR_WAIT) && (ahead == 3'd0) && !busy;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_clear
            localparam [1:0] BANK = b;
            wire [1:0] distance = BANK - offset;

            assign clear_write[b] = running && BANK >= offset && {8'd0, distance} < clear_left;
        end
    endgenerate

    assign clear_row = clear_word[11:2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_state <= CLEAR_IDLE;
            ahead <= 3'd0;
            clr_ready <= 1'b0;
        end else begin
            case (clear_state)
                CLEAR_IDLE: begin
                    if (clear_accepted) begin
                        clear_state <= CLEAR_WAIT;
                        ahead <= pending - {2'd0, head_pop};
                    end
                end
                CLEAR_WAIT: begin
                    if (head_pop)
                        ahead <= ahead - 3'd1;
                    if (invalidate)
                        clear_state <= CLEAR_RUN;
                end
                default: begin
                    if (last_group)
                        clear_state <= CLEAR_IDLE;
                end
            endcase
            clr_ready <= (clear_state == CLEAR_IDLE) && !clear_accepted && !clr_ready;
        end
    end

    always @(posedge clk) begin
        if (clear_state == CLEAR_IDLE) begin
            clear_word <= clr_pin_addr;
            clear_left <= clr_pin_len;
        end else if (running) begin
            clear_word <= {clear_word[11:2] + 10'd1, 2'b00};
            clear_left <= clear_left - {7'd0, step};
        end
    end

    // read-out queue, bypassed when empty
    reg [11:0] queue_addr [0:2];
    reg [6:0]  queue_tag  [0:2];
    reg [1:0]  queue_count;
    reg        readout_first;

    wire        candidate_valid = (queue_count != 2'd0) || read_accepted;
    wire [11:0] candidate_addr = (queue_count != 2'd0) ? queue_addr[0] : rd_pin_addr;
    wire [6:0]  candidate_tag = (queue_count != 2'd0) ? queue_tag[0] : rd_pin_tag;
    wire [1:0]  candidate_bank = candidate_addr[1:0];

    wire [3:0] write_next;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_write
            assign write_next[b] = compute_valid && compute_bank == b;
        end
    endgenerate

    // The turn is taken whenever the queue head is on the read-out's bank,
    // whether or not it reads, so that the read-out never waits for the lookup.
    wire readout_can = candidate_valid && !write_next[candidate_bank] && !clear_write[candidate_bank];
    wire contest = readout_can && head_valid && head_bank == candidate_bank;
    wire readout_go = readout_can && !(contest && !readout_first);

    // The bank of the queue head is free for a pass read unless a pass write or
    // the read-out takes it. This is known from registers before the lookup
    // ends, so the window decides whether the head goes without a round trip
    // through the arbiter.
    assign read_free = !write_next[head_bank] && !(readout_go && head_bank == candidate_bank);

    wire read_grant = read_want && read_free;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            assign combine_read[b] = read_grant && read_bank == b;
            assign readout_read[b] = readout_go && candidate_bank == b;
        end
    endgenerate

    assign readout_row = candidate_addr[11:2];

    wire       queue_pop = readout_go && (queue_count != 2'd0);
    wire       queue_push = read_accepted && ((queue_count != 2'd0) || !readout_go);
    wire [1:0] count_next = queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    wire [1:0] write_slot = queue_count - {1'b0, queue_pop};

    // rd_req_ready counts a request that may issue this cycle as queued, which
    // keeps the bank arbitration off its path.
    wire [2:0] reserve = {1'b0, queue_count} + {2'd0, read_accepted} + {2'd0, rd_req_ready};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
            readout_first <= 1'b1;
            rd_req_ready <= 1'b0;
        end else begin
            queue_count <= count_next;
            if (contest)
                readout_first <= !readout_first;
            rd_req_ready <= (reserve <= 3'd2);
        end
    end

    always @(posedge clk) begin
        if (queue_pop) begin
            queue_addr[0] <= queue_addr[1];
            queue_tag[0] <= queue_tag[1];
            queue_addr[1] <= queue_addr[2];
            queue_tag[1] <= queue_tag[2];
        end
        if (queue_push) begin
            queue_addr[write_slot] <= rd_pin_addr;
            queue_tag[write_slot] <= rd_pin_tag;
        end
    end

    // response: SRAM inputs, macro, read-data register, output register
    reg       issued_valid;
    reg [1:0] issued_bank;
    reg [6:0] issued_tag;
    reg       macro_valid;
    reg [1:0] macro_bank;
    reg [6:0] macro_tag;
    reg       data_valid;
    reg [1:0] data_bank;
    reg [6:0] data_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_valid <= 1'b0;
            macro_valid <= 1'b0;
            data_valid <= 1'b0;
            rd_rsp_valid <= 1'b0;
            rd_rsp_tag <= 7'd0;
            rd_rsp_data <= 64'd0;
        end else begin
            issued_valid <= readout_go;
            macro_valid <= issued_valid;
            data_valid <= macro_valid;
            rd_rsp_valid <= data_valid;
            if (data_valid) begin
                rd_rsp_tag <= data_tag;
                rd_rsp_data <= read_data[64*data_bank +: 64];
            end
        end
    end

    always @(posedge clk) begin
        issued_bank <= candidate_bank;
        issued_tag <= candidate_tag;
        macro_bank <= issued_bank;
        macro_tag <= issued_tag;
        data_bank <= macro_bank;
        data_tag <= macro_tag;
    end

    // idle: nothing queued or in flight
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            st_idle <= 1'b0;
        else
            st_idle <= (pending == 3'd0) && !busy && (clear_state == CLEAR_IDLE) && !clear_accepted;
    end

endmodule
