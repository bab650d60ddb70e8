// Scan shift testbench: a pseudo-random pattern through all eight chains of harq_top at once
`timescale 1ns/10ps
module scan_top_tb;

    // traced length and inversion of each chain, the chains shifted by pclk, and the
    // number of bits checked at each scan_out once its chain is full
    parameter LENGTH0 = 1;
    parameter LENGTH1 = 1;
    parameter LENGTH2 = 1;
    parameter LENGTH3 = 1;
    parameter LENGTH4 = 1;
    parameter LENGTH5 = 1;
    parameter LENGTH6 = 1;
    parameter LENGTH7 = 1;
    parameter [7:0] INVERT = 8'h00;
    parameter [7:0] ON_PCLK = 8'h08;
    parameter WINDOW = 1;

    localparam [8*32-1:0] LENGTHS = {LENGTH7[31:0], LENGTH6[31:0], LENGTH5[31:0], LENGTH4[31:0],
                                     LENGTH3[31:0], LENGTH2[31:0], LENGTH1[31:0], LENGTH0[31:0]};

    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;
    reg [7:0] done = 8'd0;
    reg [7:0] passed = 8'd0;

    harq_top dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .llr_valid     (1'b0),
        .llr_ready     (),
        .llr_data      (48'd0),
        .llr_first     (1'b0),
        .llr_last      (1'b0),
        .llr_count     (4'd0),
        .dec_req_valid (1'b0),
        .dec_req_ready (),
        .dec_req_slot  (3'd0),
        .dec_valid     (),
        .dec_ready     (1'b0),
        .dec_data      (),
        .dec_last      (),
        .dec_count     (),
        .pclk          (pclk),
        .presetn       (1'b1),
        .psel          (1'b0),
        .penable       (1'b0),
        .pwrite        (1'b0),
        .paddr         (12'd0),
        .pwdata        (32'd0),
        .pstrb         (4'd0),
        .pprot         (3'd0),
        .prdata        (),
        .pready        (),
        .pslverr       (),
        .test_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // shift clocks, 25 MHz each
    // pclk runs 13 ns behind clk, since the two tester clocks are unrelated.
    always #20 clk = ~clk;
    initial begin
        #13;
        forever #20 pclk = ~pclk;
    end

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : chain
            localparam integer LENGTH = LENGTHS[32*k +: 32];
            localparam integer CYCLES = LENGTH + WINDOW;
            wire shift_clock = ON_PCLK[k] ? pclk : clk;
            reg [15:0] lfsr = 16'hace1 ^ (16'h1f35 * (k + 1));
            reg pattern [0:CYCLES-1];
            reg seen [0:CYCLES-1];
            integer cycle;
            integer offset;
            integer position;
            integer matched;
            integer delay;
            integer polarity;
            integer flipped;
            integer errors = 0;
            integer unknowns = 0;
            integer checked = 0;

            // Data moves at the falling edge, and scan_out is sampled there too,
            // half a period after the rising edge that shifted it. Only the first
            // WINDOW bits in are random and checked at scan_out. Zeros follow them,
            // so that few flops toggle at a time and the run is several times shorter.
            initial begin
                for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
                    @(negedge shift_clock);
                    seen[cycle] = scan_out[k];
                    if (cycle >= LENGTH) begin
                        checked = checked + 1;
                        if (scan_out[k] !== (pattern[cycle - LENGTH] ^ INVERT[k])) begin
                            if (scan_out[k] !== 1'b0 && scan_out[k] !== 1'b1)
                                unknowns = unknowns + 1;
                            if (errors < 5)
                                $display("shift: chain %0d, cycle %0d, scan_out %b, expected %b", k, cycle,
                                         scan_out[k], pattern[cycle - LENGTH] ^ INVERT[k]);
                            errors = errors + 1;
                        end
                    end
                    pattern[cycle] = cycle < WINDOW ? lfsr[0] : 1'b0;
                    scan_in[k] = pattern[cycle];
                    lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
                end

                // On a mismatch, look for the delay and polarity at which the pattern does come out.
                delay = -1;
                flipped = 0;
                if (errors) begin
                    for (offset = 0; offset + 64 <= CYCLES && delay < 0; offset = offset + 1)
                        for (polarity = 0; polarity < 2 && delay < 0; polarity = polarity + 1) begin
                            matched = 1;
                            for (position = 0; position < 64 && matched; position = position + 1)
                                if (seen[offset + position] !== (pattern[position] ^ polarity[0]))
                                    matched = 0;
                            if (matched) begin
                                delay = offset;
                                flipped = polarity != INVERT[k];
                            end
                        end
                end

                if (errors == 0 && checked > 0) begin
                    $display("shift: chain %0d, %0d flops, %0d bits, pass", k, LENGTH, checked);
                    passed[k] = 1'b1;
                end else if (delay >= 0) begin
                    $display("shift: chain %0d, %0d flops, %0d of %0d bits wrong (%0d unknown), the pattern comes out%s after %0d cycles, fail",
                             k, LENGTH, errors, checked, unknowns, flipped ? " inverted" : "", delay);
                end else begin
                    $display("shift: chain %0d, %0d flops, %0d of %0d bits wrong (%0d unknown), the pattern never comes out, fail",
                             k, LENGTH, errors, checked, unknowns);
                end
                done[k] = 1'b1;
            end
        end
    endgenerate

    initial begin
        wait (&done);
        $display("shift: %0d of 8 chains pass", $countones(passed));
        $finish;
    end

endmodule
