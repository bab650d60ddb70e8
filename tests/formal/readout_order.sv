// Properties of the read-out's move order after a core reset, bound into readout

module readout_order_props (
    input wire        clk,
    input wire        rst_n,
    input wire        test_mode,
    input wire        start,
    input wire        active,
    input wire [3:0]  a_valid,
    input wire [3:0]  spare_valid,
    input wire [3:0]  b_valid,
    input wire [3:0]  port_push,
    input wire [3:0]  move_any,
    input wire [11:0] order_read,
    input wire [15:0] order_count
);

    integer b;

    // a read-out of a valid descriptor has started since the last reset
    reg started;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
        end else if (start) begin
            started <= 1'b1;
        end
    end

    // The read pointers as they would be without their reset: the same clear and count, and
    // any value at power-up and after a reset.
    reg [2:0] unreset [0:3];

    always @(posedge clk) begin
        for (b = 0; b < 4; b = b + 1) begin
`ifdef CHANGED
            unreset[b] <= unreset[b] + {2'd0, move_any[b]};
`else
            unreset[b] <= start ? 3'd0 : unreset[b] + {2'd0, move_any[b]};
`endif
        end
    end

    // reset in the first cycle, functional mode
    reg first = 1'b1;

    always @(posedge clk) begin
        first <= 1'b0;
    end

    always @(*) begin
        if (first) begin
            assume (!rst_n);
        end
        assume (!test_mode);
    end

    // Until the first start after a reset the issue ports are idle and no slot is taken, so
    // no pointer is read. From that start on each equals its copy without reset. A bus with
    // an empty order moves nothing, so a pointer that differs is never used.
    always @(*) begin
        if (!started) begin
            assert (!active);
            assert (a_valid == 4'd0 && spare_valid == 4'd0 && b_valid == 4'd0);
            assert (port_push == 4'd0);
            assert (order_count == 16'd0 && order_read == 12'd0);
        end
        for (b = 0; b < 4; b = b + 1) begin
            if (started) begin
                assert (unreset[b] == order_read[3*b +: 3]);
            end
            assert (order_count[4*b +: 4] != 4'd0 || !move_any[b]);
            assert (order_count[4*b +: 4] == 4'd0 || unreset[b] == order_read[3*b +: 3]);
        end
    end

    // a move on port 2's bus after a reset and a start
    always @(*) begin
        cover (started && move_any[2] && order_read[8:6] == 3'd1);
    end

endmodule

bind readout readout_order_props u_order_props (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .start       (start),
    .active      (u_fetch.active),
    .a_valid     (u_fetch.a_valid),
    .spare_valid (u_fetch.spare_valid),
    .b_valid     (u_fetch.b_valid),
    .port_push   (port_push),
    .move_any    (u_cache.move_any),
    .order_read  ({u_cache.order_read[3], u_cache.order_read[2], u_cache.order_read[1], u_cache.order_read[0]}),
    .order_count ({u_cache.order_count[3], u_cache.order_count[2], u_cache.order_count[1], u_cache.order_count[0]})
);

// functional model of the kit's clock gate cell for the proof
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire CLK,
    input  wire GATE,
    input  wire SCE
);

    reg enable;

    always @(*) begin
        if (!CLK) begin
            enable = GATE || SCE;
        end
    end

    assign GCLK = CLK && enable;

endmodule
