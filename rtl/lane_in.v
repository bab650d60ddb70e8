// Lane update input: pin registers, rescale, slot unpacking and the update queue.
//
// The pin registers capture the port every cycle and the queue takes their
// content at the next edge, so the queue must always have room for it.
// upd_ready is therefore derived from the queue count and its own previous
// value only, which also keeps upd_valid off every path but its pin flop.
module lane_in (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        upd_valid,
    output reg         upd_ready,
    input  wire [11:0] upd_addr,
    input  wire [47:0] upd_llr,
    input  wire [15:0] upd_slot_mask,
    input  wire [15:0] upd_over_mask,
    input  wire [1:0]  upd_shift,

    output wire        head_valid,
    output wire [11:0] head_addr,
    output wire        head_load,
    output wire [11:0] head_next_addr,
    output wire [63:0] head_value,
    output wire [15:0] head_slot,
    output wire [15:0] head_over,
    input  wire        head_pop,

    output wire [2:0]  pending
);

    localparam QUEUE_DEPTH = 4;
    localparam COUNT_BITS = 3;

    // pin registers
    reg        pin_valid;
    reg        ready_last;
    reg [11:0] pin_addr;
    reg [47:0] pin_llr;
    reg [15:0] pin_slot;
    reg [15:0] pin_over;
    reg [1:0]  pin_shift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
            ready_last <= 1'b0;
        end else begin
            pin_valid <= upd_valid;
            ready_last <= upd_ready;
        end
    end

    always @(posedge clk) begin
        pin_addr <= upd_addr;
        pin_llr <= upd_llr;
        pin_slot <= upd_slot_mask;
        pin_over <= upd_over_mask;
        pin_shift <= upd_shift;
    end

    wire accepted = pin_valid & ready_last;

    // rescale: round half away from zero, saturate to 7
    reg [31:0] scaled;
    reg [5:0] llr;
    reg [5:0] magnitude;
    reg [6:0] rounded;
    reg [6:0] shifted;
    reg [2:0] clipped;
    integer i;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            llr = pin_llr[6*i +: 6];
            if (llr[5])
                magnitude = 6'd0 - llr;
            else
                magnitude = llr;
            case (pin_shift)
                2'd0: rounded = {1'b0, magnitude};
                2'd1: rounded = {1'b0, magnitude} + 7'd1;
                2'd2: rounded = {1'b0, magnitude} + 7'd2;
                default: rounded = {1'b0, magnitude} + 7'd4;
            endcase
            shifted = rounded >> pin_shift;
            if (shifted > 7'd7)
                clipped = 3'd7;
            else
                clipped = shifted[2:0];
            if (llr[5])
                scaled[4*i +: 4] = 4'd0 - {1'b0, clipped};
            else
                scaled[4*i +: 4] = {1'b0, clipped};
        end
    end

    // slot s takes the LLR whose index is the count of mask bits below s; the
    // counts are summed as a prefix tree to keep the pin cycle short
    reg [63:0] below;
    reg [63:0] span1;
    reg [63:0] span2;
    reg [63:0] span4;
    reg [63:0] slot_value;
    reg [2:0]  index;
    integer s;

    always @(*) begin
        for (s = 0; s < 16; s = s + 1) begin
            if (s >= 1)
                span1[4*s +: 4] = {3'd0, pin_slot[s-1]};
            else
                span1[4*s +: 4] = 4'd0;
        end
        for (s = 0; s < 16; s = s + 1) begin
            if (s >= 1)
                span2[4*s +: 4] = span1[4*s +: 4] + span1[4*(s-1) +: 4];
            else
                span2[4*s +: 4] = span1[4*s +: 4];
        end
        for (s = 0; s < 16; s = s + 1) begin
            if (s >= 2)
                span4[4*s +: 4] = span2[4*s +: 4] + span2[4*(s-2) +: 4];
            else
                span4[4*s +: 4] = span2[4*s +: 4];
        end
        for (s = 0; s < 16; s = s + 1) begin
            if (s >= 4)
                below[4*s +: 4] = span4[4*s +: 4] + span4[4*(s-4) +: 4];
            else
                below[4*s +: 4] = span4[4*s +: 4];
        end
        for (s = 0; s < 16; s = s + 1) begin
            if (s >= 8)
                index = below[4*s +: 3] + below[4*(s-8) +: 3];
            else
                index = below[4*s +: 3];
            slot_value[4*s +: 4] = scaled[4*index +: 4];
        end
    end

    // update queue: a head register that the window reads directly, and three
    // entries behind it
    wire [35:0]  body_addr;
    wire [191:0] body_value;
    wire [47:0]  body_slot;
    wire [47:0]  body_over;
    reg  [1:0]   write_ptr;
    reg  [1:0]   read_ptr;
    reg  [1:0]   body_count;
    reg          head_full;

    wire pop = head_pop & head_full;
    wire head_free = ~head_full | pop;
    wire body_to_head = head_free & (body_count != 2'd0);
    wire pin_to_head = head_free & (body_count == 2'd0) & accepted;
    wire pin_to_body = accepted & ~pin_to_head;

    // upd_ready counts every place as taken that a pop this cycle would free,
    // which keeps the window lookup off its path
    wire [COUNT_BITS-1:0] held_count = {2'd0, head_full} + {1'b0, body_count};
    wire [COUNT_BITS-1:0] reserve = held_count + {2'd0, accepted} + {2'd0, upd_ready};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 2'd0;
            read_ptr <= 2'd0;
            body_count <= 2'd0;
            head_full <= 1'b0;
            upd_ready <= 1'b0;
        end else begin
            if (pin_to_body)
                write_ptr <= (write_ptr == 2'd2) ? 2'd0 : write_ptr + 2'd1;
            if (body_to_head)
                read_ptr <= (read_ptr == 2'd2) ? 2'd0 : read_ptr + 2'd1;
            body_count <= body_count + {1'b0, pin_to_body} - {1'b0, body_to_head};
            head_full <= (head_full & ~pop) | body_to_head | pin_to_head;
            upd_ready <= (reserve <= QUEUE_DEPTH - 1);
        end
    end

    // An accepted update is written into the entry at the write pointer even
    // when it goes straight to the head. That entry is free whenever an update
    // is accepted, and the enable then stays off the window's pop.
    genvar e;
    generate
        for (e = 0; e < 3; e = e + 1) begin : g_entry
            localparam [1:0] INDEX = e;

            reg [11:0] addr;
            reg [63:0] value;
            reg [15:0] slot;
            reg [15:0] over;
            wire       entry_clk;

            clock_gate u_gate (
                .clk     (clk),
                .enable  (accepted && write_ptr == INDEX),
                .test_en (test_mode),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                addr <= pin_addr;
                value <= slot_value;
                slot <= pin_slot;
                over <= pin_over & pin_slot;
            end

            assign body_addr[12*e +: 12] = addr;
            assign body_value[64*e +: 64] = value;
            assign body_slot[16*e +: 16] = slot;
            assign body_over[16*e +: 16] = over;
        end
    endgenerate

    // head register
    reg  [11:0] head_addr_q;
    reg  [63:0] head_value_q;
    reg  [15:0] head_slot_q;
    reg  [15:0] head_over_q;
    wire        head_clk;

    assign head_load = body_to_head | pin_to_head;
    assign head_next_addr = (body_count != 2'd0) ? body_addr[12*read_ptr +: 12] : pin_addr;

    // The head register is also loaded when it is free and an update waits at
    // the pins without being accepted. That is harmless while head_valid is low,
    // and it keeps the gate enable one cell behind the window's pop.
    clock_gate u_head_gate (
        .clk     (clk),
        .enable  (head_free & (pin_valid | (body_count != 2'd0))),
        .test_en (test_mode),
        .gclk    (head_clk)
    );

    always @(posedge head_clk) begin
        head_addr_q <= head_next_addr;
        if (body_count != 2'd0) begin
            head_value_q <= body_value[64*read_ptr +: 64];
            head_slot_q <= body_slot[16*read_ptr +: 16];
            head_over_q <= body_over[16*read_ptr +: 16];
        end else begin
            head_value_q <= slot_value;
            head_slot_q <= pin_slot;
            head_over_q <= pin_over & pin_slot;
        end
    end

    assign head_valid = head_full;
    assign head_addr = head_addr_q;
    assign head_value = head_value_q;
    assign head_slot = head_slot_q;
    assign head_over = head_over_q;

    // updates accepted and not yet taken by the window
    assign pending = held_count + {2'd0, accepted};

endmodule
