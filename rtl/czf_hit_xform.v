// ============================================================================
// czf_hit_xform.v : hit transform with one shared multiplier
// ============================================================================

module czf_hit_xform (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        raw_valid,
    output wire        raw_ready,
    input  wire [1:0]  raw_slot,
    input  wire [2:0]  raw_index,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]  raw_layer,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [9:0]  raw_wire,
    input  wire [8:0]  raw_drift,

    input  wire [11:0] ctx_phi0,
    input  wire [11:0] ctx_curv,

    input  wire [15:0] lc_s0,
    input  wire [15:0] lc_ks,
    input  wire [15:0] lc_w0,
    input  wire [15:0] lc_wp,
    input  wire [15:0] lc_kp,
    input  wire [15:0] lc_kz,
    input  wire [15:0] lc_kd,

    output reg         xf_we,
    output reg  [1:0]  xf_slot,
    output reg  [2:0]  xf_index,
    output reg  [15:0] xf_s,
    output reg  [15:0] xf_zl,
    output reg  [15:0] xf_zr,
    output reg  [1:0]  xf_sl
);

    // Sign-extension correction of the partial product rows (see multiplier)
    localparam [32:0] SIGN_FIX = 33'h0F8018000;

    genvar j;

    // ------------------------------------------------------------------------
    // Step tokens
    // ------------------------------------------------------------------------

    // One token per hit walks through steps 1 to 10. The multiplier is busy
    // in steps 1 to 6, so the next hit is taken in step 6 at the earliest.
    reg  [10:1] step;
    wire       take;

    assign raw_ready = ~(|step[5:1]);
    assign take      = raw_valid & raw_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 10'd0;
        end else begin
            step <= {step[9:1], take};
        end
    end

    // ------------------------------------------------------------------------
    // Hit registers
    // ------------------------------------------------------------------------

    reg  [1:0]  hit_slot;
    reg  [2:0]  hit_index;
    reg  [1:0]  hit_sl;
    reg  [9:0]  hit_wire;
    reg  [8:0]  hit_drift;
    reg  [11:0] hit_phi0;
    reg  [11:0] hit_curv;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_slot  <= 2'd0;
            hit_index <= 3'd0;
            hit_sl    <= 2'd0;
            hit_wire  <= 10'd0;
            hit_drift <= 9'd0;
            hit_phi0  <= 12'd0;
            hit_curv  <= 12'd0;
        end else if (take) begin
            hit_slot  <= raw_slot;
            hit_index <= raw_index;
            hit_sl    <= raw_layer[3:2];
            hit_wire  <= raw_wire;
            hit_drift <= raw_drift;
            hit_phi0  <= ctx_phi0;
            hit_curv  <= ctx_curv;
        end
    end

    // ------------------------------------------------------------------------
    // Operand select
    // ------------------------------------------------------------------------

    reg  [32:4] product;
    reg  [15:0] phase_t;
    reg  [16:0] operand_a;
    reg  [15:0] operand_b;
    reg         add_s0;
    reg  [16:0] next_a;
    reg  [15:0] next_b;
    wire [15:0] dphi;

    assign dphi = phase_t - lc_w0 - product[19:4];

    // step 1 curv*curv, 2 curv*KP, 3 wire*WP, 4 csq*KS + S0, 5 drift*KD,
    // 6 dphi*KZ
    always @(*) begin
        if (step[1]) begin
            next_a = {{5{hit_curv[11]}}, hit_curv};
            next_b = {{4{hit_curv[11]}}, hit_curv};
        end else if (step[2]) begin
            next_a = {lc_kp[15], lc_kp};
            next_b = {{4{hit_curv[11]}}, hit_curv};
        end else if (step[3]) begin
            next_a = {1'b0, lc_wp};
            next_b = {6'd0, hit_wire};
        end else if (step[4]) begin
            next_a = {lc_ks[15], lc_ks};
            next_b = {4'd0, product[22:11]};
        end else if (step[5]) begin
            next_a = {lc_kd[15], lc_kd};
            next_b = {7'd0, hit_drift};
        end else if (step[6]) begin
            next_a = {lc_kz[15], lc_kz};
            next_b = dphi;
        end else begin
            next_a = 17'd0;
            next_b = 16'd0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_a <= 17'd0;
            operand_b <= 16'd0;
            add_s0    <= 1'b0;
        end else begin
            operand_a <= next_a;
            operand_b <= next_b;
            add_s0    <= step[4];
        end
    end

    // ------------------------------------------------------------------------
    // Multiplier, partial products and carry-save tree
    // ------------------------------------------------------------------------

    // Each signed row has its sign bit inverted and is taken as unsigned; the
    // constant SIGN_FIX removes the offset this adds. Row 15 carries the
    // negative weight of the operand_b sign bit as its one's complement plus
    // one. S0 enters as an extra row at 2^12 in step 4.
    function automatic [32:0] csa_sum;
        input [32:0] x;
        input [32:0] y;
        input [32:0] z;
        begin
            csa_sum = x ^ y ^ z;
        end
    endfunction

    function automatic [32:0] csa_carry;
        input [31:0] x;
        input [31:0] y;
        input [31:0] z;
        begin
            csa_carry = {(x & y) | (x & z) | (y & z), 1'b0};
        end
    endfunction

    wire [32:0] row0 [0:17];
    wire [32:0] row1 [0:11];
    wire [32:0] row2 [0:7];
    wire [32:0] row3 [0:5];
    wire [32:0] row4 [0:3];
    wire [32:0] row5 [0:2];
    wire [15:0] s0_row;

    generate
        for (j = 0; j < 15; j = j + 1) begin : g_row
            wire [16:0] partial;

            assign partial = operand_b[j] ? operand_a : 17'd0;
            assign row0[j] = {16'd0, ~partial[16], partial[15:0]} << j;
        end
    endgenerate

    wire [16:0] partial_top;

    assign partial_top = operand_b[15] ? operand_a : 17'd0;
    assign row0[15]    = {1'b0, partial_top[16], ~partial_top[15:0], 15'd0};

    assign s0_row   = add_s0 ? lc_s0 : 16'd0;
    assign row0[16] = {5'd0, ~s0_row[15], s0_row[14:0], 12'd0};
    assign row0[17] = SIGN_FIX;

    generate
        for (j = 0; j < 6; j = j + 1) begin : g_level1
            assign row1[2*j]   = csa_sum(row0[3*j], row0[3*j+1], row0[3*j+2]);
            assign row1[2*j+1] = csa_carry(row0[3*j][31:0], row0[3*j+1][31:0], row0[3*j+2][31:0]);
        end

        for (j = 0; j < 4; j = j + 1) begin : g_level2
            assign row2[2*j]   = csa_sum(row1[3*j], row1[3*j+1], row1[3*j+2]);
            assign row2[2*j+1] = csa_carry(row1[3*j][31:0], row1[3*j+1][31:0], row1[3*j+2][31:0]);
        end

        for (j = 0; j < 2; j = j + 1) begin : g_level3
            assign row3[2*j]   = csa_sum(row2[3*j], row2[3*j+1], row2[3*j+2]);
            assign row3[2*j+1] = csa_carry(row2[3*j][31:0], row2[3*j+1][31:0], row2[3*j+2][31:0]);
        end

        for (j = 0; j < 2; j = j + 1) begin : g_level4
            assign row4[2*j]   = csa_sum(row3[3*j], row3[3*j+1], row3[3*j+2]);
            assign row4[2*j+1] = csa_carry(row3[3*j][31:0], row3[3*j+1][31:0], row3[3*j+2][31:0]);
        end
    endgenerate

    assign row3[4] = row2[6];
    assign row3[5] = row2[7];

    assign row5[0] = csa_sum(row4[0], row4[1], row4[2]);
    assign row5[1] = csa_carry(row4[0][31:0], row4[1][31:0], row4[2][31:0]);
    assign row5[2] = row4[3];

    reg  [32:0] sum_q;
    reg  [32:0] carry_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_q   <= 33'd0;
            carry_q <= 33'd0;
        end else begin
            sum_q   <= csa_sum(row5[0], row5[1], row5[2]);
            carry_q <= csa_carry(row5[0][31:0], row5[1][31:0], row5[2][31:0]);
        end
    end

    // final add, bits 3:0 only feed the carry
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] product_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign product_sum = sum_q + carry_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= 29'd0;
        end else begin
            product <= product_sum[32:4];
        end
    end

    // ------------------------------------------------------------------------
    // Product use
    // ------------------------------------------------------------------------

    reg  [12:0] dz;
    reg  [16:0] zc_q;
    wire [23:0] zc;
    wire [16:0] zc_clamp;
    wire [17:0] dz_wide;
    wire [17:0] z_left;
    wire [17:0] z_right;
    wire [20:0] s_wide;

    // step 5, phi_t
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_t <= 16'd0;
        end else if (step[5]) begin
            phase_t <= {hit_phi0, 4'd0} - product[27:12];
        end
    end

    // step 8, dz
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dz <= 13'd0;
        end else if (step[8]) begin
            dz <= product[24:12];
        end
    end

    // step 9, zc limited to 17 bits
    // |dz| is at most 4096, so a zc beyond the 17-bit range saturates zL and
    // zR exactly as the full value would.
    assign zc = product[31:8];

    assign zc_clamp = (zc[23:16] == {8{zc[23]}}) ? zc[16:0] : {zc[23], {16{~zc[23]}}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            zc_q <= 17'd0;
        end else if (step[9]) begin
            zc_q <= zc_clamp;
        end
    end

    assign s_wide  = product[32:12];
    assign dz_wide = {{5{dz[12]}}, dz};
    assign z_left  = {zc_q[16], zc_q} - dz_wide;
    assign z_right = {zc_q[16], zc_q} + dz_wide;

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    function automatic [15:0] sat16_21;
        input [20:0] value;
        begin
            if (value[20:15] == {6{value[20]}}) begin
                sat16_21 = value[15:0];
            end else if (value[20]) begin
                sat16_21 = 16'h8000;
            end else begin
                sat16_21 = 16'h7FFF;
            end
        end
    endfunction

    function automatic [15:0] sat16_18;
        input [17:0] value;
        begin
            if (value[17:15] == {3{value[17]}}) begin
                sat16_18 = value[15:0];
            end else if (value[17]) begin
                sat16_18 = 16'h8000;
            end else begin
                sat16_18 = 16'h7FFF;
            end
        end
    endfunction

    // The next hit reloads the hit registers at the end of step 6.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xf_slot  <= 2'd0;
            xf_index <= 3'd0;
            xf_sl    <= 2'd0;
        end else if (step[6]) begin
            xf_slot  <= hit_slot;
            xf_index <= hit_index;
            xf_sl    <= hit_sl;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xf_s <= 16'd0;
        end else if (step[7]) begin
            xf_s <= sat16_21(s_wide);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xf_zl <= 16'd0;
            xf_zr <= 16'd0;
        end else if (step[10]) begin
            xf_zl <= sat16_18(z_left);
            xf_zr <= sat16_18(z_right);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xf_we <= 1'b0;
        end else begin
            xf_we <= step[10];
        end
    end

endmodule
