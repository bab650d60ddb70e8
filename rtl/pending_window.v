// Pending-write window: word lookup at the queue head, merge, and the pass tokens.
//
// Each entry holds one word with a value, a known mask and a pending-add mask
// per soft value. An update at the queue head either merges into the entry of
// its word or takes a free entry, and starts a pass (R, D, C, W, one cycle
// each) when the entry has no pass before its compute cycle. A pass reads the
// SRAM only when an add meets a soft value that is neither known nor pending.
// The head waits when merging would not give the sequential result: an add to a
// pending soft value, any update in the compute cycle of its entry, or a read
// that the open pass of the entry does not make. The merged entry goes through
// a merge register, so that every entry loads from registers. Until it has
// written its entry, the lookup and the compute stage read it from there.
//
// The compute stage's combine step is here, beside the entries that it writes:
// it takes the read data of its bank from that bank's register at the macro
// pins, and its result goes to the entry and to the bank's write registers.
// Its operands are copied from the entry into C's own registers as the pass
// enters C, so no entry select sits in front of the add.
// The lookup's read and conflict conditions are formed for each entry from its
// registers and the head, and the hit flags only select among them; the flags
// are one-hot or zero (they select the entry of the head's word).
module pending_window #(
    parameter WINDOW_DEPTH = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire         head_valid,
    input  wire [11:0]  head_addr,
    input  wire         head_load,
    input  wire [11:0]  head_next_addr,
    input  wire [63:0]  head_value,
    input  wire [15:0]  head_slot,
    input  wire [15:0]  head_over,
    output wire         head_pop,

    input  wire         hold,
    input  wire         invalidate,

    output wire         read_want,
    output wire [1:0]   read_bank,
    output wire [9:0]   read_row,
    input  wire         read_free,

    output wire         compute_valid,
    output wire [1:0]   compute_bank,
    output wire         compute_read,
    output wire [9:0]   compute_row,
    output wire [15:0]  compute_known,
    output wire [63:0]  compute_result,
    input  wire [255:0] read_data,

    output wire         busy
);

    localparam INDEX_BITS = 4;
    localparam [INDEX_BITS-1:0] LAST = WINDOW_DEPTH - 1;

    // pass tokens
    reg                  r_valid;
    reg [INDEX_BITS-1:0] r_entry;
    reg [1:0]            r_bank;
    reg                  r_read;
    reg                  d_valid;
    reg [INDEX_BITS-1:0] d_entry;
    reg [1:0]            d_bank;
    reg                  d_read;
    reg                  c_valid;
    reg [INDEX_BITS-1:0] c_entry;
    reg [1:0]            c_bank;
    wire [15:0]          c_bank_copy;
    reg                  c_read;
    reg [63:0]           c_data;
    reg [15:0]           c_known;
    reg [15:0]           c_pend;
    reg                  w_valid;
    reg [INDEX_BITS-1:0] victim_ptr;

    // merge register
    reg [WINDOW_DEPTH-1:0] merge_select;
    reg                    merge_hit;
    reg                    merge_compute;
    reg [11:0]             merge_addr;
    reg [63:0]             merge_data;
    reg [15:0]             merge_known;
    reg [15:0]             merge_pend;

    // entry contents, one slice an entry
    wire [12*WINDOW_DEPTH-1:0] entry_addr;
    wire [64*WINDOW_DEPTH-1:0] entry_data;
    wire [16*WINDOW_DEPTH-1:0] entry_known;
    wire [16*WINDOW_DEPTH-1:0] entry_pend;
    wire [WINDOW_DEPTH-1:0]    entry_next_hit;
    reg  [WINDOW_DEPTH-1:0]    entry_hit;
    wire [WINDOW_DEPTH-1:0]    held;

    // lookup
    reg                    victim_found;
    reg [INDEX_BITS-1:0]   victim;
    reg [INDEX_BITS-1:0]   hit_index;
    reg [63:0]             select_data;
    reg [15:0]             select_known;
    reg [15:0]             select_pend;
    wire [WINDOW_DEPTH-1:0] entry_need_read;
    wire [WINDOW_DEPTH-1:0] entry_pend_conflict;
    wire [WINDOW_DEPTH-1:0] victim_select;
    wire [WINDOW_DEPTH-1:0] r_select;
    wire [WINDOW_DEPTH-1:0] d_select;
    wire [WINDOW_DEPTH-1:0] c_select;
    integer e;
    integer k;
    integer probe;

    // The flags are one-hot, so the hit entry is selected by AND-OR and no
    // index sits on the path.
    always @(*) begin
        hit_index = {INDEX_BITS{1'b0}};
        select_data = 64'd0;
        select_known = 16'd0;
        select_pend = 16'd0;
        for (e = 0; e < WINDOW_DEPTH; e = e + 1) begin
            if (entry_hit[e]) begin
                hit_index = hit_index | e[INDEX_BITS-1:0];
                select_data = select_data | entry_data[64*e +: 64];
                select_known = select_known | entry_known[16*e +: 16];
                select_pend = select_pend | entry_pend[16*e +: 16];
            end
        end
    end

    // replacement: first entry at or after the pointer that no pass holds
    always @(*) begin
        victim_found = 1'b0;
        victim = {INDEX_BITS{1'b0}};
        for (k = WINDOW_DEPTH - 1; k >= 0; k = k - 1) begin
            probe = {28'd0, victim_ptr} + k;
            if (probe >= WINDOW_DEPTH)
                probe = probe - WINDOW_DEPTH;
            if (!held[probe]) begin
                victim_found = 1'b1;
                victim = probe[INDEX_BITS-1:0];
            end
        end
    end

    wire hit = |entry_hit;
    wire [63:0] hit_data = merge_hit ? merge_data : select_data;
    wire [15:0] hit_known = merge_hit ? merge_known : select_known;
    wire [15:0] hit_pend = merge_hit ? merge_pend : select_pend;
    wire [15:0] add_mask = head_slot & ~head_over;

    wire any_slot = |head_slot;
    // The same as |(add_mask & hit_pend) and |(add_mask & ~hit_known & ~hit_pend)
    // while the flags are one-hot or zero, with the hit flags after the
    // reduction instead of before it.
    wire merge_need_read = |(add_mask & ~merge_known & ~merge_pend);
    wire merge_pend_conflict = |(add_mask & merge_pend);
    wire pend_conflict = merge_hit ? merge_pend_conflict : |(entry_hit & entry_pend_conflict);
    wire need_read = merge_hit ? merge_need_read : hit ? |(entry_hit & entry_need_read) : |add_mask;
    wire in_compute = |(entry_hit & c_select);
    wire open_pass = |(entry_hit & (r_select | d_select));
    wire open_read = (|(entry_hit & r_select) && r_read) || (|(entry_hit & d_select) && d_read);

    reg go;

    always @(*) begin
        go = head_valid & ~hold;
        if (any_slot) begin
            if (hit) begin
                if (in_compute)
                    go = 1'b0;
                if (pend_conflict)
                    go = 1'b0;
                if (open_pass && need_read && !open_read)
                    go = 1'b0;
            end else begin
                if (!victim_found)
                    go = 1'b0;
            end
        end
    end

    // read_free comes from registers in lane_ctrl, so the arbiter is not on
    // the path from the hit flags to take
    wire new_pass = any_slot & ~(hit & open_pass);
    assign read_want = go & new_pass & need_read;
    wire take = go & (~read_want | read_free);
    wire write_entry = take & any_slot;
    wire [INDEX_BITS-1:0] target = hit ? hit_index : victim;
    wire [WINDOW_DEPTH-1:0] target_select = hit ? entry_hit : victim_select;

    assign head_pop = take;
    assign read_bank = head_addr[1:0];
    assign read_row = head_addr[11:2];

    // next head against the leaving head and the merge register
    wire head_match = head_addr == head_next_addr;
    wire merge_match = merge_addr == head_next_addr;

    // merge of the head into its entry
    function [3:0] add_saturate;
        input [3:0] a;
        input [3:0] b;
        reg [4:0] total;
        begin
            total = {a[3], a} + {b[3], b};
            if (!total[4] && total[3])
                add_saturate = 4'b0111;
            else if (total[4] && (!total[3] || total[2:0] == 3'd0))
                add_saturate = 4'b1001;
            else
                add_saturate = total[3:0];
        end
    endfunction

    reg [63:0] merged_data;
    reg [15:0] merged_known;
    reg [15:0] merged_pend;
    integer s;

    always @(*) begin
        for (s = 0; s < 16; s = s + 1) begin
            if (head_over[s]) begin
                merged_data[4*s +: 4] = head_value[4*s +: 4];
                merged_known[s] = 1'b1;
                merged_pend[s] = 1'b0;
            end else if (add_mask[s] && hit_known[s]) begin
                merged_data[4*s +: 4] = add_saturate(hit_data[4*s +: 4], head_value[4*s +: 4]);
                merged_known[s] = 1'b1;
                merged_pend[s] = 1'b0;
            end else if (add_mask[s]) begin
                merged_data[4*s +: 4] = head_value[4*s +: 4];
                merged_known[s] = 1'b0;
                merged_pend[s] = 1'b1;
            end else begin
                merged_data[4*s +: 4] = hit_data[4*s +: 4];
                merged_known[s] = hit_known[s];
                merged_pend[s] = hit_pend[s];
            end
        end
    end

    // compute view of the entry in C, from the merge register while it holds
    // an update of that entry
    assign compute_valid = c_valid;
    assign compute_bank = c_bank;
    assign compute_read = c_read;
    assign compute_row = entry_addr[12*c_entry+2 +: 10];
    wire [63:0] compute_data = merge_compute ? merge_data : c_data;
    assign compute_known = merge_compute ? merge_known : c_known;
    wire [15:0] compute_pend = merge_compute ? merge_pend : c_pend;

    // combine step: a known soft value is the entry's, a pending add is added
    // to the value read with saturation, any other soft value is the value read
    // The read data of C's bank, selected in eight slices of 8 bits, each by a copy
    // of C's bank register of its own: one register fanned out to all 64 selects
    // took 2.5 ns behind a chain of small buffers at sign-off (lane run 18). The
    // copies are kept apart from c_bank and from each other through synthesis.
    reg [63:0] compute_read_data;
    integer q;

    always @(*) begin
        for (q = 0; q < 8; q = q + 1)
            compute_read_data[8*q +: 8] = read_data[64*c_bank_copy[2*q +: 2] + 8*q +: 8];
    end
    reg [63:0] result;
    integer t;

    always @(*) begin
        for (t = 0; t < 16; t = t + 1) begin
            if (compute_known[t])
                result[4*t +: 4] = compute_data[4*t +: 4];
            else if (compute_pend[t])
                result[4*t +: 4] = add_saturate(compute_read_data[4*t +: 4], compute_data[4*t +: 4]);
            else
                result[4*t +: 4] = compute_read_data[4*t +: 4];
        end
    end

    assign compute_result = result;
    wire write_back = c_valid & c_read;

    // entry registers
    genvar g;
    generate
        for (g = 0; g < WINDOW_DEPTH; g = g + 1) begin : g_entry
            localparam [INDEX_BITS-1:0] INDEX = g;

            reg        valid;
            reg [11:0] addr;
            reg [63:0] data;
            reg [15:0] known;
            reg [15:0] pend;
            wire       entry_clk;

            wire load_merge = merge_select[g];
            wire load_result = write_back && c_entry == INDEX;

            // A result and a merge of one entry meet when the merge joined the
            // pass in D; the result then already holds the merge.
            clock_gate u_gate (
                .clk     (clk),
                .enable  (load_merge | load_result),
                .test_en (test_mode),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (load_result) begin
                    data <= result;
                    known <= 16'hffff;
                    pend <= 16'd0;
                end else begin
                    addr <= merge_addr;
                    data <= merge_data;
                    known <= merge_known;
                    pend <= merge_pend;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    valid <= 1'b0;
                else if (invalidate)
                    valid <= 1'b0;
                else if (load_merge)
                    valid <= 1'b1;
            end

            assign entry_addr[12*g +: 12] = addr;
            assign entry_data[64*g +: 64] = data;
            assign entry_known[16*g +: 16] = known;
            assign entry_pend[16*g +: 16] = pend;
            assign entry_need_read[g] = |(add_mask & ~known & ~pend);
            assign entry_pend_conflict[g] = |(add_mask & pend);
            // The match of the next head is taken a cycle early, so that the
            // lookup starts from a register. The entry that the head leaving
            // now goes to, and the entry that the merge register writes now,
            // are matched on the address they will hold.
            wire next_match = (write_entry && target_select[g]) ? head_match : merge_select[g] ? merge_match : (valid && addr == head_next_addr);

            assign entry_next_hit[g] = head_load ? next_match : entry_hit[g];
            assign r_select[g] = r_valid && r_entry == INDEX;
            assign d_select[g] = d_valid && d_entry == INDEX;
            assign c_select[g] = c_valid && c_entry == INDEX;
            assign held[g] = r_select[g] | d_select[g] | c_select[g];
            assign victim_select[g] = victim_found && victim == INDEX;
        end
    endgenerate

    // pass tokens, head match, merge register and replacement pointer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_hit <= {WINDOW_DEPTH{1'b0}};
            merge_hit <= 1'b0;
            merge_select <= {WINDOW_DEPTH{1'b0}};
            merge_compute <= 1'b0;
            r_valid <= 1'b0;
            d_valid <= 1'b0;
            c_valid <= 1'b0;
            w_valid <= 1'b0;
            victim_ptr <= {INDEX_BITS{1'b0}};
        end else begin
            r_valid <= take & new_pass;
            d_valid <= r_valid;
            c_valid <= d_valid;
            w_valid <= c_valid;
            if (invalidate) begin
                entry_hit <= {WINDOW_DEPTH{1'b0}};
                merge_hit <= 1'b0;
            end else begin
                entry_hit <= entry_next_hit;
                merge_hit <= head_load && write_entry && head_match;
            end
            merge_select <= write_entry ? target_select : {WINDOW_DEPTH{1'b0}};
            merge_compute <= write_entry && |(target_select & d_select);
            if (write_entry && !hit) begin
                if (victim == LAST)
                    victim_ptr <= {INDEX_BITS{1'b0}};
                else
                    victim_ptr <= victim + 1'b1;
            end
        end
    end

    // compute operands
    // The entry in D takes no result at the next edge (a new pass never starts on
    // an entry held in R, D or C), but the merge register may write it then.
    reg [63:0] d_data;
    reg [15:0] d_known;
    reg [15:0] d_pend;
    wire       d_merge = |(merge_select & d_select);
    wire       compute_clk;
    integer    u;

    always @(*) begin
        d_data = 64'd0;
        d_known = 16'd0;
        d_pend = 16'd0;
        for (u = 0; u < WINDOW_DEPTH; u = u + 1) begin
            if (d_select[u]) begin
                d_data = d_data | entry_data[64*u +: 64];
                d_known = d_known | entry_known[16*u +: 16];
                d_pend = d_pend | entry_pend[16*u +: 16];
            end
        end
    end

    clock_gate u_compute_gate (
        .clk     (clk),
        .enable  (d_valid),
        .test_en (test_mode),
        .gclk    (compute_clk)
    );

    always @(posedge compute_clk) begin
        c_data <= d_merge ? merge_data : d_data;
        c_known <= d_merge ? merge_known : d_known;
        c_pend <= d_merge ? merge_pend : d_pend;
    end

    // The merge register loads whenever a head is present, and its content
    // counts only where merge_select is set.
    wire merge_clk;

    clock_gate u_merge_gate (
        .clk     (clk),
        .enable  (head_valid),
        .test_en (test_mode),
        .gclk    (merge_clk)
    );

    always @(posedge merge_clk) begin
        merge_addr <= head_addr;
        merge_data <= merged_data;
        merge_known <= merged_known;
        merge_pend <= merged_pend;
    end

    always @(posedge clk) begin
        r_entry <= target;
        r_bank <= head_addr[1:0];
        r_read <= need_read;
        d_entry <= r_entry;
        d_bank <= r_bank;
        d_read <= r_read;
        c_entry <= d_entry;
        c_read <= d_read;
    end

    // C's bank for the banks' write and the control, apart from the copies below
    (* keep *)
    always @(posedge clk)
        c_bank <= d_bank;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_bank_copy
            reg [1:0] bank;

            (* keep *)
            always @(posedge clk)
                bank <= d_bank;

            assign c_bank_copy[2*g +: 2] = bank;
        end
    endgenerate

    assign busy = r_valid | d_valid | c_valid | w_valid;

endmodule
