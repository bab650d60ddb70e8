// One SRAM bank with its input registers and read-data register.
//
// The read-data register takes the macro output every cycle with nothing in
// between, because the macro's clock-to-output leaves no room for logic. The
// combine step that uses it in the following cycle sits in the window
// (pending_window), beside the entry that it writes: the read data goes to the
// window, and the window's result comes back to the write registers here. The
// step used to sit here, and its result ran from the window through the bank
// and back into the window's entries within one cycle, across the lane's band.
module bank_pipe #(
    parameter BANK = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        sram_allow,

    input  wire        combine_read,
    input  wire [9:0]  combine_row,
    input  wire        readout_read,
    input  wire [9:0]  readout_row,
    input  wire        clear_write,
    input  wire [9:0]  clear_row,

    input  wire        compute_valid,
    input  wire [1:0]  compute_bank,
    input  wire        compute_read,
    input  wire [9:0]  compute_row,
    input  wire [15:0] compute_known,
    input  wire [63:0] compute_result,

    output reg  [63:0] read_data
);

    // next SRAM access: the pass write is fixed, then clear, read-out, pass read
    wire combine_write = compute_valid && compute_bank == BANK;
    wire write = combine_write | clear_write;
    wire read = ~write & (readout_read | combine_read);
    wire access = write | read;

    reg [9:0] next_row;
    reg [63:0] next_data;
    reg [15:0] next_mask;

    always @(*) begin
        if (combine_write)
            next_row = compute_row;
        else if (clear_write)
            next_row = clear_row;
        else if (readout_read)
            next_row = readout_row;
        else
            next_row = combine_row;
        if (combine_write)
            next_data = compute_result;
        else
            next_data = 64'd0;
        if (combine_write && !compute_read)
            next_mask = compute_known;
        else
            next_mask = 16'hffff;
    end

    // SRAM input registers
    reg       men_q;
    reg       wen_q;
    reg       ren_q;
    reg [9:0]  addr_q;
    reg [63:0] din_q;
    reg [15:0] mask_q;
    wire       input_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            men_q <= 1'b0;
            wen_q <= 1'b0;
            ren_q <= 1'b0;
        end else begin
            men_q <= access;
            wen_q <= write;
            ren_q <= read;
        end
    end

    clock_gate u_gate (
        .clk     (clk),
        .enable  (access),
        .test_en (test_mode),
        .gclk    (input_clk)
    );

    always @(posedge input_clk) begin
        addr_q <= next_row;
        din_q <= next_data;
        mask_q <= next_mask;
    end

    // macro; the enables are blocked from the first edge at which rst_n is low
    wire [63:0] dout;
    wire [63:0] bit_mask;

    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_mask
            assign bit_mask[4*g +: 4] = {4{mask_q[g]}};
        end
    endgenerate

    sram_1024x64 u_sram (
        .clk  (clk),
        .men  (men_q & sram_allow),
        .wen  (wen_q & sram_allow),
        .ren  (ren_q & sram_allow),
        .addr (addr_q),
        .din  (din_q),
        .bm   (bit_mask),
        .dout (dout)
    );

    // read-data register at the macro pins
    always @(posedge clk) begin
        read_data <= dout;
    end

endmodule
