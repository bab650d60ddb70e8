// Wentletrap-HARQ top level: input side, register and crossing logic, read-out and
// the four lane partitions.
module harq_top (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        llr_valid,
    output wire        llr_ready,
    input  wire [47:0] llr_data,
    input  wire        llr_first,
    input  wire        llr_last,
    input  wire [3:0]  llr_count,

    input  wire        dec_req_valid,
    output wire        dec_req_ready,
    input  wire [2:0]  dec_req_slot,
    output wire        dec_valid,
    input  wire        dec_ready,
    output wire [95:0] dec_data,
    output wire        dec_last,
    output wire [3:0]  dec_count,

    input  wire        pclk,
    input  wire        presetn,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [11:0] paddr,
    input  wire [31:0] pwdata,
    input  wire [3:0]  pstrb,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [2:0]  pprot,
    // verilator lint_on UNUSEDSIGNAL
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr,

    input  wire        test_mode,
    input  wire        scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [7:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [7:0]  scan_out
);

    // resets
    wire        core_rst_n;
    wire        core_rst_sync;
    wire        lane_rst_n;
    wire        apb_rst_clk;
    wire        apb_rst_n;
    wire        core_rst_pclk;
    wire        core_idle_pclk;

    // register side to crossing
    wire        head_valid;
    wire        head_ready;
    wire [2:0]  head_slot;
    wire [12:0] head_k;
    wire [5:0]  head_f;
    wire [16:0] head_e;
    wire [14:0] head_ncb;
    wire [1:0]  head_rv;
    wire        head_newtx;
    wire        head_first;
    wire [1:0]  head_shift;
    wire [30:0] head_cinit;
    wire [13:0] head_base;
    wire        complete_valid;
    wire [2:0]  complete_slot;
    wire        complete_error;
    wire        fetch_valid;
    wire        fetch_end;
    wire [2:0]  fetch_slot;
    wire        fetch_ready;
    wire        fetch_busy;
    wire        fetch_ok;
    wire [12:0] fetch_k;
    wire [5:0]  fetch_f;
    wire [14:0] fetch_ncb;
    wire [13:0] fetch_base;

    // launch and completion
    wire        launch_valid;
    wire        launch_ready;
    wire        launch_drop;
    wire        launch_claim;
    wire [2:0]  launch_slot;
    wire [12:0] launch_k;
    wire [5:0]  launch_f;
    wire [16:0] launch_e;
    wire [14:0] launch_ncb;
    wire [1:0]  launch_rv;
    wire        launch_newtx;
    wire        launch_first;
    wire [1:0]  launch_shift;
    wire [30:0] launch_cinit;
    wire [13:0] launch_base;
    wire        done_valid;
    wire        done_ready;
    wire [2:0]  done_slot;
    wire        done_error;
    wire        in_idle;
    wire        ro_idle;

    // read-out descriptor
    wire        rdesc_req_valid;
    wire        rdesc_req_ready;
    wire [2:0]  rdesc_req_slot;
    wire        rdesc_rsp_valid;
    wire        rdesc_rsp_busy;
    wire        rdesc_rsp_ok;
    wire [12:0] rdesc_k;
    wire [5:0]  rdesc_f;
    wire [14:0] rdesc_ncb;
    wire [13:0] rdesc_base;
    wire        rdesc_end;

    // input side
    wire        launch_bind;
    wire        walk_start;
    wire        prep_done;
    wire        desc_valid;
    wire [3:0]  desc_end;
    wire [3:0]  ahead_closes;
    wire        ahead_full;
    wire [2:0]  advance_count;
    wire [47:0] beat_data;
    wire        s1_load;
    wire [3:0]  load_limit;
    wire        advance;
    wire        s1_ready;
    wire        front_empty;
    wire        router_empty;
    wire [47:0] s1_data;
    wire [13:0] s1_word;
    wire [31:0] s1_slots;
    wire [1:0]  s1_over;
    wire [3:0]  s1_split;
    wire        s1_split_high;
    wire [2:0]  s1_first;
    wire [3:0]  s1_second;
    wire        s1_two_words;

    // lane ports, lane i in slice i
    wire [3:0]   upd_valid;
    wire [3:0]   upd_ready;
    wire [47:0]  upd_addr;
    wire [191:0] upd_llr;
    wire [63:0]  upd_slot_mask;
    wire [63:0]  upd_over_mask;
    wire [7:0]   upd_shift;
    wire [3:0]   clr_valid;
    wire [3:0]   clr_ready;
    wire [47:0]  clr_addr;
    wire [39:0]  clr_len;
    wire [3:0]   rd_req_valid;
    wire [3:0]   rd_req_ready;
    wire [47:0]  rd_req_addr;
    wire [27:0]  rd_req_tag;
    wire [3:0]   rd_rsp_valid;
    wire [27:0]  rd_rsp_tag;
    wire [255:0] rd_rsp_data;
    wire [3:0]   st_idle;
    // verilator lint_off UNUSEDSIGNAL
    wire [3:0]   lane_scan_out;
    // verilator lint_on UNUSEDSIGNAL

    cdc u_cdc (
        .clk             (clk),
        .rst_n           (rst_n),
        .pclk            (pclk),
        .presetn         (presetn),
        .test_mode       (test_mode),
        .core_rst_n      (core_rst_n),
        .core_rst_sync   (core_rst_sync),
        .lane_rst_n      (lane_rst_n),
        .apb_rst_clk     (apb_rst_clk),
        .apb_rst_n       (apb_rst_n),
        .core_rst_pclk   (core_rst_pclk),
        .head_valid      (head_valid),
        .head_ready      (head_ready),
        .head_slot       (head_slot),
        .head_k          (head_k),
        .head_f          (head_f),
        .head_e          (head_e),
        .head_ncb        (head_ncb),
        .head_rv         (head_rv),
        .head_newtx      (head_newtx),
        .head_first      (head_first),
        .head_shift      (head_shift),
        .head_cinit      (head_cinit),
        .head_base       (head_base),
        .launch_valid    (launch_valid),
        .launch_ready    (launch_ready),
        .launch_drop     (launch_drop),
        .launch_claim    (launch_claim),
        .launch_slot     (launch_slot),
        .launch_k        (launch_k),
        .launch_f        (launch_f),
        .launch_e        (launch_e),
        .launch_ncb      (launch_ncb),
        .launch_rv       (launch_rv),
        .launch_newtx    (launch_newtx),
        .launch_first    (launch_first),
        .launch_shift    (launch_shift),
        .launch_cinit    (launch_cinit),
        .launch_base     (launch_base),
        .done_valid      (done_valid),
        .done_ready      (done_ready),
        .done_slot       (done_slot),
        .done_error      (done_error),
        .complete_valid  (complete_valid),
        .complete_slot   (complete_slot),
        .complete_error  (complete_error),
        .rdesc_req_valid (rdesc_req_valid),
        .rdesc_req_ready (rdesc_req_ready),
        .rdesc_req_slot  (rdesc_req_slot),
        .rdesc_rsp_valid (rdesc_rsp_valid),
        .rdesc_rsp_busy  (rdesc_rsp_busy),
        .rdesc_rsp_ok    (rdesc_rsp_ok),
        .rdesc_k         (rdesc_k),
        .rdesc_f         (rdesc_f),
        .rdesc_ncb       (rdesc_ncb),
        .rdesc_base      (rdesc_base),
        .rdesc_end       (rdesc_end),
        .fetch_valid     (fetch_valid),
        .fetch_end       (fetch_end),
        .fetch_slot      (fetch_slot),
        .fetch_ready     (fetch_ready),
        .fetch_busy      (fetch_busy),
        .fetch_ok        (fetch_ok),
        .fetch_k         (fetch_k),
        .fetch_f         (fetch_f),
        .fetch_ncb       (fetch_ncb),
        .fetch_base      (fetch_base),
        .in_idle         (in_idle),
        .ro_idle         (ro_idle),
        .core_idle_pclk  (core_idle_pclk)
    );

    // pprot is not decoded
    apb_regs u_apb_regs (
        .pclk           (pclk),
        .apb_rst_n      (apb_rst_n),
        .core_rst_pclk  (core_rst_pclk),
        .core_idle_pclk (core_idle_pclk),
        .test_mode      (test_mode),
        .psel           (psel),
        .penable        (penable),
        .pwrite         (pwrite),
        .paddr          (paddr),
        .pwdata         (pwdata),
        .pstrb          (pstrb),
        .prdata         (prdata),
        .pready         (pready),
        .pslverr        (pslverr),
        .head_valid     (head_valid),
        .head_ready     (head_ready),
        .head_slot      (head_slot),
        .head_k         (head_k),
        .head_f         (head_f),
        .head_e         (head_e),
        .head_ncb       (head_ncb),
        .head_rv        (head_rv),
        .head_newtx     (head_newtx),
        .head_first     (head_first),
        .head_shift     (head_shift),
        .head_cinit     (head_cinit),
        .head_base      (head_base),
        .complete_valid (complete_valid),
        .complete_slot  (complete_slot),
        .complete_error (complete_error),
        .fetch_valid    (fetch_valid),
        .fetch_end      (fetch_end),
        .fetch_slot     (fetch_slot),
        .fetch_ready    (fetch_ready),
        .fetch_busy     (fetch_busy),
        .fetch_ok       (fetch_ok),
        .fetch_k        (fetch_k),
        .fetch_f        (fetch_f),
        .fetch_ncb      (fetch_ncb),
        .fetch_base     (fetch_base)
    );

    llr_in u_llr_in (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .llr_valid    (llr_valid),
        .llr_ready    (llr_ready),
        .llr_data     (llr_data),
        .llr_first    (llr_first),
        .llr_last     (llr_last),
        .llr_count    (llr_count),
        .launch_valid (launch_valid),
        .launch_ready (launch_ready),
        .launch_drop  (launch_drop),
        .launch_claim (launch_claim),
        .launch_slot  (launch_slot),
        .launch_e     (launch_e),
        .launch_ncb   (launch_ncb),
        .launch_newtx (launch_newtx),
        .launch_first (launch_first),
        .launch_base  (launch_base),
        .launch_bind  (launch_bind),
        .walk_start   (walk_start),
        .done_valid   (done_valid),
        .done_ready   (done_ready),
        .done_slot    (done_slot),
        .done_error   (done_error),
        .in_idle      (in_idle),
        .prep_done    (prep_done),
        .desc_valid   (desc_valid),
        .desc_end     (desc_end),
        .ahead_closes (ahead_closes),
        .ahead_full   (ahead_full),
        .beat_data    (beat_data),
        .s1_load      (s1_load),
        .load_limit   (load_limit),
        .advance      (advance),
        .advance_count (advance_count),
        .s1_ready     (s1_ready),
        .front_empty  (front_empty),
        .router_empty (router_empty),
        .clr_valid    (clr_valid),
        .clr_ready    (clr_ready),
        .clr_addr     (clr_addr),
        .clr_len      (clr_len),
        .st_idle      (st_idle)
    );

    descrambler u_descrambler (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .launch_bind   (launch_bind),
        .launch_first  (launch_first),
        .launch_cinit  (launch_cinit),
        .beat_data     (beat_data),
        .s1_load       (s1_load),
        .advance       (advance),
        .advance_count (advance_count),
        .s1_data       (s1_data)
    );

    cb_addr_gen u_cb_addr_gen (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .launch_valid (launch_valid),
        .launch_k     (launch_k),
        .launch_f     (launch_f),
        .launch_ncb   (launch_ncb),
        .launch_rv    (launch_rv),
        .launch_newtx (launch_newtx),
        .launch_base  (launch_base),
        .launch_bind  (launch_bind),
        .prep_done    (prep_done),
        .walk_start   (walk_start),
        .desc_valid   (desc_valid),
        .desc_end     (desc_end),
        .ahead_closes (ahead_closes),
        .ahead_full   (ahead_full),
        .s1_load      (s1_load),
        .load_limit   (load_limit),
        .s1_word      (s1_word),
        .s1_slots     (s1_slots),
        .s1_over      (s1_over),
        .s1_split     (s1_split),
        .s1_split_high (s1_split_high),
        .s1_first     (s1_first),
        .s1_second    (s1_second),
        .s1_two_words (s1_two_words)
    );

    router u_router (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .launch_bind   (launch_bind),
        .launch_shift  (launch_shift),
        .s1_load       (s1_load),
        .s1_ready      (s1_ready),
        .s1_data       (s1_data),
        .s1_word       (s1_word),
        .s1_slots      (s1_slots),
        .s1_over       (s1_over),
        .s1_split      (s1_split),
        .s1_split_high (s1_split_high),
        .s1_first      (s1_first),
        .s1_second     (s1_second),
        .s1_two_words  (s1_two_words),
        .front_empty   (front_empty),
        .router_empty  (router_empty),
        .upd_valid     (upd_valid),
        .upd_ready     (upd_ready),
        .upd_addr      (upd_addr),
        .upd_llr       (upd_llr),
        .upd_slot_mask (upd_slot_mask),
        .upd_over_mask (upd_over_mask),
        .upd_shift     (upd_shift)
    );

    readout u_readout (
        .clk             (clk),
        .rst_sync        (core_rst_sync),
        .test_mode       (test_mode),
        .apb_rst_clk     (apb_rst_clk),
        .dec_req_valid   (dec_req_valid),
        .dec_req_ready   (dec_req_ready),
        .dec_req_slot    (dec_req_slot),
        .dec_valid       (dec_valid),
        .dec_ready       (dec_ready),
        .dec_data        (dec_data),
        .dec_last        (dec_last),
        .dec_count       (dec_count),
        .rdesc_req_valid (rdesc_req_valid),
        .rdesc_req_ready (rdesc_req_ready),
        .rdesc_req_slot  (rdesc_req_slot),
        .rdesc_rsp_valid (rdesc_rsp_valid),
        .rdesc_rsp_busy  (rdesc_rsp_busy),
        .rdesc_rsp_ok    (rdesc_rsp_ok),
        .rdesc_k         (rdesc_k),
        .rdesc_f         (rdesc_f),
        .rdesc_ncb       (rdesc_ncb),
        .rdesc_base      (rdesc_base),
        .rdesc_end       (rdesc_end),
        .rd_req_valid    (rd_req_valid),
        .rd_req_ready    (rd_req_ready),
        .rd_req_addr     (rd_req_addr),
        .rd_req_tag      (rd_req_tag),
        .rd_rsp_valid    (rd_rsp_valid),
        .rd_rsp_tag      (rd_rsp_tag),
        .rd_rsp_data     (rd_rsp_data),
        .ro_idle         (ro_idle)
    );

    // lane partitions, scan chain 4 + i runs through u_lane<i>
    harq_lane u_lane0 (
        .clk           (clk),
        .rst_n         (lane_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[4]),
        .scan_out      (lane_scan_out[0]),
        .upd_valid     (upd_valid[0]),
        .upd_ready     (upd_ready[0]),
        .upd_addr      (upd_addr[11:0]),
        .upd_llr       (upd_llr[47:0]),
        .upd_slot_mask (upd_slot_mask[15:0]),
        .upd_over_mask (upd_over_mask[15:0]),
        .upd_shift     (upd_shift[1:0]),
        .clr_valid     (clr_valid[0]),
        .clr_ready     (clr_ready[0]),
        .clr_addr      (clr_addr[11:0]),
        .clr_len       (clr_len[9:0]),
        .rd_req_valid  (rd_req_valid[0]),
        .rd_req_ready  (rd_req_ready[0]),
        .rd_req_addr   (rd_req_addr[11:0]),
        .rd_req_tag    (rd_req_tag[6:0]),
        .rd_rsp_valid  (rd_rsp_valid[0]),
        .rd_rsp_tag    (rd_rsp_tag[6:0]),
        .rd_rsp_data   (rd_rsp_data[63:0]),
        .st_idle       (st_idle[0])
    );

    harq_lane u_lane1 (
        .clk           (clk),
        .rst_n         (lane_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[5]),
        .scan_out      (lane_scan_out[1]),
        .upd_valid     (upd_valid[1]),
        .upd_ready     (upd_ready[1]),
        .upd_addr      (upd_addr[23:12]),
        .upd_llr       (upd_llr[95:48]),
        .upd_slot_mask (upd_slot_mask[31:16]),
        .upd_over_mask (upd_over_mask[31:16]),
        .upd_shift     (upd_shift[3:2]),
        .clr_valid     (clr_valid[1]),
        .clr_ready     (clr_ready[1]),
        .clr_addr      (clr_addr[23:12]),
        .clr_len       (clr_len[19:10]),
        .rd_req_valid  (rd_req_valid[1]),
        .rd_req_ready  (rd_req_ready[1]),
        .rd_req_addr   (rd_req_addr[23:12]),
        .rd_req_tag    (rd_req_tag[13:7]),
        .rd_rsp_valid  (rd_rsp_valid[1]),
        .rd_rsp_tag    (rd_rsp_tag[13:7]),
        .rd_rsp_data   (rd_rsp_data[127:64]),
        .st_idle       (st_idle[1])
    );

    harq_lane u_lane2 (
        .clk           (clk),
        .rst_n         (lane_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[6]),
        .scan_out      (lane_scan_out[2]),
        .upd_valid     (upd_valid[2]),
        .upd_ready     (upd_ready[2]),
        .upd_addr      (upd_addr[35:24]),
        .upd_llr       (upd_llr[143:96]),
        .upd_slot_mask (upd_slot_mask[47:32]),
        .upd_over_mask (upd_over_mask[47:32]),
        .upd_shift     (upd_shift[5:4]),
        .clr_valid     (clr_valid[2]),
        .clr_ready     (clr_ready[2]),
        .clr_addr      (clr_addr[35:24]),
        .clr_len       (clr_len[29:20]),
        .rd_req_valid  (rd_req_valid[2]),
        .rd_req_ready  (rd_req_ready[2]),
        .rd_req_addr   (rd_req_addr[35:24]),
        .rd_req_tag    (rd_req_tag[20:14]),
        .rd_rsp_valid  (rd_rsp_valid[2]),
        .rd_rsp_tag    (rd_rsp_tag[20:14]),
        .rd_rsp_data   (rd_rsp_data[191:128]),
        .st_idle       (st_idle[2])
    );

    harq_lane u_lane3 (
        .clk           (clk),
        .rst_n         (lane_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7]),
        .scan_out      (lane_scan_out[3]),
        .upd_valid     (upd_valid[3]),
        .upd_ready     (upd_ready[3]),
        .upd_addr      (upd_addr[47:36]),
        .upd_llr       (upd_llr[191:144]),
        .upd_slot_mask (upd_slot_mask[63:48]),
        .upd_over_mask (upd_over_mask[63:48]),
        .upd_shift     (upd_shift[7:6]),
        .clr_valid     (clr_valid[3]),
        .clr_ready     (clr_ready[3]),
        .clr_addr      (clr_addr[47:36]),
        .clr_len       (clr_len[39:30]),
        .rd_req_valid  (rd_req_valid[3]),
        .rd_req_ready  (rd_req_ready[3]),
        .rd_req_addr   (rd_req_addr[47:36]),
        .rd_req_tag    (rd_req_tag[27:21]),
        .rd_rsp_valid  (rd_rsp_valid[3]),
        .rd_rsp_tag    (rd_rsp_tag[27:21]),
        .rd_rsp_data   (rd_rsp_data[255:192]),
        .st_idle       (st_idle[3])
    );

    // chains are stitched in the scan flow
    assign scan_out = 8'd0;

endmodule
