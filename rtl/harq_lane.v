// Lane partition: update queue, pending-write window, four SRAM banks and control.
module harq_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        scan_in,
    output wire        scan_out,

    input  wire        upd_valid,
    output wire        upd_ready,
    input  wire [11:0] upd_addr,
    input  wire [47:0] upd_llr,
    input  wire [15:0] upd_slot_mask,
    input  wire [15:0] upd_over_mask,
    input  wire [1:0]  upd_shift,

    input  wire        clr_valid,
    output wire        clr_ready,
    input  wire [11:0] clr_addr,
    input  wire [9:0]  clr_len,

    input  wire        rd_req_valid,
    output wire        rd_req_ready,
    input  wire [11:0] rd_req_addr,
    input  wire [6:0]  rd_req_tag,
    output wire        rd_rsp_valid,
    output wire [6:0]  rd_rsp_tag,
    output wire [63:0] rd_rsp_data,

    output wire        st_idle
);

    // Window depth set from the first synthesis: 4, 8 and 12 entries gave 12,752,
    // 15,302 and 18,128 logic cells (buffers aside), and 8 comes nearest the
    // lane's planned 15,000.
    localparam WINDOW_DEPTH = 8;

    // Registers clear one cycle after rst_n falls, while the SRAM enables are
    // gated by rst_n itself, so no access starts in the cycle of the reset.
    reg rst_local;

    always @(posedge clk) begin
        rst_local <= rst_n;
    end

    wire core_rst_n = rst_local | test_mode;

    // chains are stitched in the flow
    assign scan_out = 1'b0;

    // input queue
    wire        head_valid;
    wire [11:0] head_addr;
    wire        head_load;
    wire [11:0] head_next_addr;
    wire [63:0] head_value;
    wire [15:0] head_slot;
    wire [15:0] head_over;
    wire        head_pop;
    wire [2:0]  pending;

    lane_in u_in (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .upd_valid      (upd_valid),
        .upd_ready      (upd_ready),
        .upd_addr       (upd_addr),
        .upd_llr        (upd_llr),
        .upd_slot_mask  (upd_slot_mask),
        .upd_over_mask  (upd_over_mask),
        .upd_shift      (upd_shift),
        .head_valid     (head_valid),
        .head_addr      (head_addr),
        .head_load      (head_load),
        .head_next_addr (head_next_addr),
        .head_value     (head_value),
        .head_slot      (head_slot),
        .head_over      (head_over),
        .head_pop       (head_pop),
        .pending        (pending)
    );

    // window
    wire         hold;
    wire         invalidate;
    wire         read_want;
    wire [1:0]   read_bank;
    wire [9:0]   read_row;
    wire         read_free;
    wire         compute_valid;
    wire [1:0]   compute_bank;
    wire         compute_read;
    wire [9:0]   compute_row;
    wire [15:0]  compute_known;
    wire [63:0]  compute_result;
    wire [255:0] read_data;
    wire         busy;

    pending_window #(
        .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_window (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .head_valid     (head_valid),
        .head_addr      (head_addr),
        .head_load      (head_load),
        .head_next_addr (head_next_addr),
        .head_value     (head_value),
        .head_slot      (head_slot),
        .head_over      (head_over),
        .head_pop       (head_pop),
        .hold           (hold),
        .invalidate     (invalidate),
        .read_want      (read_want),
        .read_bank      (read_bank),
        .read_row       (read_row),
        .read_free      (read_free),
        .compute_valid  (compute_valid),
        .compute_bank   (compute_bank),
        .compute_read   (compute_read),
        .compute_row    (compute_row),
        .compute_known  (compute_known),
        .compute_result (compute_result),
        .read_data      (read_data),
        .busy           (busy)
    );

    // control
    wire [3:0]   combine_read;
    wire [3:0]   readout_read;
    wire [9:0]   readout_row;
    wire [3:0]   clear_write;
    wire [9:0]   clear_row;

    lane_ctrl u_ctrl (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .clr_valid     (clr_valid),
        .clr_ready     (clr_ready),
        .clr_addr      (clr_addr),
        .clr_len       (clr_len),
        .rd_req_valid  (rd_req_valid),
        .rd_req_ready  (rd_req_ready),
        .rd_req_addr   (rd_req_addr),
        .rd_req_tag    (rd_req_tag),
        .rd_rsp_valid  (rd_rsp_valid),
        .rd_rsp_tag    (rd_rsp_tag),
        .rd_rsp_data   (rd_rsp_data),
        .st_idle       (st_idle),
        .pending       (pending),
        .head_pop      (head_pop),
        .busy          (busy),
        .hold          (hold),
        .invalidate    (invalidate),
        .head_valid    (head_valid),
        .head_bank     (head_addr[1:0]),
        .read_want     (read_want),
        .read_bank     (read_bank),
        .read_free     (read_free),
        .compute_valid (compute_valid),
        .compute_bank  (compute_bank),
        .combine_read  (combine_read),
        .readout_read  (readout_read),
        .readout_row   (readout_row),
        .clear_write   (clear_write),
        .clear_row     (clear_row),
        .read_data     (read_data)
    );

    // banks
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            bank_pipe #(
                .BANK (b)
            ) u_bank (
                .clk           (clk),
                .rst_n         (core_rst_n),
                .test_mode     (test_mode),
                .sram_allow    (rst_n),
                .combine_read  (combine_read[b]),
                .combine_row   (read_row),
                .readout_read  (readout_read[b]),
                .readout_row   (readout_row),
                .clear_write   (clear_write[b]),
                .clear_row     (clear_row),
                .compute_valid (compute_valid),
                .compute_bank  (compute_bank),
                .compute_read  (compute_read),
                .compute_row   (compute_row),
                .compute_known  (compute_known),
                .compute_result (compute_result),
                .read_data     (read_data[64*b +: 64])
            );
        end
    endgenerate

endmodule
