// APB4 register slave on pclk. Every transfer is decoded, checked and carried out at
// the edge that samples its setup phase, and pready, pslverr and prdata are
// registered there for the access phase, so no transfer has wait states. A transfer
// whose setup phase fell in the reset release is answered one cycle into its access
// phase instead. The eight descriptor slots, their status bits and the launch queue
// live here; the launch queue hands slots to the crossing in launch order.
module apb_regs (
    input  wire         pclk,
    input  wire         apb_rst_n,
    input  wire         core_rst_pclk,
    input  wire         core_idle_pclk,
    input  wire         test_mode,

    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    input  wire [11:0]  paddr,
    input  wire [31:0]  pwdata,
    input  wire [3:0]   pstrb,
    output reg  [31:0]  prdata,
    output reg          pready,
    output reg          pslverr,

    output wire         head_valid,
    input  wire         head_ready,
    output wire [2:0]   head_slot,
    output wire [12:0]  head_k,
    output wire [5:0]   head_f,
    output wire [16:0]  head_e,
    output wire [14:0]  head_ncb,
    output wire [1:0]   head_rv,
    output wire         head_newtx,
    output wire         head_first,
    output wire [1:0]   head_shift,
    output wire [30:0]  head_cinit,
    output wire [13:0]  head_base,

    input  wire         complete_valid,
    input  wire [2:0]   complete_slot,
    input  wire         complete_error,

    input  wire         fetch_valid,
    input  wire         fetch_end,
    input  wire [2:0]   fetch_slot,
    output wire         fetch_ready,
    output wire         fetch_busy,
    output wire         fetch_ok,
    output wire [12:0]  fetch_k,
    output wire [5:0]   fetch_f,
    output wire [14:0]  fetch_ncb,
    output wire [13:0]  fetch_base
);

    localparam [31:0] ID_VALUE = 32'h4852_0001;

    integer s;
    genvar  g;
    genvar  b;

    // descriptor slots, flattened by slot
    wire [103:0] slot_k;
    wire [47:0]  slot_f;
    wire [135:0] slot_e;
    wire [119:0] slot_ncb;
    wire [15:0]  slot_rv;
    wire [7:0]   newtx;
    wire [7:0]   first;
    wire [15:0]  slot_shift;
    wire [247:0] slot_cinit;
    wire [111:0] slot_base;
    reg  [7:0]   valid_desc;

    // status
    reg  [7:0]  busy;
    reg  [7:0]  done;
    reg  [7:0]  error;
    reg         core_ready;
    reg         readout;
    reg  [2:0]  readout_slot;

    // launch queue
    reg  [2:0]  queue [0:7];
    reg  [2:0]  queue_head;
    reg  [3:0]  queue_count;
    wire [2:0]  queue_tail = queue_head + queue_count[2:0];
    wire        head_take  = head_valid && head_ready;

    // transfer decode
    wire        serve    = psel && (!penable || !pready);
    wire        is_write = serve && pwrite;
    wire        is_read  = serve && !pwrite;
    wire        in_slots = paddr[11:8] == 4'h1;
    wire [2:0]  slot     = paddr[7:5];
    wire [2:0]  field    = paddr[4:2];
    wire        at_id     = paddr[11:2] == 10'd0;
    wire        at_status = paddr[11:2] == 10'd1;
    wire        at_clear  = paddr[11:2] == 10'd2;
    wire        at_launch = paddr[11:2] == 10'd3;
    wire        at_field  = in_slots && field <= 3'd5;

    // one slot multiplexer, owned by an APB slot access, else the descriptor fetch,
    // else the launch queue head
    wire        slot_access = serve && in_slots;
    wire [2:0]  select      = slot_access ? slot : (fetch_valid ? fetch_slot : queue[queue_head]);
    wire [12:0] sel_k       = slot_k[13*select +: 13];
    wire [5:0]  sel_f       = slot_f[6*select +: 6];
    wire [16:0] sel_e       = slot_e[17*select +: 17];
    wire [14:0] sel_ncb     = slot_ncb[15*select +: 15];
    wire [1:0]  sel_rv      = slot_rv[2*select +: 2];
    wire [1:0]  sel_shift   = slot_shift[2*select +: 2];
    wire [30:0] sel_cinit   = slot_cinit[31*select +: 31];
    wire [13:0] sel_base    = slot_base[14*select +: 14];

    assign head_valid = queue_count != 4'd0 && !slot_access && !fetch_valid;
    assign head_slot  = queue[queue_head];
    assign head_k     = sel_k;
    assign head_f     = sel_f;
    assign head_e     = sel_e;
    assign head_ncb   = sel_ncb;
    assign head_rv    = sel_rv;
    assign head_newtx = newtx[select];
    assign head_first = first[select];
    assign head_shift = sel_shift;
    assign head_cinit = sel_cinit;
    assign head_base  = sel_base;
    wire        ready_now = core_ready && !core_rst_pclk;
    wire        slot_used = busy[slot] || (readout && readout_slot == slot);

    wire [2:0]  launch_slot = pwdata[2:0];
    wire        launch_used = busy[launch_slot] || (readout && readout_slot == launch_slot);
    wire        launch_ok   = ready_now && !launch_used && valid_desc[launch_slot];
    wire        launch_hit  = is_write && at_launch && pstrb[0];
    wire        launch      = launch_hit && launch_ok;
    wire        clear       = is_write && at_clear && pstrb[0];
    wire        field_write = is_write && at_field && ready_now && !slot_used;

    // slot under the address, with the written bytes merged in for the validity check
    wire [31:0] strobe = {{8{pstrb[3]}}, {8{pstrb[2]}}, {8{pstrb[1]}}, {8{pstrb[0]}}};
    reg  [31:0] field_value [0:5];
    reg  [31:0] field_new [0:2];
    reg  [12:0] new_k;
    reg  [5:0]  new_f;
    reg  [16:0] new_e;
    reg  [14:0] new_ncb;
    reg  [7:0]  kpi_rows;
    reg  [14:0] kpi;
    reg  [15:0] kpi_three;
    reg         filler_ok;
    reg         new_valid;

    always @(*) begin
        field_value[0] = {10'd0, sel_f, 3'd0, sel_k};
        field_value[1] = {15'd0, sel_e};
        field_value[2] = {17'd0, sel_ncb};
        field_value[3] = {18'd0, sel_shift, 3'd0, first[select], 3'd0, newtx[select], 2'd0, sel_rv};
        field_value[4] = {1'b0, sel_cinit};
        field_value[5] = {18'd0, sel_base};
        for (s = 0; s < 3; s = s + 1) begin
            if (field == s[2:0]) begin
                field_new[s] = (pwdata & strobe) | (field_value[s] & ~strobe);
            end else begin
                field_new[s] = field_value[s];
            end
        end
        new_k     = field_new[0][12:0];
        new_f     = field_new[0][21:16];
        new_e     = field_new[1][16:0];
        new_ncb   = field_new[2][14:0];
        kpi_rows  = new_k[12:5] + 8'd1 + {7'd0, new_k[4:0] > 5'd28};
        kpi       = {2'd0, kpi_rows, 5'd0};
        kpi_three = {1'b0, kpi} + {kpi, 1'b0};
        // F stays below the larger step of the LTE block-size table next to K: 8 below
        // K = 512, 16 below 1,024, 32 below 2,048 (a six-bit F is below 64 above), as in
        // every LTE code block. More filler bits leave buffers so small that a beat
        // meeting their wrap at NCB cannot reach its banks within the combine latency.
        filler_ok = new_k[12:9] == 4'd0 ? new_f[5:3] == 3'd0
                  : new_k[12:10] == 3'd0 ? new_f[5:4] == 2'd0
                  : new_k[12:11] == 2'd0 ? !new_f[5] : 1'b1;
        new_valid = new_k >= 13'd40 && new_k <= 13'd6144 && new_k[2:0] == 3'd0
                 && filler_ok && new_ncb >= kpi && {1'b0, new_ncb} <= kpi_three
                 && new_e != 17'd0;
    end

    // read data
    reg  [31:0] read_value;
    reg         read_error;

    always @(*) begin
        read_value = 32'd0;
        read_error = 1'b0;
        if (at_id) begin
            read_value = ID_VALUE;
        end else if (at_status) begin
            read_value = {1'b0, readout_slot, 2'd0, readout, core_ready, error, done, busy};
        end else if (at_clear || at_launch) begin
            read_value = 32'd0;
        end else if (at_field) begin
            read_value = field_value[field];
        end else begin
            read_error = 1'b1;
        end
    end

    // response
    always @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            pready  <= 1'b0;
            pslverr <= 1'b0;
            prdata  <= 32'd0;
        end else begin
            pready  <= serve;
            pslverr <= 1'b0;
            prdata  <= 32'd0;
            if (is_read) begin
                prdata  <= read_value;
                pslverr <= read_error;
            end else if (is_write) begin
                if (at_field) begin
                    pslverr <= !field_write;
                end else if (at_launch) begin
                    pslverr <= launch_hit && !launch_ok;
                end else if (!at_clear) begin
                    pslverr <= 1'b1;
                end
            end
        end
    end

    // Descriptor fields. Each byte of a field has its own clock gate, enabled by an
    // accepted write of that field with its strobe, so the flops load pwdata directly.
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_slot
            reg  [7:0]  k_low;
            reg  [4:0]  k_high;
            reg  [5:0]  filler;
            reg  [7:0]  e_low;
            reg  [7:0]  e_mid;
            reg         e_high;
            reg  [7:0]  ncb_low;
            reg  [6:0]  ncb_high;
            reg  [1:0]  rv;
            reg         newtx_bit;
            reg         first_bit;
            reg  [1:0]  shift;
            reg  [7:0]  cinit_0;
            reg  [7:0]  cinit_1;
            reg  [7:0]  cinit_2;
            reg  [6:0]  cinit_3;
            reg  [7:0]  base_low;
            reg  [5:0]  base_high;
            wire [3:0]  lane = (field_write && slot == g) ? pstrb : 4'd0;
            wire [15:0] enable;
            wire [15:0] gclk;

            // byte enables: CB_SIZE 0 to 2, E 3 to 5, NCB 6 and 7, CTRL 8 and 9,
            // C_INIT 10 to 13, BASE 14 and 15
            assign enable[0]  = lane[0] && field == 3'd0;
            assign enable[1]  = lane[1] && field == 3'd0;
            assign enable[2]  = lane[2] && field == 3'd0;
            assign enable[3]  = lane[0] && field == 3'd1;
            assign enable[4]  = lane[1] && field == 3'd1;
            assign enable[5]  = lane[2] && field == 3'd1;
            assign enable[6]  = lane[0] && field == 3'd2;
            assign enable[7]  = lane[1] && field == 3'd2;
            assign enable[8]  = lane[0] && field == 3'd3;
            assign enable[9]  = lane[1] && field == 3'd3;
            assign enable[10] = lane[0] && field == 3'd4;
            assign enable[11] = lane[1] && field == 3'd4;
            assign enable[12] = lane[2] && field == 3'd4;
            assign enable[13] = lane[3] && field == 3'd4;
            assign enable[14] = lane[0] && field == 3'd5;
            assign enable[15] = lane[1] && field == 3'd5;

            for (b = 0; b < 16; b = b + 1) begin : g_gate
                clock_gate u_gate (
                    .clk     (pclk),
                    .enable  (enable[b]),
                    .test_en (test_mode),
                    .gclk    (gclk[b])
                );
            end

            always @(posedge gclk[0] or negedge apb_rst_n) begin
                if (!apb_rst_n) begin
                    k_low <= 8'd0;
                end else begin
                    k_low <= pwdata[7:0];
                end
            end

            always @(posedge gclk[1] or negedge apb_rst_n) begin
                if (!apb_rst_n) begin
                    k_high <= 5'd0;
                end else begin
                    k_high <= pwdata[12:8];
                end
            end

            always @(posedge gclk[2] or negedge apb_rst_n) begin
                if (!apb_rst_n) begin
                    filler <= 6'd0;
                end else begin
                    filler <= pwdata[21:16];
                end
            end

            always @(posedge gclk[3] or negedge apb_rst_n) begin
                if (!apb_rst_n) begin
                    e_low <= 8'd0;
                end else begin
                    e_low <= pwdata[7:0];
                end
            end

            always @(posedge gclk[4] or negedge apb_rst_n) begin
                if (!apb_rst_n) begin
                    e_mid <= 8'd0;
                end else begin
                    e_mid <= pwdata[15:8];
                end
            end

            always @(posedge gclk[5] or negedge apb_rst_n) begin
                if (!apb_rst_n) begin
                    e_high <= 1'b0;
                end else begin
                    e_high <= pwdata[16];
                end
            end

            always @(posedge gclk[6] or negedge apb_rst_n) begin
                if (!apb_rst_n) begin
                    ncb_low <= 8'd0;
                end else begin
                    ncb_low <= pwdata[7:0];
                end
            end

            always @(posedge gclk[7] or negedge apb_rst_n) begin
                if (!apb_rst_n) begin
                    ncb_high <= 7'd0;
                end else begin
                    ncb_high <= pwdata[14:8];
                end
            end

            always @(posedge gclk[8] or negedge apb_rst_n) begin
                if (!apb_rst_n) begin
                    rv        <= 2'd0;
                    newtx_bit <= 1'b0;
                end else begin
                    rv        <= pwdata[1:0];
                    newtx_bit <= pwdata[4];
                end
            end

            always @(posedge gclk[9] or negedge apb_rst_n) begin
                if (!apb_rst_n) begin
                    first_bit <= 1'b0;
                    shift     <= 2'd0;
                end else begin
                    first_bit <= pwdata[8];
                    shift     <= pwdata[13:12];
                end
            end

            always @(posedge gclk[10] or negedge apb_rst_n) begin
                if (!apb_rst_n) begin
                    cinit_0 <= 8'd0;
                end else begin
                    cinit_0 <= pwdata[7:0];
                end
            end

            always @(posedge gclk[11] or negedge apb_rst_n) begin
                if (!apb_rst_n) begin
                    cinit_1 <= 8'd0;
                end else begin
                    cinit_1 <= pwdata[15:8];
                end
            end

            always @(posedge gclk[12] or negedge apb_rst_n) begin
                if (!apb_rst_n) begin
                    cinit_2 <= 8'd0;
                end else begin
                    cinit_2 <= pwdata[23:16];
                end
            end

            always @(posedge gclk[13] or negedge apb_rst_n) begin
                if (!apb_rst_n) begin
                    cinit_3 <= 7'd0;
                end else begin
                    cinit_3 <= pwdata[30:24];
                end
            end

            always @(posedge gclk[14] or negedge apb_rst_n) begin
                if (!apb_rst_n) begin
                    base_low <= 8'd0;
                end else begin
                    base_low <= pwdata[7:0];
                end
            end

            always @(posedge gclk[15] or negedge apb_rst_n) begin
                if (!apb_rst_n) begin
                    base_high <= 6'd0;
                end else begin
                    base_high <= pwdata[13:8];
                end
            end

            assign slot_k[13*g +: 13]     = {k_high, k_low};
            assign slot_f[6*g +: 6]       = filler;
            assign slot_e[17*g +: 17]     = {e_high, e_mid, e_low};
            assign slot_ncb[15*g +: 15]   = {ncb_high, ncb_low};
            assign slot_rv[2*g +: 2]      = rv;
            assign newtx[g]               = newtx_bit;
            assign first[g]               = first_bit;
            assign slot_shift[2*g +: 2]   = shift;
            assign slot_cinit[31*g +: 31] = {cinit_3, cinit_2, cinit_1, cinit_0};
            assign slot_base[14*g +: 14]  = {base_high, base_low};
        end
    endgenerate

    // descriptor fetch for the read-out, served outside the edges that act on APB
    assign fetch_ready = !serve && !core_rst_pclk;
    assign fetch_busy  = busy[fetch_slot];
    assign fetch_ok    = valid_desc[fetch_slot];
    assign fetch_k     = sel_k;
    assign fetch_f     = sel_f;
    assign fetch_ncb   = sel_ncb;
    assign fetch_base  = sel_base;

    wire fetch_take = fetch_valid && fetch_ready;

    // status and queue
    reg [7:0] complete_mask;
    reg [7:0] launch_mask;

    always @(*) begin
        complete_mask = 8'd0;
        launch_mask   = 8'd0;
        complete_mask[complete_slot] = complete_valid && busy[complete_slot];
        launch_mask[launch_slot]     = launch;
    end

    always @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            valid_desc   <= 8'd0;
            busy         <= 8'd0;
            done         <= 8'd0;
            error        <= 8'd0;
            core_ready   <= 1'b0;
            readout      <= 1'b0;
            readout_slot <= 3'd0;
            queue_head   <= 3'd0;
            queue_count  <= 4'd0;
        end else if (core_rst_pclk) begin
            busy        <= 8'd0;
            error       <= error | busy;
            core_ready  <= 1'b0;
            readout     <= 1'b0;
            queue_count <= 4'd0;
        end else begin
            if (field_write) begin
                valid_desc[slot] <= new_valid;
            end
            busy  <= (busy & ~complete_mask) | launch_mask;
            done  <= ((done & ~(clear ? pwdata[15:8] : 8'd0)) | complete_mask) & ~launch_mask;
            error <= ((error & ~(clear ? pwdata[23:16] : 8'd0)) | (complete_mask & {8{complete_error}})) & ~launch_mask;
            if (core_idle_pclk) begin
                core_ready <= 1'b1;
            end
            if (fetch_take) begin
                if (fetch_end) begin
                    readout <= 1'b0;
                end else if (!busy[fetch_slot]) begin
                    readout      <= 1'b1;
                    readout_slot <= fetch_slot;
                end
            end
            if (head_take) begin
                queue_head <= queue_head + 3'd1;
            end
            queue_count <= queue_count + {3'd0, launch} - {3'd0, head_take};
        end
    end

    always @(posedge pclk) begin
        if (launch) begin
            queue[queue_tail] <= launch_slot;
        end
    end

endmodule
