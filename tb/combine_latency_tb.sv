// Combine latency and port rate of LLR packets without contention (run by scripts/combine_latency.sh)
`timescale 1ns/1ps

module combine_latency_tb;

    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg rst_n = 1'b0;
    reg presetn = 1'b0;

    reg         llr_valid = 1'b0;
    reg  [47:0] llr_data = 48'd0;
    reg         llr_first = 1'b0;
    reg         llr_last = 1'b0;
    reg  [3:0]  llr_count = 4'd0;
    reg         psel = 1'b0;
    reg         penable = 1'b0;
    reg         pwrite = 1'b0;
    reg  [11:0] paddr = 12'd0;
    reg  [31:0] pwdata = 32'd0;
    reg  [3:0]  pstrb = 4'd0;

    wire        llr_ready;
    wire        dec_req_ready;
    wire        dec_valid;
    wire [95:0] dec_data;
    wire        dec_last;
    wire [3:0]  dec_count;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;
    wire [7:0]  scan_out;

    harq_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .llr_valid     (llr_valid),
        .llr_ready     (llr_ready),
        .llr_data      (llr_data),
        .llr_first     (llr_first),
        .llr_last      (llr_last),
        .llr_count     (llr_count),
        .dec_req_valid (1'b0),
        .dec_req_ready (dec_req_ready),
        .dec_req_slot  (3'd0),
        .dec_valid     (dec_valid),
        .dec_ready     (1'b1),
        .dec_data      (dec_data),
        .dec_last      (dec_last),
        .dec_count     (dec_count),
        .pclk          (pclk),
        .presetn       (presetn),
        .psel          (psel),
        .penable       (penable),
        .pwrite        (pwrite),
        .paddr         (paddr),
        .pwdata        (pwdata),
        .pstrb         (pstrb),
        .pprot         (3'd0),
        .prdata        (prdata),
        .pready        (pready),
        .pslverr       (pslverr),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    always #5 clk = ~clk;

    initial begin
        #3.7;
        forever #10 pclk = ~pclk;
    end

    // edge count of clk
    integer edge_count = 0;

    always @(posedge clk)
        edge_count <= edge_count + 1;

    // write strobes at the macro pins, lane L bank B in slice 4L+B
    wire [15:0]   macro_write;
    wire [159:0]  macro_row;
    wire [1023:0] macro_mask;
    wire [1023:0] macro_data;
    event         wipe;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_watch
            assign macro_write[b]      = dut.u_lane0.g_bank[b].u_bank.u_sram.u_macro.A_MEN & dut.u_lane0.g_bank[b].u_bank.u_sram.u_macro.A_WEN;
            assign macro_write[4 + b]  = dut.u_lane1.g_bank[b].u_bank.u_sram.u_macro.A_MEN & dut.u_lane1.g_bank[b].u_bank.u_sram.u_macro.A_WEN;
            assign macro_write[8 + b]  = dut.u_lane2.g_bank[b].u_bank.u_sram.u_macro.A_MEN & dut.u_lane2.g_bank[b].u_bank.u_sram.u_macro.A_WEN;
            assign macro_write[12 + b] = dut.u_lane3.g_bank[b].u_bank.u_sram.u_macro.A_MEN & dut.u_lane3.g_bank[b].u_bank.u_sram.u_macro.A_WEN;
            assign macro_row[10*b +: 10]        = dut.u_lane0.g_bank[b].u_bank.u_sram.u_macro.A_ADDR;
            assign macro_row[10*(4 + b) +: 10]  = dut.u_lane1.g_bank[b].u_bank.u_sram.u_macro.A_ADDR;
            assign macro_row[10*(8 + b) +: 10]  = dut.u_lane2.g_bank[b].u_bank.u_sram.u_macro.A_ADDR;
            assign macro_row[10*(12 + b) +: 10] = dut.u_lane3.g_bank[b].u_bank.u_sram.u_macro.A_ADDR;
            assign macro_mask[64*b +: 64]        = dut.u_lane0.g_bank[b].u_bank.u_sram.u_macro.A_BM;
            assign macro_mask[64*(4 + b) +: 64]  = dut.u_lane1.g_bank[b].u_bank.u_sram.u_macro.A_BM;
            assign macro_mask[64*(8 + b) +: 64]  = dut.u_lane2.g_bank[b].u_bank.u_sram.u_macro.A_BM;
            assign macro_mask[64*(12 + b) +: 64] = dut.u_lane3.g_bank[b].u_bank.u_sram.u_macro.A_BM;
            assign macro_data[64*b +: 64]        = dut.u_lane0.g_bank[b].u_bank.u_sram.u_macro.A_DIN;
            assign macro_data[64*(4 + b) +: 64]  = dut.u_lane1.g_bank[b].u_bank.u_sram.u_macro.A_DIN;
            assign macro_data[64*(8 + b) +: 64]  = dut.u_lane2.g_bank[b].u_bank.u_sram.u_macro.A_DIN;
            assign macro_data[64*(12 + b) +: 64] = dut.u_lane3.g_bank[b].u_bank.u_sram.u_macro.A_DIN;

            // Zeroing the behavioural model before any traffic gives every target
            // a known value to reach, since a retransmission writes back the whole
            // word. Later zeroing would be hidden by words still held in the
            // lane's pending-write window, so a packet that shares a word with an
            // earlier one starts from the value that the script carried over.
            integer row;

            always @(wipe) begin
                for (row = 0; row < 1024; row = row + 1) begin
                    dut.u_lane0.g_bank[b].u_bank.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = 64'd0;
                    dut.u_lane1.g_bank[b].u_bank.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = 64'd0;
                    dut.u_lane2.g_bank[b].u_bank.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = 64'd0;
                    dut.u_lane3.g_bank[b].u_bank.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = 64'd0;
                end
            end
        end
    endgenerate

    // targets of the packet in flight
    localparam MAX_BEATS = 2560;
    localparam MAX_TARGETS = 8 * MAX_BEATS;

    integer       target_count = 0;
    reg [13:0]    target_word [0:MAX_TARGETS-1];
    reg [3:0]     target_soft [0:MAX_TARGETS-1];
    reg [5:0]     target_llr [0:MAX_TARGETS-1];
    reg [3:0]     target_value [0:MAX_TARGETS-1];
    integer       target_latency [0:MAX_TARGETS-1];
    integer       accept_edge [0:MAX_BEATS-1];
    integer       accepted = 0;
    reg           watching = 1'b0;
    integer       stray_writes = 0;
    reg           packet_word [0:16383];

    // Targets of accepted beats that no write has met yet. A write is compared with
    // these alone, because a packet can hold thousands of targets.
    integer       open_target [0:MAX_TARGETS-1];
    integer       open_count = 0;
    integer       added;

    // acceptance at the port
    always @(posedge clk) begin
        if (watching && llr_valid && llr_ready) begin
            if (accepted < MAX_BEATS)
                accept_edge[accepted] = edge_count;
            for (added = 8 * accepted; added < 8 * accepted + 8 && added < target_count; added = added + 1) begin
                open_target[open_count] = added;
                open_count = open_count + 1;
            end
            accepted = accepted + 1;
        end
    end

    // An LLR is met at the first macro write of its word, after its beat was
    // accepted, that carries its soft value under the bit mask as it stands once
    // the whole beat is combined. That value is one that the soft value has not
    // held before in the packet, its stored value included, so no earlier write
    // can match.
    integer t;
    integer open_index;
    integer slice;
    reg     trace = 1'b0;

    initial
        trace = $test$plusargs("trace");

    always @(posedge clk) begin
        if (watching) begin
            for (slice = 0; slice < 16; slice = slice + 1) begin
                if (macro_write[slice] === 1'b1) begin
                    open_index = 0;
                    while (open_index < open_count) begin
                        t = open_target[open_index];
                        if (slice == {target_word[t][1:0], target_word[t][3:2]} && macro_row[10*slice +: 10] == target_word[t][13:4]
                            && macro_mask[64*slice + 4*target_soft[t] +: 4] === 4'hf
                            && macro_data[64*slice + 4*target_soft[t] +: 4] === target_value[t]) begin
                            target_latency[t] = edge_count - accept_edge[t / 8];
                            open_count = open_count - 1;
                            open_target[open_index] = open_target[open_count];
                        end else begin
                            open_index = open_index + 1;
                        end
                    end
                    if (packet_word[{macro_row[10*slice +: 10], slice[1:0], slice[3:2]}] !== 1'b1)
                        stray_writes = stray_writes + 1;
                    if (trace)
                        $display("combine_latency_tb: write at edge %0d word 0x%04h mask %016h data %016h",
                                 edge_count - accept_edge[0], {macro_row[10*slice +: 10], slice[1:0], slice[3:2]},
                                 macro_mask[64*slice +: 64], macro_data[64*slice +: 64]);
                end
            end
        end
    end

    // APB transfer, no wait states expected once the logic is out of reset
    task apb;
        input         write;
        input  [11:0] address;
        input  [31:0] data;
        output [31:0] read_data;
        output        error;
        integer       waits;
        begin
            @(posedge pclk);
            #1;
            psel = 1'b1;
            penable = 1'b0;
            pwrite = write;
            paddr = address;
            pwdata = data;
            pstrb = write ? 4'hf : 4'h0;
            @(posedge pclk);
            #1;
            penable = 1'b1;
            waits = 0;
            @(posedge pclk);
            while (!pready && waits < 100) begin
                waits = waits + 1;
                @(posedge pclk);
            end
            read_data = prdata;
            error = pslverr | !pready;
            #1;
            psel = 1'b0;
            penable = 1'b0;
            pwrite = 1'b0;
            pstrb = 4'h0;
        end
    endtask

    // one case from the table
    integer cases;
    integer status;
    integer case_number = 0;
    integer missing = 0;
    integer k_value, f_value, e_value, ncb_value, rv_value, newtx_value, first_value, shift_value;
    integer cinit_value, base_value, settle_value, beat_total, last_llrs, alone_beat, timed;
    integer llr_total;
    integer llr_value, word_value, soft_value, expected_value;
    integer slot;
    integer i;
    integer beat_index;
    integer waits;
    integer case_worst;
    integer beat_worst;
    integer steady_from;
    reg [31:0] read_value;
    reg        error;
    reg        apb_failed;
    reg [1023:0] cases_path;
    reg [47:0]   beat;

    task write_register;
        input [11:0] address;
        input [31:0] data;
        begin
            apb(1'b1, address, data, read_value, error);
            if (error)
                apb_failed = 1'b1;
        end
    endtask

    // Untimed cases carry no target list, so their LLRs follow a fixed pattern.
    task present_beat;
        input integer index;
        integer slot_index;
        begin
            for (slot_index = 0; slot_index < 8; slot_index = slot_index + 1) begin
                if (timed && 8 * index + slot_index < llr_total)
                    beat[6*slot_index +: 6] = target_llr[8 * index + slot_index];
                else
                    beat[6*slot_index +: 6] = 6'd9 + 6'd3 * slot_index[5:0];
            end
            llr_valid = 1'b1;
            llr_first = index == 0;
            llr_last = index == beat_total - 1;
            llr_count = index == beat_total - 1 ? last_llrs : 8;
            llr_data = beat;
        end
    endtask

    initial begin
        if (!$value$plusargs("cases=%s", cases_path)) begin
            $display("combine_latency_tb: FAIL, no +cases= given");
            $finish;
        end
        cases = $fopen(cases_path, "r");
        if (cases == 0) begin
            $display("combine_latency_tb: FAIL, cannot open the case table");
            $finish;
        end

        // both resets, 200 ns
        #100;
        -> wipe;
        #100;
        rst_n = 1'b1;
        presetn = 1'b1;

        // CORE_READY
        waits = 0;
        read_value = 32'd0;
        while (!read_value[24] && waits < 200) begin
            apb(1'b0, 12'h004, 32'd0, read_value, error);
            waits = waits + 1;
        end
        if (!read_value[24]) begin
            $display("combine_latency_tb: FAIL, CORE_READY never set");
            $finish;
        end

        status = $fscanf(cases, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d",
                         k_value, f_value, e_value, ncb_value, rv_value, newtx_value,
                         first_value, shift_value, cinit_value, base_value, settle_value,
                         beat_total, last_llrs, alone_beat, timed);
        while (status == 15) begin
            if (beat_total < 1 || beat_total > MAX_BEATS || last_llrs < 1 || last_llrs > 8
                || (timed && 8 * (beat_total - 1) + last_llrs > MAX_TARGETS)) begin
                $display("combine_latency_tb: FAIL, case %0d has %0d beats and %0d LLRs in the last", case_number, beat_total, last_llrs);
                $finish;
            end
            llr_total = 8 * (beat_total - 1) + last_llrs;
            target_count = 0;
            for (i = 0; i < 16384; i = i + 1)
                packet_word[i] = 1'b0;
            if (timed) begin
                for (i = 0; i < llr_total; i = i + 1) begin
                    status = $fscanf(cases, "%d %d %d %d", llr_value, word_value, soft_value, expected_value);
                    if (status != 4) begin
                        $display("combine_latency_tb: FAIL, case %0d: short target list", case_number);
                        $finish;
                    end
                    target_word[i] = word_value;
                    target_soft[i] = soft_value;
                    target_llr[i] = llr_value;
                    target_value[i] = expected_value;
                    target_latency[i] = -1;
                    packet_word[word_value] = 1'b1;
                end
            end

            // descriptor and launch
            slot = case_number % 8;
            apb_failed = 1'b0;
            write_register(12'h100 + 12'h20 * slot, k_value | (f_value << 16));
            write_register(12'h104 + 12'h20 * slot, e_value);
            write_register(12'h108 + 12'h20 * slot, ncb_value);
            write_register(12'h10c + 12'h20 * slot, rv_value | (newtx_value << 4) | (first_value << 8) | (shift_value << 12));
            write_register(12'h110 + 12'h20 * slot, cinit_value);
            write_register(12'h114 + 12'h20 * slot, base_value);
            if (apb_failed) begin
                $display("combine_latency_tb: FAIL, case %0d: descriptor refused", case_number);
                $finish;
            end
            apb(1'b1, 12'h00c, slot, read_value, error);
            if (error && timed != 2) begin
                $display("combine_latency_tb: FAIL, case %0d: launch refused", case_number);
                $finish;
            end

            // A descriptor outside the valid range must be refused, and is sent and timed
            // like any other when it is not.
            if (error) begin
                $display("combine_latency_tb: case %0d K %0d F %0d E %0d NCB %0d rv %0d newtx %0d base 0x%04h settle %0d beats %0d llrs %0d alone %0d refused",
                         case_number, k_value, f_value, e_value, ncb_value, rv_value, newtx_value, base_value[13:0],
                         settle_value, beat_total, last_llrs, alone_beat);
            end else begin
                send_case;
            end

            case_number = case_number + 1;
            status = $fscanf(cases, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d",
                             k_value, f_value, e_value, ncb_value, rv_value, newtx_value,
                             first_value, shift_value, cinit_value, base_value, settle_value,
                             beat_total, last_llrs, alone_beat, timed);
        end

        if (!$feof(cases) || case_number == 0) begin
            $display("combine_latency_tb: FAIL, case table unreadable after %0d cases", case_number);
            $finish;
        end
        $display("combine_latency_tb: RESULT cases %0d missing %0d", case_number, missing);
        $finish;
    end

    // packet of a launched case and its figures
    task send_case;
        begin
            // packet at full rate, llr_valid high from the first beat to the last
            // but for the gap before a lone beat
            repeat (settle_value) @(posedge clk);
            accepted = 0;
            open_count = 0;
            stray_writes = 0;
            target_count = timed ? llr_total : 0;
            watching = 1'b1;
            @(posedge clk);
            #1;
            beat_index = 0;
            present_beat(0);
            waits = 0;
            while (beat_index < beat_total && waits < 1000) begin
                @(posedge clk);
                #1;
                waits = waits + 1;
                if (accepted > beat_index) begin
                    beat_index = beat_index + 1;
                    waits = 0;
                    // lone beat, first offered at the 100th edge after the one before it was accepted
                    if (beat_index == alone_beat && beat_index < beat_total) begin
                        llr_valid = 1'b0;
                        repeat (99) @(posedge clk);
                        #1;
                    end
                    if (beat_index < beat_total)
                        present_beat(beat_index);
                end
            end
            llr_valid = 1'b0;
            llr_first = 1'b0;
            llr_last = 1'b0;
            if (beat_index < beat_total) begin
                $display("combine_latency_tb: FAIL, case %0d: beat %0d never accepted", case_number, beat_index);
                $finish;
            end

            // Writes are watched until the slot is done, so that a late one still
            // gives a figure. The next case starts only then, so nothing contends.
            repeat (100) @(posedge clk);
            waits = 0;
            read_value = 32'd0;
            while (!read_value[8 + slot] && waits < 2000) begin
                apb(1'b0, 12'h004, 32'd0, read_value, error);
                waits = waits + 1;
            end
            if (!read_value[8 + slot]) begin
                $display("combine_latency_tb: FAIL, case %0d: slot %0d never done", case_number, slot);
                $finish;
            end
            repeat (20) @(posedge clk);
            watching = 1'b0;

            $write("combine_latency_tb: case %0d K %0d F %0d E %0d NCB %0d rv %0d newtx %0d base 0x%04h settle %0d beats %0d llrs %0d alone %0d",
                   case_number, k_value, f_value, e_value, ncb_value, rv_value, newtx_value, base_value[13:0],
                   settle_value, beat_total, last_llrs, alone_beat);
            steady_from = beat_total > 16 ? 8 : 0;
            $write(" accepted %0d steady %0d over %0d", accept_edge[beat_total - 1] - accept_edge[0],
                   accept_edge[beat_total - 1] - accept_edge[steady_from], beat_total - 1 - steady_from);
            if (timed) begin
                case_worst = -1;
                $write(" beat_worst");
                for (beat_index = 0; beat_index < beat_total; beat_index = beat_index + 1) begin
                    beat_worst = -1;
                    for (i = 8 * beat_index; i < 8 * beat_index + 8 && i < llr_total; i = i + 1) begin
                        if (target_latency[i] < 0)
                            beat_worst = 999999;
                        else if (target_latency[i] > beat_worst)
                            beat_worst = target_latency[i];
                    end
                    $write("%s%0d", beat_index ? "," : " ", beat_worst);
                    if (beat_worst > case_worst)
                        case_worst = beat_worst;
                end
                $write(" worst %0d other %0d", case_worst, stray_writes);
            end
            $write("\n");
            for (i = 0; i < target_count; i = i + 1) begin
                if (target_latency[i] < 0) begin
                    $display("combine_latency_tb: case %0d beat %0d LLR %0d: no write of %0d to word 0x%04h soft value %0d",
                             case_number, i / 8, i % 8, $signed(target_value[i]), target_word[i], target_soft[i]);
                    missing = missing + 1;
                end
            end
        end
    endtask

endmodule
