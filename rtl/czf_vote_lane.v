// ============================================================================
// czf_vote_lane.v : vote z0, bin and word address
// ============================================================================

module czf_vote_lane #(
    parameter LANES = 8,
    parameter LANE  = 0
) (
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire                         scan_en,

    input  wire                         in_valid,
    input  wire [15:0]                  in_z,
    input  wire [15:0]                  in_s,
    input  wire [1:0]                   in_sl,
    input  wire [1:0]                   in_slot,
    input  wire [(LANES == 4 ? 2 : 1):0] in_step,

    output reg  [8/LANES-1:0]           vt_valid,
    output reg  [7:0]                   vt_addr,
    output reg  [3:0]                   vt_bit
);

    localparam BANKS     = 8 / LANES;
    localparam STEP_BITS = (LANES == 4) ? 3 : 2;

    wire gclk;
    wire active;

    reg                   v1_valid;
    reg  [15:0]           v1_z;
    reg  [15:0]           v1_s;
    reg  [1:0]            v1_sl;
    reg  [1:0]            v1_slot;
    reg  [STEP_BITS-1:0]  v1_step;

    reg                   v2_valid;
    reg  [15:0]           v2_shift;
    reg  signed [16:0]    v2_zb;
    reg  [1:0]            v2_sl;
    reg  [1:0]            v2_slot;
    reg  [1:0]            v2_j;
    reg  [BANKS-1:0]      v2_banks;

    // lane clock gate
    assign active = in_valid | v1_valid | v2_valid | (|vt_valid);

    czf_clock_gate lane_gate (
        .clk     (clk),
        .enable  (active),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // V1 broadcast register
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            v1_valid <= 1'b0;
            v1_z     <= 16'd0;
            v1_s     <= 16'd0;
            v1_sl    <= 2'd0;
            v1_slot  <= 2'd0;
            v1_step  <= {STEP_BITS{1'b0}};
        end else begin
            v1_valid <= in_valid;
            v1_z     <= in_z;
            v1_s     <= in_s;
            v1_sl    <= in_sl;
            v1_slot  <= in_slot;
            v1_step  <= in_step;
        end
    end

    // column of this step
    // Column c = 8j + bank sits in bank c mod 8 at cell j. With four lanes
    // the low step bit picks the bank of the pair.
    wire [1:0]        j;
    wire [2:0]        bank;
    wire [BANKS-1:0]  banks;
    wire [4:0]        column;
    wire signed [5:0] weight;

    generate
        if (LANES == 4) begin : g_pair
            assign j     = v1_step[2:1];
            assign bank  = {LANE[1:0], v1_step[0]};
            assign banks = {v1_step[0], ~v1_step[0]};
        end else begin : g_single
            assign j     = v1_step;
            assign bank  = LANE[2:0];
            assign banks = 1'b1;
        end
    endgenerate

    assign column = {j, bank};

    // 2c - 31, as {~c[4], c[3:0], 1} in two's complement
    assign weight = $signed({~column[4], column[3:0], 1'b1});

    // floor(s (2c - 31) / 32) fits in 16 bits
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [20:0] product;
    /* verilator lint_on UNUSEDSIGNAL */

    assign product = $signed(v1_s) * weight;

    // V2 product
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            v2_valid   <= 1'b0;
            v2_shift   <= 16'd0;
            v2_zb      <= 17'sd0;
            v2_sl      <= 2'd0;
            v2_slot    <= 2'd0;
            v2_j       <= 2'd0;
            v2_banks   <= {BANKS{1'b0}};
        end else begin
            v2_valid   <= v1_valid;
            v2_shift   <= product[20:5];
            v2_zb      <= $signed({v1_z[15], v1_z}) + 17'sd4096;
            v2_sl      <= v1_sl;
            v2_slot    <= v1_slot;
            v2_j       <= j;
            v2_banks   <= banks;
        end
    end

    // V3 z0, bin and address
    // z0 + 4096 = z + 4096 - floor(s (2c - 31) / 32), in range below 8192.
    wire in_range;

    // The low bits only carry into the bin.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] offset_z0;
    /* verilator lint_on UNUSEDSIGNAL */

    assign offset_z0 = {v2_zb[16], v2_zb} - {{2{v2_shift[15]}}, v2_shift};
    assign in_range  = (offset_z0[17:13] == 5'd0);

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            vt_valid <= {BANKS{1'b0}};
            vt_addr  <= 8'd0;
            vt_bit   <= 4'd0;
        end else begin
            vt_valid <= v2_banks & {BANKS{v2_valid & in_range}};
            vt_addr  <= {v2_slot, offset_z0[12:7]};
            vt_bit   <= {v2_j, v2_sl};
        end
    end

endmodule
