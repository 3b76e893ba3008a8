// ============================================================================
// czf_res_out.v : result register and output stream
// ============================================================================

module czf_res_out (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        rs_valid,
    output wire        rs_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0] rs_word,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg         res_valid,
    input  wire        res_ready,
    output wire [63:0] res_data,

    output reg         free_we,
    output reg  [1:0]  free_slot,
    output reg         res_pulse
);

    reg  [47:0] result_q;
    reg  [1:0]  take_slot;
    wire        take;

    // A word is taken only into an empty register, so res_ready reaches
    // nothing but the hold of res_valid and the transfer pulse.
    assign rs_ready = ~res_valid;
    assign take     = rs_valid & ~res_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
        end else if (res_valid) begin
            res_valid <= ~res_ready;
        end else begin
            res_valid <= rs_valid;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_q <= 48'd0;
        end else if (take) begin
            result_q <= rs_word[47:0];
        end
    end

    // reserved bits
    assign res_data = {16'd0, result_q};

    // slot release in order
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_slot <= 2'd0;
            free_we   <= 1'b0;
            free_slot <= 2'd0;
        end else begin
            free_we <= take;
            if (take) begin
                take_slot <= take_slot + 2'd1;
                free_slot <= take_slot;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_pulse <= 1'b0;
        end else begin
            res_pulse <= res_valid & res_ready;
        end
    end

endmodule
