// ============================================================================
// czf_refit.v : nearest candidates and least-squares line fit
// ============================================================================

module czf_refit (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         ct_valid,
    output wire         ct_ready,
    input  wire [1:0]   ct_slot,
    input  wire [2:0]   ct_count,
    input  wire [15:0]  ct_z0,
    input  wire [15:0]  ct_cot,

    output reg  [1:0]   rf_slot,
    input  wire [127:0] rf_s,
    input  wire [127:0] rf_zl,
    input  wire [127:0] rf_zr,
    input  wire [15:0]  rf_sl,
    input  wire [7:0]   rf_valid,
    input  wire [7:0]   rf_id,

    output reg          rs_valid,
    input  wire         rs_ready,
    output wire [63:0]  rs_word
);

    // ------------------------------------------------------------------------
    // Schedule, edges after the centroid is taken
    // ------------------------------------------------------------------------

    // Hit k of the walk (superlayer k/2, its first or second hit) has its
    // index found on edge k+1, is read on k+2, multiplied on k+3 and k+4,
    // gives residuals on k+5, the nearer candidate on k+6 and the kept
    // candidate on k+7. The products of the kept candidates follow on the
    // free edges of the pipeline.
    localparam [5:0] STEP_WALK_END = 6'd9;
    localparam [5:0] STEP_Z_END    = 6'd11;
    localparam [5:0] STEP_D_FIRST  = 6'd18;
    localparam [5:0] STEP_D_LAST   = 6'd26;
    localparam [5:0] STEP_D_TWICE  = 6'd27;
    localparam [5:0] STEP_D_REST   = 6'd28;
    localparam [5:0] STEP_C_FIRST  = 6'd29;
    localparam [5:0] STEP_C_LAST   = 6'd37;
    localparam [5:0] STEP_C_TWICE  = 6'd38;
    localparam [5:0] STEP_C_REST   = 6'd39;
    localparam [5:0] STEP_Z_FIRST  = 6'd21;
    localparam [5:0] STEP_Z_LAST   = 6'd38;
    localparam [5:0] STEP_DIV      = 6'd40;
    localparam [5:0] STEP_DIV_LAST = 6'd57;
    localparam [5:0] STEP_ZERO_D   = 6'd30;
    localparam [5:0] STEP_RANGE    = 6'd58;
    localparam [5:0] STEP_RESULT   = 6'd59;

    localparam [2:0] OP_HOLD  = 3'd0;
    localparam [2:0] OP_FIRST = 3'd1;
    localparam [2:0] OP_MAC   = 3'd2;
    localparam [2:0] OP_ADD   = 3'd3;
    localparam [2:0] OP_DIV   = 3'd5;

    function automatic [2:0] lowest_index;
        input [7:0] match;
        integer i;
        begin
            lowest_index = 3'd0;
            for (i = 7; i >= 0; i = i - 1) begin
                if (match[i]) begin
                    lowest_index = i[2:0];
                end
            end
        end
    endfunction

    function automatic [2:0] highest_index;
        input [7:0] match;
        integer i;
        begin
            highest_index = 3'd0;
            for (i = 0; i <= 7; i = i + 1) begin
                if (match[i]) begin
                    highest_index = i[2:0];
                end
            end
        end
    endfunction

    // one, two, negative of a radix-4 Booth digit
    function automatic [2:0] booth;
        input [2:0] bits;
        begin
            booth[0] = bits[0] ^ bits[1];
            booth[1] = (bits == 3'b011) | (bits == 3'b100);
            booth[2] = bits[2];
        end
    endfunction

    wire        gclk;
    reg         busy;
    reg  [5:0]  step;
    reg  [47:0] word;
    wire        running = busy & ~rs_valid;

    wire [15:0] z0_c   = word[23:8];
    wire [15:0] cot_c  = word[39:24];
    wire        empty  = (word[42:40] == 3'd0);

    assign ct_ready = ~busy;
    assign rs_word  = {16'd0, word};

    czf_clock_gate gate (
        .clk     (clk),
        .enable  (ct_valid | busy),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // ------------------------------------------------------------------------
    // Superlayers and walk order
    // ------------------------------------------------------------------------

    wire [31:0] match;
    wire [3:0]  has;

    genvar j;
    genvar h;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_superlayer
            for (h = 0; h < 8; h = h + 1) begin : g_hit
                assign match[8*j+h] = rf_valid[h] & (rf_sl[2*h+1:2*h] == j);
            end
            assign has[j] = |match[8*j +: 8];
        end
    endgenerate

    reg  [3:0]  mask;
    reg         n_three;
    wire [2:0]  n_sum  = {2'b00, has[0]} + {2'b00, has[1]} + {2'b00, has[2]} + {2'b00, has[3]};
    wire        n_low  = (n_sum < 3'd2);

    // walk slot of the index stage
    wire [2:0]  walk_k     = step[2:0] - 3'd1;
    wire [7:0]  walk_match = match[8*walk_k[2:1] +: 8];
    wire        walk_two   = |(walk_match & (walk_match - 8'd1));
    wire [2:0]  walk_index = walk_k[0] ? highest_index(walk_match) : lowest_index(walk_match);
    wire        walk_valid = walk_k[0] ? walk_two : |walk_match;
    wire        walk_find  = running & (step >= 6'd1) & (step <= 6'd8);
    wire        walk_load  = running & (step >= 6'd2) & (step <= STEP_WALK_END);

    // ------------------------------------------------------------------------
    // Sums schedule: squares and cross products of the kept candidates
    // ------------------------------------------------------------------------

    reg         load_square;
    reg         load_cross;
    reg  [1:0]  load_sl;
    reg         add_s;
    reg         add_z;
    reg  [1:0]  add_small_sl;
    reg         add_ss;
    reg         add_sz;
    reg  [1:0]  add_large_sl;

    always @(*) begin
        load_square = 1'b0;
        load_cross  = 1'b0;
        load_sl     = 2'd0;
        case (step)
            6'd10: begin load_square = 1'b1; load_sl = 2'd0; end
            6'd11: begin load_square = 1'b1; load_sl = 2'd1; end
            6'd13: begin load_square = 1'b1; load_sl = 2'd2; end
            6'd14: begin load_cross  = 1'b1; load_sl = 2'd0; end
            6'd15: begin load_square = 1'b1; load_sl = 2'd3; end
            6'd16: begin load_cross  = 1'b1; load_sl = 2'd1; end
            6'd17: begin load_cross  = 1'b1; load_sl = 2'd2; end
            6'd18: begin load_cross  = 1'b1; load_sl = 2'd3; end
            default: ;
        endcase
    end

    always @(*) begin
        add_s        = 1'b0;
        add_z        = 1'b0;
        add_small_sl = 2'd0;
        case (step)
            6'd11: begin add_s = 1'b1; add_small_sl = 2'd0; end
            6'd12: begin add_s = 1'b1; add_small_sl = 2'd1; end
            6'd14: begin add_s = 1'b1; add_small_sl = 2'd2; end
            6'd15: begin add_z = 1'b1; add_small_sl = 2'd0; end
            6'd16: begin add_s = 1'b1; add_small_sl = 2'd3; end
            6'd17: begin add_z = 1'b1; add_small_sl = 2'd1; end
            6'd18: begin add_z = 1'b1; add_small_sl = 2'd2; end
            6'd19: begin add_z = 1'b1; add_small_sl = 2'd3; end
            default: ;
        endcase
    end

    always @(*) begin
        add_ss       = 1'b0;
        add_sz       = 1'b0;
        add_large_sl = 2'd0;
        case (step)
            6'd13: begin add_ss = 1'b1; add_large_sl = 2'd0; end
            6'd14: begin add_ss = 1'b1; add_large_sl = 2'd1; end
            6'd16: begin add_ss = 1'b1; add_large_sl = 2'd2; end
            6'd17: begin add_sz = 1'b1; add_large_sl = 2'd0; end
            6'd18: begin add_ss = 1'b1; add_large_sl = 2'd3; end
            6'd19: begin add_sz = 1'b1; add_large_sl = 2'd1; end
            6'd20: begin add_sz = 1'b1; add_large_sl = 2'd2; end
            6'd21: begin add_sz = 1'b1; add_large_sl = 2'd3; end
            default: ;
        endcase
    end

    // ------------------------------------------------------------------------
    // Hit reads, one 8:1 selection per field
    // ------------------------------------------------------------------------

    // The walk index is registered before the read, and every field read
    // goes straight into a register, because the slot context read and its
    // select fanout leave no room for logic after the selection.
    reg  [2:0]  walk_idx;
    reg         walk_hit;
    reg  [2:0]  idx_a;
    reg  [2:0]  idx_b;
    reg  [2:0]  idx_c;
    reg  [2:0]  idx_d;
    reg  [2:0]  idx_e;
    reg  [4:0]  valid_pipe;
    reg  [11:0] kept_idx;
    reg  [3:0]  kept_side;

    wire [2:0]  load_kept  = kept_idx[3*load_sl +: 3];
    wire [2:0]  s_index    = walk_load ? walk_idx : load_kept;
    wire [2:0]  z_index    = (step <= STEP_Z_END) ? idx_b : load_kept;
    wire [15:0] s_read     = rf_s[16*s_index +: 16];
    wire [15:0] zl_read    = rf_zl[16*z_index +: 16];
    wire [15:0] zr_read    = rf_zr[16*z_index +: 16];

    // ------------------------------------------------------------------------
    // Multiplier, radix-4 Booth, carry-save register then final add
    // ------------------------------------------------------------------------

    reg  [15:0] s_q;
    reg         b_square;
    reg         b_cross;
    reg         b_right;
    reg  [31:0] cs_sum;
    reg  [31:0] cs_carry;
    reg  [31:0] prod;

    reg  [15:0] zl_q;
    reg  [15:0] zr_q;

    // second operand, the centroid cot during the walk
    wire [15:0] z_kept = b_right ? zr_q : zl_q;
    wire [15:0] b_q    = b_cross ? z_kept : (b_square ? s_q : cot_c);

    wire [16:0] a_ext = {s_q, 1'b0};
    wire [16:0] b_one = {b_q[15], b_q};
    wire [16:0] b_two = {b_q, 1'b0};
    wire [31:0] part [0:7];
    wire [7:0]  part_neg;

    genvar pp;

    generate
        for (pp = 0; pp < 8; pp = pp + 1) begin : g_part
            wire [2:0]  code = booth(a_ext[2*pp+2:2*pp]);
            wire [16:0] mag  = code[1] ? b_two : (code[0] ? b_one : 17'd0);
            wire [16:0] sel  = code[2] ? ~mag : mag;
            wire [31:0] row  = {15'd0, ~sel[16], sel[15:0]};
            assign part[pp]     = row << (2 * pp);
            assign part_neg[pp] = code[2];
        end
    endgenerate

    // Each row carries its sign bit inverted, and the constant restores the
    // sign extension of all eight rows.
    wire [31:0] part_fix = {16'hAAAB, 1'b0, part_neg[7], 1'b0, part_neg[6], 1'b0, part_neg[5], 1'b0, part_neg[4], 1'b0, part_neg[3], 1'b0, part_neg[2], 1'b0, part_neg[1], 1'b0, part_neg[0]};

    // centroid z0 enters the walk products, so the high half is the line
    wire        walk_mult = (step >= 6'd3) & (step <= 6'd10);
    wire [31:0] z0_row    = walk_mult ? {{3{z0_c[15]}}, z0_c, 13'd0} : 32'd0;

    wire [31:0] l1a_s = part[0] ^ part[1] ^ part[2];
    wire [31:0] l1a_c = ((part[0] & part[1]) | (part[0] & part[2]) | (part[1] & part[2])) << 1;
    wire [31:0] l1b_s = part[3] ^ part[4] ^ part[5];
    wire [31:0] l1b_c = ((part[3] & part[4]) | (part[3] & part[5]) | (part[4] & part[5])) << 1;
    wire [31:0] l1c_s = part[6] ^ part[7] ^ part_fix;
    wire [31:0] l1c_c = ((part[6] & part[7]) | (part[6] & part_fix) | (part[7] & part_fix)) << 1;

    wire [31:0] l2a_s = l1a_s ^ l1a_c ^ l1b_s;
    wire [31:0] l2a_c = ((l1a_s & l1a_c) | (l1a_s & l1b_s) | (l1a_c & l1b_s)) << 1;
    wire [31:0] l2b_s = l1b_c ^ l1c_s ^ l1c_c;
    wire [31:0] l2b_c = ((l1b_c & l1c_s) | (l1b_c & l1c_c) | (l1c_s & l1c_c)) << 1;

    wire [31:0] l3_s  = l2a_s ^ l2a_c ^ l2b_s;
    wire [31:0] l3_c  = ((l2a_s & l2a_c) | (l2a_s & l2b_s) | (l2a_c & l2b_s)) << 1;

    wire [31:0] l4_s  = l3_s ^ l3_c ^ l2b_c;
    wire [31:0] l4_c  = ((l3_s & l3_c) | (l3_s & l2b_c) | (l3_c & l2b_c)) << 1;

    wire [31:0] l5_s  = l4_s ^ l4_c ^ z0_row;
    wire [31:0] l5_c  = ((l4_s & l4_c) | (l4_s & z0_row) | (l4_c & z0_row)) << 1;

    // ------------------------------------------------------------------------
    // Residuals and kept candidates
    // ------------------------------------------------------------------------

    reg  [18:0] resid_l;
    reg  [18:0] resid_r;
    reg  [17:0] near_dist;
    reg         near_right;
    reg  [17:0] best;

    wire [18:0] line     = prod[31:13];
    wire [18:0] diff_l   = {{3{zl_q[15]}}, zl_q} - line;
    wire [18:0] diff_r   = {{3{zr_q[15]}}, zr_q} - line;
    wire [17:0] abs_l    = resid_l[18] ? (~resid_l[17:0] + 18'd1) : resid_l[17:0];
    wire [17:0] abs_r    = resid_r[18] ? (~resid_r[17:0] + 18'd1) : resid_r[17:0];
    wire        right    = abs_r < abs_l;

    // kept stage, hit k = step - 7, ties keep the earlier choice
    wire [2:0]  keep_k   = step[2:0] - 3'd7;
    wire        keep_run = running & (step >= 6'd7) & (step <= 6'd14);
    wire        keep_new = keep_run & valid_pipe[4] & (~keep_k[0] | (near_dist < best));

    // Each superlayer's entry is written at a constant index. A variable
    // part-select on the left is emitted by Yosys as a shift from a negative
    // offset, which Verilator misreads in the emitted model.
    wire [3:0]  keep_sl  = {4{keep_new}} & (4'd1 << keep_k[2:1]);

    // ------------------------------------------------------------------------
    // Sums
    // ------------------------------------------------------------------------

    reg  [17:0] sum_s;
    reg  [17:0] sum_z;
    reg  [32:0] sum_ss;
    reg  [33:0] sum_sz;

    wire        small_on   = mask[add_small_sl];
    wire [17:0] small_base = (add_small_sl == 2'd0) ? 18'd0 : (add_z ? sum_z : sum_s);
    wire [15:0] small_pick = add_z ? z_kept : s_q;
    wire [17:0] small_term = small_on ? {{2{small_pick[15]}}, small_pick} : 18'd0;
    wire [17:0] small_next = small_base + small_term;

    wire        large_on   = mask[add_large_sl];
    wire [33:0] large_base = (add_large_sl == 2'd0) ? 34'd0 : (add_sz ? sum_sz : {1'b0, sum_ss});
    wire [33:0] large_term = large_on ? {{2{prod[31]}}, prod} : 34'd0;
    wire [33:0] large_next = large_base + large_term;

    // ------------------------------------------------------------------------
    // Numerators and quotients
    // ------------------------------------------------------------------------

    // D and then C = n Ssz - Ss Sz run in the cot unit, Z = Sss Sz - Ss Ssz
    // in the z0 unit. Both units divide by D on the same edges.
    reg  [2:0]  cot_op;
    reg  [2:0]  cot_digit;
    reg  [1:0]  cot_pick;
    reg  [2:0]  z0_op;
    reg  [2:0]  z0_digit;
    reg         z0_pick;
    reg  [33:0] det;

    reg  [2:0]  cot_op_next;
    reg  [2:0]  cot_digit_next;
    reg  [1:0]  cot_pick_next;
    reg  [2:0]  z0_op_next;
    reg  [2:0]  z0_digit_next;
    reg         z0_pick_next;

    wire [5:0]  next_step = step + 6'd1;
    wire [3:0]  cot_d_j   = STEP_D_LAST[3:0] - next_step[3:0];
    wire [3:0]  cot_c_j   = STEP_C_LAST[3:0] - next_step[3:0];
    wire [3:0]  cot_j     = (next_step <= STEP_D_LAST) ? cot_d_j : cot_c_j;
    wire [4:0]  z0_pair   = next_step[4:0] - STEP_Z_FIRST[4:0];
    wire [3:0]  z0_j      = 4'd8 - z0_pair[4:1];
    wire [34:0] s_bits    = {{16{sum_s[17]}}, sum_s, 1'b0};
    wire [34:0] z_bits    = {{16{sum_z[17]}}, sum_z, 1'b0};
    wire [2:0]  cot_s_dig = booth(s_bits[2*cot_j +: 3]);
    wire [2:0]  z0_s_dig  = booth(s_bits[2*z0_j +: 3]);
    wire [2:0]  z0_z_dig  = booth(z_bits[2*z0_j +: 3]);
    wire [2:0]  n_rest    = {1'b0, &mask, n_three};

    always @(*) begin
        cot_op_next    = OP_HOLD;
        cot_digit_next = 3'd0;
        cot_pick_next  = 2'd0;
        if ((next_step >= STEP_D_FIRST) && (next_step <= STEP_D_LAST)) begin
            cot_op_next    = (next_step == STEP_D_FIRST) ? OP_FIRST : OP_MAC;
            cot_digit_next = {~cot_s_dig[2], cot_s_dig[1:0]};
            cot_pick_next  = 2'd0;
        end else if (next_step == STEP_D_TWICE) begin
            cot_op_next    = OP_ADD;
            cot_digit_next = 3'b010;
            cot_pick_next  = 2'd2;
        end else if (next_step == STEP_D_REST) begin
            cot_op_next    = OP_ADD;
            cot_digit_next = n_rest;
            cot_pick_next  = 2'd2;
        end else if ((next_step >= STEP_C_FIRST) && (next_step <= STEP_C_LAST)) begin
            cot_op_next    = (next_step == STEP_C_FIRST) ? OP_FIRST : OP_MAC;
            cot_digit_next = {~cot_s_dig[2], cot_s_dig[1:0]};
            cot_pick_next  = 2'd1;
        end else if (next_step == STEP_C_TWICE) begin
            cot_op_next    = OP_ADD;
            cot_digit_next = 3'b010;
            cot_pick_next  = 2'd3;
        end else if (next_step == STEP_C_REST) begin
            cot_op_next    = OP_ADD;
            cot_digit_next = n_rest;
            cot_pick_next  = 2'd3;
        end else if ((next_step >= STEP_DIV) && (next_step <= STEP_DIV_LAST)) begin
            cot_op_next    = OP_DIV;
        end
    end

    always @(*) begin
        z0_op_next    = OP_HOLD;
        z0_digit_next = 3'd0;
        z0_pick_next  = 1'b0;
        if ((next_step >= STEP_Z_FIRST) && (next_step <= STEP_Z_LAST)) begin
            if (z0_pair[0]) begin
                z0_op_next    = OP_ADD;
                z0_digit_next = {~z0_s_dig[2], z0_s_dig[1:0]};
                z0_pick_next  = 1'b1;
            end else begin
                z0_op_next    = (next_step == STEP_Z_FIRST) ? OP_FIRST : OP_MAC;
                z0_digit_next = z0_z_dig;
                z0_pick_next  = 1'b0;
            end
        end else if ((next_step >= STEP_DIV) && (next_step <= STEP_DIV_LAST)) begin
            z0_op_next    = OP_DIV;
        end
    end

    reg  [33:0] cot_mult;

    always @(*) begin
        case (cot_pick)
            2'd0:    cot_mult = {{16{sum_s[17]}}, sum_s};
            2'd1:    cot_mult = {{16{sum_z[17]}}, sum_z};
            2'd2:    cot_mult = {1'b0, sum_ss};
            default: cot_mult = sum_sz;
        endcase
    end

    wire [33:0] z0_mult = z0_pick ? sum_sz : {1'b0, sum_ss};

    // the cot unit holds 2^14 D after its first numerator
    /* verilator lint_off UNUSEDSIGNAL */
    wire [53:0] cot_acc;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0] cot_fit;
    wire        cot_over;
    wire [15:0] z0_fit;
    wire        z0_over;

    czf_divider #(
        .BASE (14)
    ) cot_unit (
        .clk          (gclk),
        .rst_n        (rst_n),
        .op           (cot_op),
        .digit_one    (cot_digit[0]),
        .digit_two    (cot_digit[1]),
        .digit_neg    (cot_digit[2]),
        .multiplicand (cot_mult),
        .divisor      (det),
        .accumulator  (cot_acc),
        .quotient     (cot_fit),
        .overflow     (cot_over)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    czf_divider #(
        .BASE (1)
    ) z0_unit (
        .clk          (gclk),
        .rst_n        (rst_n),
        .op           (z0_op),
        .digit_one    (z0_digit[0]),
        .digit_two    (z0_digit[1]),
        .digit_neg    (z0_digit[2]),
        .multiplicand (z0_mult),
        .divisor      (det),
        .accumulator  (),
        .quotient     (z0_fit),
        .overflow     (z0_over)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Control and result
    // ------------------------------------------------------------------------

    wire        finish_early = (step == 6'd1) & (empty | n_low);
    wire        finish_zero  = (step == STEP_ZERO_D) & (det == 34'd0);
    // The range check is registered a cycle before the result, because the
    // rounding in the dividers leaves no room for the word select. Both
    // units hold their quotients over the two edges.
    reg         in_range;

    wire        finish_fit   = (step == STEP_RESULT);
    wire        finish       = running & (finish_early | finish_zero | finish_fit);
    wire        fit_ok       = finish_fit & in_range;
    wire        take         = ct_valid & ~busy;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            busy       <= 1'b0;
            step       <= 6'd0;
            rf_slot    <= 2'd0;
            rs_valid   <= 1'b0;
            word       <= 48'd0;
        end else begin

            // take the centroid, an empty peak carries zeros
            if (take) begin
                busy         <= 1'b1;
                step         <= 6'd1;
                rf_slot      <= ct_slot;
                word[23:8]   <= ct_z0 & {16{|ct_count}};
                word[39:24]  <= ct_cot & {16{|ct_count}};
                word[42:40]  <= ct_count;
                word[47:43]  <= 5'd0;
            end

            if (running) begin
                step <= next_step;
            end

            if (finish) begin
                rs_valid     <= 1'b1;
                word[7:0]    <= rf_id;
                word[46:43]  <= empty ? 4'd0 : has;
                word[47]     <= fit_ok;
            end

            if (fit_ok) begin
                word[23:8]   <= z0_fit;
                word[39:24]  <= cot_fit;
            end

            if (rs_valid & rs_ready) begin
                rs_valid <= 1'b0;
                busy     <= 1'b0;
            end
        end
    end

    // datapath registers
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            walk_idx   <= 3'd0;
            walk_hit   <= 1'b0;
            idx_a      <= 3'd0;
            idx_b      <= 3'd0;
            idx_c      <= 3'd0;
            idx_d      <= 3'd0;
            idx_e      <= 3'd0;
            valid_pipe <= 5'd0;
            kept_idx   <= 12'd0;
            kept_side  <= 4'd0;
            s_q        <= 16'd0;
            b_square   <= 1'b0;
            b_cross    <= 1'b0;
            b_right    <= 1'b0;
            cs_sum     <= 32'd0;
            cs_carry   <= 32'd0;
            prod       <= 32'd0;
            zl_q       <= 16'd0;
            zr_q       <= 16'd0;
            mask       <= 4'd0;
            n_three    <= 1'b0;
            resid_l    <= 19'd0;
            resid_r    <= 19'd0;
            near_dist  <= 18'd0;
            near_right <= 1'b0;
            best       <= 18'd0;
            sum_s      <= 18'd0;
            sum_z      <= 18'd0;
            sum_ss     <= 33'd0;
            sum_sz     <= 34'd0;
            det        <= 34'd0;
            cot_op     <= OP_HOLD;
            cot_digit  <= 3'd0;
            cot_pick   <= 2'd0;
            z0_op      <= OP_HOLD;
            z0_digit   <= 3'd0;
            z0_pick    <= 1'b0;
            in_range   <= 1'b0;
        end else begin

            // walk index
            walk_idx   <= walk_index;
            walk_hit   <= walk_valid & walk_find;

            // operand read
            if (walk_load | load_square | load_cross) begin
                s_q      <= s_read;
                b_square <= load_square;
                b_cross  <= load_cross;
                b_right  <= kept_side[load_sl];
            end

            // walk pipeline
            idx_a      <= walk_idx;
            idx_b      <= idx_a;
            idx_c      <= idx_b;
            idx_d      <= idx_c;
            idx_e      <= idx_d;
            valid_pipe <= {valid_pipe[3:0], walk_hit & walk_load};

            cs_sum     <= l5_s;
            cs_carry   <= l5_c;
            prod       <= cs_sum + cs_carry;
            zl_q       <= zl_read;
            zr_q       <= zr_read;
            resid_l    <= diff_l;
            resid_r    <= diff_r;
            near_dist  <= right ? abs_r : abs_l;
            near_right <= right;

            if (keep_new) begin
                best <= near_dist;
            end

            if (keep_sl[0]) begin
                kept_idx[2:0]   <= idx_e;
                kept_side[0]    <= near_right;
            end

            if (keep_sl[1]) begin
                kept_idx[5:3]   <= idx_e;
                kept_side[1]    <= near_right;
            end

            if (keep_sl[2]) begin
                kept_idx[8:6]   <= idx_e;
                kept_side[2]    <= near_right;
            end

            if (keep_sl[3]) begin
                kept_idx[11:9]  <= idx_e;
                kept_side[3]    <= near_right;
            end

            // sums
            if (running & (step == 6'd1)) begin
                mask    <= has;
                n_three <= (n_sum == 3'd3);
            end

            if (running & add_s) begin
                sum_s <= small_next;
            end

            if (running & add_z) begin
                sum_z <= small_next;
            end

            if (running & add_ss) begin
                sum_ss <= large_next[32:0];
            end

            if (running & add_sz) begin
                sum_sz <= large_next;
            end

            if (running & (step == STEP_C_FIRST)) begin
                det <= cot_acc[47:14];
            end

            if (step == STEP_RANGE) begin
                in_range <= ~cot_over & ~z0_over;
            end

            // unit controls, one edge ahead
            cot_op    <= running ? cot_op_next : OP_HOLD;
            cot_digit <= cot_digit_next;
            cot_pick  <= cot_pick_next;
            z0_op     <= running ? z0_op_next : OP_HOLD;
            z0_digit  <= z0_digit_next;
            z0_pick   <= z0_pick_next;
        end
    end

endmodule
