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
    output reg  [63:0]  rs_word
);

    // Schedule, in cycles after the centroid is taken. Each superlayer lane
    // carries its first hit, then its second hit, then the kept candidate
    // twice (s * s, s * z) through one multiplier.
    localparam STEP_FIRST  = 5'd1;
    localparam STEP_SECOND = 5'd2;
    localparam STEP_M2_A   = 5'd3;
    localparam STEP_M2_B   = 5'd4;
    localparam STEP_R_A    = 5'd4;
    localparam STEP_R_B    = 5'd5;
    localparam STEP_KEEP_A = 5'd5;
    localparam STEP_KEEP_B = 5'd6;
    localparam STEP_SQUARE = 5'd7;
    localparam STEP_CROSS  = 5'd8;
    localparam STEP_SSS    = 5'd10;
    localparam STEP_SSZ    = 5'd11;
    localparam STEP_MUL0   = 5'd12;
    localparam STEP_MUL9   = 5'd21;
    localparam STEP_SOLVE  = 5'd22;

    localparam ACC_WIDTH   = 38;

    function [2:0] lowest_index;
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

    function [2:0] highest_index;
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

    wire        gclk;
    reg         busy;
    reg  [4:0]  step;
    reg         empty;
    reg  [2:0]  count;
    reg  [15:0] z0_c;
    reg  [15:0] cot_c;

    wire        cot_busy;
    wire        z0_busy;
    wire        cot_done;
    wire        z0_done;
    wire [15:0] cot_fit;
    wire [15:0] z0_fit;
    wire        cot_over;
    wire        z0_over;
    wire        div_done = cot_done & z0_done;
    wire        waiting  = cot_busy | z0_busy | div_done;
    wire        counting = busy & ~rs_valid & ~waiting;

    assign ct_ready = ~busy;

    czf_clock_gate gate (
        .clk     (clk),
        .enable  (ct_valid | busy),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // ------------------------------------------------------------------------
    // Superlayer lanes
    // ------------------------------------------------------------------------

    wire [3:0]   has_hit;
    wire [63:0]  lane_s;
    wire [63:0]  lane_z;
    wire [127:0] lane_prod;

    wire         load_first  = counting & (step == STEP_FIRST);
    wire         load_second = counting & (step == STEP_SECOND);
    wire         load_square = counting & (step == STEP_SQUARE);
    wire         load_cross  = counting & (step == STEP_CROSS);
    wire         keep_first  = counting & (step == STEP_KEEP_A);
    wire         keep_second = counting & (step == STEP_KEEP_B);
    wire         add_z0      = (step == STEP_M2_A) | (step == STEP_M2_B);

    genvar lane;
    genvar pp;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane

            localparam [1:0] SL = lane;

            reg         has_first;
            reg         has_second;
            reg  [2:0]  idx_first;
            reg  [2:0]  idx_second;
            reg  [15:0] op_s;
            reg  [15:0] op_b;
            reg  [31:0] row_sum;
            reg  [31:0] row_carry;
            reg  [31:0] prod;
            reg  [19:0] dist_l;
            reg  [19:0] dist_r;
            reg  [19:0] best_dist;
            reg         best_right;
            reg  [2:0]  best_idx;

            // residual operands are selected a cycle ahead to keep the
            // select off the subtractor path
            wire [2:0]  idx_resid_next = (step == STEP_R_A - 5'd1) ? idx_first : ((step == STEP_R_B - 5'd1) ? idx_second : best_idx);

            // hits of this superlayer
            wire [7:0]  match;
            wire [2:0]  first_now  = lowest_index(match);
            wire [2:0]  second_now = highest_index(match);
            wire        two_now    = |(match & (match - 8'd1));

            assign match[0] = rf_valid[0] & (rf_sl[1:0] == SL);
            assign match[1] = rf_valid[1] & (rf_sl[3:2] == SL);
            assign match[2] = rf_valid[2] & (rf_sl[5:4] == SL);
            assign match[3] = rf_valid[3] & (rf_sl[7:6] == SL);
            assign match[4] = rf_valid[4] & (rf_sl[9:8] == SL);
            assign match[5] = rf_valid[5] & (rf_sl[11:10] == SL);
            assign match[6] = rf_valid[6] & (rf_sl[13:12] == SL);
            assign match[7] = rf_valid[7] & (rf_sl[15:14] == SL);

            // operand gather
            wire [2:0]  idx_gather = load_first ? first_now : (load_second ? idx_second : best_idx);
            wire [15:0] s_gather   = rf_s[16*idx_gather +: 16];
            reg  [2:0]  idx_resid;
            wire [15:0] zl_gather  = rf_zl[16*idx_resid +: 16];
            wire [15:0] zr_gather  = rf_zr[16*idx_resid +: 16];
            wire [15:0] z_kept     = best_right ? zr_gather : zl_gather;

            // Booth partial products of op_s * op_b. Each row keeps 18 bits
            // with its sign bit inverted, and one constant row restores the
            // sign extension, so the tree carries no copies of sign bits.
            wire [16:0] a_ext = {op_s, 1'b0};
            wire [17:0] b_one = {{2{op_b[15]}}, op_b};
            wire [17:0] b_two = {op_b[15], op_b, 1'b0};
            wire [31:0] part [0:7];
            wire [7:0]  part_neg;

            for (pp = 0; pp < 8; pp = pp + 1) begin : g_part
                wire [2:0]  code = a_ext[2*pp+2:2*pp];
                wire        one  = code[0] ^ code[1];
                wire        two  = (code == 3'b011) | (code == 3'b100);
                wire [17:0] mag  = one ? b_one : (two ? b_two : 18'd0);
                wire [17:0] sel  = code[2] ? ~mag : mag;
                wire [31:0] wide = {14'd0, ~sel[17], sel[16:0]};
                assign part[pp]     = wide << (2 * pp);
                assign part_neg[pp] = code[2];
            end

            wire [31:0] part_fix = {16'h5556, 1'b0, part_neg[7], 1'b0, part_neg[6], 1'b0, part_neg[5], 1'b0, part_neg[4], 1'b0, part_neg[3], 1'b0, part_neg[2], 1'b0, part_neg[1], 1'b0, part_neg[0]};

            // carry-save tree, nine rows to two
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

            // final add, centroid z0 joins in the residual passes
            wire [31:0] z0_row = add_z0 ? {{3{z0_c[15]}}, z0_c, 13'd0} : 32'd0;
            wire [31:0] m2_s   = row_sum ^ row_carry ^ z0_row;
            wire [31:0] m2_c   = ((row_sum & row_carry) | (row_sum & z0_row) | (row_carry & z0_row)) << 1;
            wire [31:0] m2_sum = m2_s + m2_c;

            // residuals of both candidates, line z0_c + floor(s cot_c / 8192)
            wire [19:0] line    = {prod[31], prod[31:13]};
            wire [19:0] resid_l = {{4{zl_gather[15]}}, zl_gather} - line;
            wire [19:0] resid_r = {{4{zr_gather[15]}}, zr_gather} - line;
            wire [19:0] negat_l = line - {{4{zl_gather[15]}}, zl_gather};
            wire [19:0] negat_r = line - {{4{zr_gather[15]}}, zr_gather};

            // nearer candidate, ties to the earlier hit and then to the left
            wire        pick_r  = dist_r < dist_l;
            wire [19:0] pick    = pick_r ? dist_r : dist_l;
            wire        beats_l = dist_l < best_dist;
            wire        beats_r = dist_r < best_dist;
            wire        beats   = pick_r ? beats_r : beats_l;

            always @(posedge gclk or negedge rst_n) begin
                if (!rst_n) begin
                    has_first  <= 1'b0;
                    has_second <= 1'b0;
                    idx_first  <= 3'd0;
                    idx_second <= 3'd0;
                    op_s       <= 16'd0;
                    op_b       <= 16'd0;
                    row_sum    <= 32'd0;
                    row_carry  <= 32'd0;
                    prod       <= 32'd0;
                    dist_l     <= 20'd0;
                    dist_r     <= 20'd0;
                    best_dist  <= 20'd0;
                    best_right <= 1'b0;
                    best_idx   <= 3'd0;
                    idx_resid  <= 3'd0;
                end else begin
                    idx_resid <= idx_resid_next;

                    if (load_first) begin
                        has_first  <= |match;
                        has_second <= two_now;
                        idx_first  <= first_now;
                        idx_second <= second_now;
                    end

                    if (load_first | load_second) begin
                        op_s <= s_gather;
                        op_b <= cot_c;
                    end

                    if (load_square) begin
                        op_s <= s_gather;
                        op_b <= s_gather;
                    end

                    if (load_cross) begin
                        op_b <= z_kept;
                    end

                    row_sum   <= l4_s;
                    row_carry <= l4_c;
                    prod      <= m2_sum;
                    dist_l    <= resid_l[19] ? negat_l : resid_l;
                    dist_r    <= resid_r[19] ? negat_r : resid_r;

                    if (keep_first & has_first) begin
                        best_dist  <= pick;
                        best_right <= pick_r;
                        best_idx   <= idx_first;
                    end

                    if (keep_second & has_second & beats) begin
                        best_dist  <= pick;
                        best_right <= pick_r;
                        best_idx   <= idx_second;
                    end
                end
            end

            assign has_hit[lane]           = has_first;
            assign lane_s[16*lane +: 16]   = op_s;
            assign lane_z[16*lane +: 16]   = z_kept;
            assign lane_prod[32*lane +: 32] = prod;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Sums over the kept candidates
    // ------------------------------------------------------------------------

    reg  [2:0]  n_kept;
    reg  [18:0] sum_s;
    reg  [18:0] sum_z;
    reg  [33:0] sum_ss;
    reg  [33:0] sum_sz;

    wire [18:0] term_s0  = has_hit[0] ? {{3{lane_s[15]}}, lane_s[15:0]} : 19'd0;
    wire [18:0] term_s1  = has_hit[1] ? {{3{lane_s[31]}}, lane_s[31:16]} : 19'd0;
    wire [18:0] term_s2  = has_hit[2] ? {{3{lane_s[47]}}, lane_s[47:32]} : 19'd0;
    wire [18:0] term_s3  = has_hit[3] ? {{3{lane_s[63]}}, lane_s[63:48]} : 19'd0;
    wire [18:0] term_z0  = has_hit[0] ? {{3{lane_z[15]}}, lane_z[15:0]} : 19'd0;
    wire [18:0] term_z1  = has_hit[1] ? {{3{lane_z[31]}}, lane_z[31:16]} : 19'd0;
    wire [18:0] term_z2  = has_hit[2] ? {{3{lane_z[47]}}, lane_z[47:32]} : 19'd0;
    wire [18:0] term_z3  = has_hit[3] ? {{3{lane_z[63]}}, lane_z[63:48]} : 19'd0;
    wire [33:0] term_p0  = has_hit[0] ? {{2{lane_prod[31]}}, lane_prod[31:0]} : 34'd0;
    wire [33:0] term_p1  = has_hit[1] ? {{2{lane_prod[63]}}, lane_prod[63:32]} : 34'd0;
    wire [33:0] term_p2  = has_hit[2] ? {{2{lane_prod[95]}}, lane_prod[95:64]} : 34'd0;
    wire [33:0] term_p3  = has_hit[3] ? {{2{lane_prod[127]}}, lane_prod[127:96]} : 34'd0;
    wire [33:0] sum_prod = term_p0 + term_p1 + term_p2 + term_p3;
    wire [2:0]  n_now    = {2'b00, has_hit[0]} + {2'b00, has_hit[1]} + {2'b00, has_hit[2]} + {2'b00, has_hit[3]};

    // ------------------------------------------------------------------------
    // Numerators, radix-4 Booth over Ss and Sz, low bits first
    // ------------------------------------------------------------------------

    // D   = n Sss - Ss Ss
    // C   = n Ssz - Ss Sz
    // Z   = Sz Sss - Ss Ssz
    reg  [20:0]          booth_s;
    reg  [20:0]          booth_z;
    reg  [ACC_WIDTH-1:0] acc_d;
    reg  [ACC_WIDTH-1:0] acc_c;
    reg  [ACC_WIDTH-1:0] acc_z;
    reg  [19:0]          low_d;
    reg  [19:0]          low_c;
    reg  [19:0]          low_z;

    wire                 mul_first = (step == STEP_MUL0);
    wire                 mul_run   = counting & (step >= STEP_MUL0) & (step <= STEP_MUL9);

    // digits of Ss, applied with inverted sign
    wire                 ds_one = booth_s[0] ^ booth_s[1];
    wire                 ds_two = (booth_s[2:0] == 3'b011) | (booth_s[2:0] == 3'b100);
    wire                 ds_neg = ~booth_s[2];
    wire                 dz_one = booth_z[0] ^ booth_z[1];
    wire                 dz_two = (booth_z[2:0] == 3'b011) | (booth_z[2:0] == 3'b100);
    wire                 dz_neg = booth_z[2];

    wire [ACC_WIDTH-1:0] ext_ss  = {{(ACC_WIDTH-34){sum_ss[33]}}, sum_ss};
    wire [ACC_WIDTH-1:0] ext_sz  = {{(ACC_WIDTH-34){sum_sz[33]}}, sum_sz};
    wire [ACC_WIDTH-1:0] ext_s   = {{(ACC_WIDTH-19){sum_s[18]}}, sum_s};
    wire [ACC_WIDTH-1:0] ext_z   = {{(ACC_WIDTH-19){sum_z[18]}}, sum_z};

    wire [ACC_WIDTH-1:0] mag_ds  = ds_one ? ext_s  : (ds_two ? {ext_s[ACC_WIDTH-2:0], 1'b0}  : {ACC_WIDTH{1'b0}});
    wire [ACC_WIDTH-1:0] mag_dc  = ds_one ? ext_z  : (ds_two ? {ext_z[ACC_WIDTH-2:0], 1'b0}  : {ACC_WIDTH{1'b0}});
    wire [ACC_WIDTH-1:0] mag_zs  = dz_one ? ext_ss : (dz_two ? {ext_ss[ACC_WIDTH-2:0], 1'b0} : {ACC_WIDTH{1'b0}});
    wire [ACC_WIDTH-1:0] mag_zz  = ds_one ? ext_sz : (ds_two ? {ext_sz[ACC_WIDTH-2:0], 1'b0} : {ACC_WIDTH{1'b0}});
    wire [ACC_WIDTH-1:0] term_d  = ds_neg ? ~mag_ds : mag_ds;
    wire [ACC_WIDTH-1:0] term_c  = ds_neg ? ~mag_dc : mag_dc;
    wire [ACC_WIDTH-1:0] term_zs = dz_neg ? ~mag_zs : mag_zs;
    wire [ACC_WIDTH-1:0] term_zz = ds_neg ? ~mag_zz : mag_zz;

    // n Sss and n Ssz enter on the first step as 2x plus x or 2x
    wire [ACC_WIDTH-1:0] base_d  = mul_first ? {ext_ss[ACC_WIDTH-2:0], 1'b0} : acc_d;
    wire [ACC_WIDTH-1:0] base_c  = mul_first ? {ext_sz[ACC_WIDTH-2:0], 1'b0} : acc_c;
    wire [ACC_WIDTH-1:0] base_z  = mul_first ? {ACC_WIDTH{1'b0}} : acc_z;
    wire [ACC_WIDTH-1:0] more_d  = ~mul_first ? {ACC_WIDTH{1'b0}} : ((n_kept == 3'd3) ? ext_ss : ((n_kept == 3'd4) ? {ext_ss[ACC_WIDTH-2:0], 1'b0} : {ACC_WIDTH{1'b0}}));
    wire [ACC_WIDTH-1:0] more_c  = ~mul_first ? {ACC_WIDTH{1'b0}} : ((n_kept == 3'd3) ? ext_sz : ((n_kept == 3'd4) ? {ext_sz[ACC_WIDTH-2:0], 1'b0} : {ACC_WIDTH{1'b0}}));

    wire [ACC_WIDTH-1:0] d_s     = base_d ^ more_d ^ term_d;
    wire [ACC_WIDTH-2:0] d_c     = ((base_d[ACC_WIDTH-2:0] & more_d[ACC_WIDTH-2:0]) | (base_d[ACC_WIDTH-2:0] & term_d[ACC_WIDTH-2:0]) | (more_d[ACC_WIDTH-2:0] & term_d[ACC_WIDTH-2:0]));
    wire [ACC_WIDTH-1:0] d_sum   = d_s + {d_c, ds_neg};

    wire [ACC_WIDTH-1:0] c_s     = base_c ^ more_c ^ term_c;
    wire [ACC_WIDTH-2:0] c_c     = ((base_c[ACC_WIDTH-2:0] & more_c[ACC_WIDTH-2:0]) | (base_c[ACC_WIDTH-2:0] & term_c[ACC_WIDTH-2:0]) | (more_c[ACC_WIDTH-2:0] & term_c[ACC_WIDTH-2:0]));
    wire [ACC_WIDTH-1:0] c_sum   = c_s + {c_c, ds_neg};

    wire [ACC_WIDTH-1:0] z_s     = base_z ^ term_zs ^ term_zz;
    wire [ACC_WIDTH-2:0] z_c     = ((base_z[ACC_WIDTH-2:0] & term_zs[ACC_WIDTH-2:0]) | (base_z[ACC_WIDTH-2:0] & term_zz[ACC_WIDTH-2:0]) | (term_zs[ACC_WIDTH-2:0] & term_zz[ACC_WIDTH-2:0]));
    wire [ACC_WIDTH-1:0] z_sum   = z_s + {z_c, dz_neg} + {{(ACC_WIDTH-1){1'b0}}, ds_neg};

    wire [35:0]          det      = {acc_d[15:0], low_d};
    wire [35:0]          cot_num  = {acc_c[15:0], low_c};
    wire [51:0]          z0_num   = {acc_z[31:0], low_z};
    wire                 solvable = (n_kept >= 3'd2) & (det != 36'd0);
    wire                 div_start = counting & (step == STEP_SOLVE) & solvable;

    // ------------------------------------------------------------------------
    // Solution, guard bits flag a quotient outside 16 bits
    // ------------------------------------------------------------------------

    czf_divider #(
        .NUM_WIDTH (49),
        .DEN_WIDTH (36),
        .QUO_BITS  (18),
        .OUT_WIDTH (16)
    ) cot_divider (
        .clk         (gclk),
        .rst_n       (rst_n),
        .start       (div_start),
        .numerator   ({cot_num, 13'd0}),
        .denominator (det),
        .busy        (cot_busy),
        .done        (cot_done),
        .quotient    (cot_fit),
        .overflow    (cot_over)
    );

    czf_divider #(
        .NUM_WIDTH (52),
        .DEN_WIDTH (36),
        .QUO_BITS  (18),
        .OUT_WIDTH (16)
    ) z0_divider (
        .clk         (gclk),
        .rst_n       (rst_n),
        .start       (div_start),
        .numerator   (z0_num),
        .denominator (det),
        .busy        (z0_busy),
        .done        (z0_done),
        .quotient    (z0_fit),
        .overflow    (z0_over)
    );

    wire        fit_ok   = ~cot_over & ~z0_over;
    wire [63:0] word_fit = {16'd0, 1'b1, has_hit, count, cot_fit, z0_fit, rf_id};
    wire [63:0] word_ctr = {16'd0, 1'b0, has_hit, count, cot_c, z0_c, rf_id};
    wire [63:0] word_nil = {56'd0, rf_id};

    // ------------------------------------------------------------------------
    // Control and result
    // ------------------------------------------------------------------------

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            busy     <= 1'b0;
            step     <= 5'd0;
            empty    <= 1'b0;
            count    <= 3'd0;
            z0_c     <= 16'd0;
            cot_c    <= 16'd0;
            rf_slot  <= 2'd0;
            n_kept   <= 3'd0;
            sum_s    <= 19'd0;
            sum_z    <= 19'd0;
            sum_ss   <= 34'd0;
            sum_sz   <= 34'd0;
            booth_s  <= 21'd0;
            booth_z  <= 21'd0;
            acc_d    <= {ACC_WIDTH{1'b0}};
            acc_c    <= {ACC_WIDTH{1'b0}};
            acc_z    <= {ACC_WIDTH{1'b0}};
            low_d    <= 20'd0;
            low_c    <= 20'd0;
            low_z    <= 20'd0;
            rs_valid <= 1'b0;
            rs_word  <= 64'd0;
        end else begin

            // take the centroid
            if (ct_valid & ~busy) begin
                busy    <= 1'b1;
                step    <= STEP_FIRST;
                empty   <= (ct_count == 3'd0);
                count   <= ct_count;
                z0_c    <= ct_z0;
                cot_c   <= ct_cot;
                rf_slot <= ct_slot;
            end

            // sequence
            if (counting) begin
                if (empty) begin
                    rs_valid <= 1'b1;
                    rs_word  <= word_nil;
                end else if (step == STEP_SOLVE) begin
                    if (!solvable) begin
                        rs_valid <= 1'b1;
                        rs_word  <= word_ctr;
                    end
                end else begin
                    step <= step + 5'd1;
                end
            end

            // sums
            if (counting & (step == STEP_CROSS)) begin
                n_kept <= n_now;
                sum_s  <= term_s0 + term_s1 + term_s2 + term_s3;
                sum_z  <= term_z0 + term_z1 + term_z2 + term_z3;
            end

            if (counting & (step == STEP_SSS)) begin
                sum_ss <= sum_prod;
            end

            if (counting & (step == STEP_SSZ)) begin
                sum_sz  <= sum_prod;
                booth_s <= {sum_s[18], sum_s, 1'b0};
                booth_z <= {sum_z[18], sum_z, 1'b0};
            end

            // numerator steps
            if (mul_run) begin
                booth_s <= {{2{booth_s[20]}}, booth_s[20:2]};
                booth_z <= {{2{booth_z[20]}}, booth_z[20:2]};
                acc_d   <= {{2{d_sum[ACC_WIDTH-1]}}, d_sum[ACC_WIDTH-1:2]};
                acc_c   <= {{2{c_sum[ACC_WIDTH-1]}}, c_sum[ACC_WIDTH-1:2]};
                acc_z   <= {{2{z_sum[ACC_WIDTH-1]}}, z_sum[ACC_WIDTH-1:2]};
                low_d   <= {d_sum[1:0], low_d[19:2]};
                low_c   <= {c_sum[1:0], low_c[19:2]};
                low_z   <= {z_sum[1:0], low_z[19:2]};
            end

            // fitted result
            if (div_done) begin
                rs_valid <= 1'b1;
                rs_word  <= fit_ok ? word_fit : word_ctr;
            end

            if (rs_valid & rs_ready) begin
                rs_valid <= 1'b0;
                busy     <= 1'b0;
                step     <= 5'd0;
            end
        end
    end

endmodule
