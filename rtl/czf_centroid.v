// ============================================================================
// czf_centroid.v : count-weighted 3 x 3 peak centroid
// ============================================================================

module czf_centroid (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         pk_valid,
    output wire         pk_ready,
    input  wire [1:0]   pk_slot,
    input  wire [2:0]   pk_count,
    input  wire [4:0]   pk_col,
    input  wire [5:0]   pk_bin,
    input  wire [26:0]  pk_nbr,

    output reg          ct_valid,
    input  wire         ct_ready,
    output reg  [1:0]   ct_slot,
    output reg  [2:0]   ct_count,
    output reg  [15:0]  ct_z0,
    output reg  [15:0]  ct_cot
);

    localparam STEP_LAST  = 3'd6;
    localparam STEP_FINAL = 3'd7;

    wire        gclk;
    reg         running;
    reg  [2:0]  step;
    reg  [4:0]  col;
    reg  [5:0]  bin;
    reg  [5:0]  weight;
    reg  [6:0]  weight_x3;
    reg         cot_neg;
    reg         z0_neg;
    reg  [5:0]  cot_rem;
    reg  [5:0]  z0_rem;
    reg  [11:0] cot_bits;
    reg  [11:0] z0_bits;

    assign pk_ready = ~running & ~ct_valid;

    czf_clock_gate gate (
        .clk     (clk),
        .enable  (pk_valid | running | ct_valid),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // neighbourhood counts, n(db, dc)
    wire [2:0] n_mm = pk_nbr[2:0];
    wire [2:0] n_m0 = pk_nbr[5:3];
    wire [2:0] n_mp = pk_nbr[8:6];
    wire [2:0] n_0m = pk_nbr[11:9];
    wire [2:0] n_00 = pk_nbr[14:12];
    wire [2:0] n_0p = pk_nbr[17:15];
    wire [2:0] n_pm = pk_nbr[20:18];
    wire [2:0] n_p0 = pk_nbr[23:21];
    wire [2:0] n_pp = pk_nbr[26:24];

    // column and bin sums
    wire [4:0] sum_left  = {2'b00, n_mm} + {2'b00, n_0m} + {2'b00, n_pm};
    wire [4:0] sum_mid_c = {2'b00, n_m0} + {2'b00, n_00} + {2'b00, n_p0};
    wire [4:0] sum_right = {2'b00, n_mp} + {2'b00, n_0p} + {2'b00, n_pp};
    wire [4:0] sum_below = {2'b00, n_mm} + {2'b00, n_m0} + {2'b00, n_mp};
    wire [4:0] sum_above = {2'b00, n_pm} + {2'b00, n_p0} + {2'b00, n_pp};
    wire [5:0] sum_all   = {1'b0, sum_left} + {1'b0, sum_mid_c} + {1'b0, sum_right};

    // offsets from the peak, magnitude and sign
    wire       shift_c_neg = sum_left > sum_right;
    wire [4:0] shift_c     = shift_c_neg ? (sum_left - sum_right) : (sum_right - sum_left);
    wire       shift_b_neg = sum_below > sum_above;
    wire [4:0] shift_b     = shift_b_neg ? (sum_below - sum_above) : (sum_above - sum_below);

    wire       empty = (pk_count == 3'd0) | (sum_all == 6'd0);

    // radix-4 steps of 1024 |dc| / W and 256 |db| / W, the top difference
    // bits are zero whenever a step fits
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] cot_part  = {cot_rem, cot_bits[11:10]};
    wire [8:0] cot_try1  = {1'b0, cot_part} - {3'b000, weight};
    wire [8:0] cot_try2  = {1'b0, cot_part} - {2'b00, weight, 1'b0};
    wire [8:0] cot_try3  = {1'b0, cot_part} - {2'b00, weight_x3};
    wire [1:0] cot_digit = ~cot_try3[8] ? 2'd3 : (~cot_try2[8] ? 2'd2 : (~cot_try1[8] ? 2'd1 : 2'd0));
    wire [5:0] cot_next  = ~cot_try3[8] ? cot_try3[5:0] : (~cot_try2[8] ? cot_try2[5:0] : (~cot_try1[8] ? cot_try1[5:0] : cot_part[5:0]));

    wire [7:0] z0_part   = {z0_rem, z0_bits[11:10]};
    wire [8:0] z0_try1   = {1'b0, z0_part} - {3'b000, weight};
    wire [8:0] z0_try2   = {1'b0, z0_part} - {2'b00, weight, 1'b0};
    wire [8:0] z0_try3   = {1'b0, z0_part} - {2'b00, weight_x3};
    wire [1:0] z0_digit  = ~z0_try3[8] ? 2'd3 : (~z0_try2[8] ? 2'd2 : (~z0_try1[8] ? 2'd1 : 2'd0));
    /* verilator lint_on UNUSEDSIGNAL */
    wire [5:0] z0_next   = ~z0_try3[8] ? z0_try3[5:0] : (~z0_try2[8] ? z0_try2[5:0] : (~z0_try1[8] ? z0_try1[5:0] : z0_part[5:0]));

    // Every quotient is rounded as an offset from the peak cell centre. That
    // equals rounding the full sums because 1024 dc / W and 256 db / W are
    // never odd multiples of one half while W is at most 36.
    wire [10:0] cot_round = cot_bits[11:1] + {10'd0, cot_bits[0]};
    wire [10:0] z0_round  = z0_bits[11:1] + {10'd0, z0_bits[0]};
    wire [15:0] cot_base  = {2'b00, col, 9'd0} - 16'd7936;
    wire [15:0] z0_base   = {3'b000, bin, 7'd0} - 16'd4032;
    wire [15:0] cot_delta = cot_neg ? (16'd0 - {5'd0, cot_round}) : {5'd0, cot_round};
    wire [15:0] z0_delta  = z0_neg ? (16'd0 - {5'd0, z0_round}) : {5'd0, z0_round};

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            running   <= 1'b0;
            step      <= 3'd0;
            col       <= 5'd0;
            bin       <= 6'd0;
            weight    <= 6'd0;
            weight_x3 <= 7'd0;
            cot_neg   <= 1'b0;
            z0_neg    <= 1'b0;
            cot_rem   <= 6'd0;
            z0_rem    <= 6'd0;
            cot_bits  <= 12'd0;
            z0_bits   <= 12'd0;
            ct_valid  <= 1'b0;
            ct_slot   <= 2'd0;
            ct_count  <= 3'd0;
            ct_z0     <= 16'd0;
            ct_cot    <= 16'd0;
        end else begin

            // accept the peak, form W and the offsets
            if (pk_valid & pk_ready) begin
                ct_slot   <= pk_slot;
                ct_count  <= pk_count;
                col       <= pk_col;
                bin       <= pk_bin;
                weight    <= sum_all;
                weight_x3 <= {1'b0, sum_all} + {sum_all, 1'b0};
                cot_neg   <= shift_c_neg;
                z0_neg    <= shift_b_neg;
                cot_rem   <= {3'b000, shift_c[4:2]};
                cot_bits  <= {shift_c[1:0], 10'd0};
                z0_rem    <= {5'd0, shift_b[4]};
                z0_bits   <= {shift_b[3:0], 8'd0};
                step      <= 3'd1;
                if (empty) begin
                    ct_valid <= 1'b1;
                    ct_z0    <= 16'd0;
                    ct_cot   <= 16'd0;
                end else begin
                    running <= 1'b1;
                end
            end

            // quotient digits
            if (running & (step <= STEP_LAST)) begin
                step     <= step + 3'd1;
                cot_rem  <= cot_next;
                cot_bits <= {cot_bits[9:0], cot_digit};
                z0_rem   <= z0_next;
                z0_bits  <= {z0_bits[9:0], z0_digit};
            end

            // round and add the cell centre
            if (running & (step == STEP_FINAL)) begin
                running  <= 1'b0;
                ct_valid <= 1'b1;
                ct_cot   <= cot_base + cot_delta;
                ct_z0    <= z0_base + z0_delta;
            end

            if (ct_valid & ct_ready) begin
                ct_valid <= 1'b0;
            end
        end
    end

endmodule
