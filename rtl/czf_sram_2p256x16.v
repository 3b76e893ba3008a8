// ============================================================================
// czf_sram_2p256x16.v : histogram bank, port A write, port B read
// ============================================================================

module czf_sram_2p256x16 (
    input  wire        clk,

    input  wire        wr_en,
    input  wire [7:0]  wr_addr,
    input  wire [15:0] wr_data,

    input  wire        rd_en,
    input  wire [7:0]  rd_addr,
    output wire [15:0] rd_data
);

    // A_DOUT is never read because port A only writes.
    /* verilator lint_off PINCONNECTEMPTY */
    RM_IHPSG13_2P_256x16_c2_bm_bist sram (
        .A_CLK       (clk),
        .A_MEN       (wr_en),
        .A_WEN       (wr_en),
        .A_REN       (1'b0),
        .A_ADDR      (wr_addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        (16'hffff),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (16'd0),
        .A_BIST_BM   (16'd0),
        .B_CLK       (clk),
        .B_MEN       (rd_en),
        .B_WEN       (1'b0),
        .B_REN       (rd_en),
        .B_ADDR      (rd_addr),
        .B_DIN       (16'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (rd_data),
        .B_BM        (16'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (16'd0),
        .B_BIST_BM   (16'd0)
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
