// =============================================================================
// count_cells.v : flip-flop models of the kit for Verilator
// =============================================================================

// The kit's flip-flops are edge tables (ihp_dff_r) that Verilator does not
// clock, so they are replaced by these. The kit's clock gate and logic
// cells are used as they are.

`timescale 1ns / 10ps

module sg13g2_dfrbp_1 (output reg Q, output wire Q_N, input wire CLK, input wire D, input wire RESET_B);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
  assign Q_N = ~Q;
endmodule

module sg13g2_dfrbp_2 (output reg Q, output wire Q_N, input wire CLK, input wire D, input wire RESET_B);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
  assign Q_N = ~Q;
endmodule

module sg13g2_dfrbpq_1 (output reg Q, input wire CLK, input wire D, input wire RESET_B);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
endmodule

module sg13g2_dfrbpq_2 (output reg Q, input wire CLK, input wire D, input wire RESET_B);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
endmodule

module sg13g2_sdfrbp_1 (output reg Q, output wire Q_N, input wire CLK, input wire D, input wire RESET_B,
                        input wire SCD, input wire SCE);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
  assign Q_N = ~Q;
endmodule

module sg13g2_sdfrbp_2 (output reg Q, output wire Q_N, input wire CLK, input wire D, input wire RESET_B,
                        input wire SCD, input wire SCE);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
  assign Q_N = ~Q;
endmodule

module sg13g2_sdfrbpq_1 (output reg Q, input wire CLK, input wire D, input wire RESET_B,
                         input wire SCD, input wire SCE);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
endmodule

module sg13g2_sdfrbpq_2 (output reg Q, input wire CLK, input wire D, input wire RESET_B,
                         input wire SCD, input wire SCE);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
endmodule
