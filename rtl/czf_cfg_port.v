// ============================================================================
// czf_cfg_port.v : register port front end on cfg_clk
// ============================================================================

module czf_cfg_port (
    input  wire        cfg_clk,
    input  wire        cfg_rst_n,
    input  wire        clk_rst_n,

    input  wire        cfg_req,
    input  wire        cfg_we,
    input  wire [11:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output reg         cfg_ack,
    output reg  [31:0] cfg_rdata,

    output reg         port_req,
    output reg         port_we,
    output reg  [11:0] port_addr,
    output reg  [31:0] port_wdata,
    input  wire        port_ack,
    input  wire [31:0] port_rdata
);

    reg  request;
    wire ack_sync;
    wire clk_ready;
    wire start;
    wire done;

    // acknowledge from clk
    // Resets to 1, so after cfg_rst_n no transfer starts before the real
    // state of the clk side has been seen.
    czf_sync #(
        .RESET_VALUE (1'b1)
    ) ack_sync_inst (
        .clk      (cfg_clk),
        .rst_n    (cfg_rst_n),
        .data_in  (port_ack),
        .data_out (ack_sync)
    );

    // clk domain out of reset
    // An acknowledge is taken only while this is high. A transfer that the
    // clk side finished just before rst_n is then performed again after the
    // reset, so no acknowledge rises while the clk domain is in reset.
    czf_reset_sync clk_ready_sync (
        .clk        (cfg_clk),
        .rst_n      (clk_rst_n),
        .sync_rst_n (clk_ready)
    );

    // request capture
    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            request <= 1'b0;
        end else begin
            request <= cfg_req;
        end
    end

    assign start = request & ~cfg_ack & ~port_req & ~ack_sync;
    assign done  = port_req & ack_sync & clk_ready;

    // held request words
    // No reset, so cfg_rst_n cannot change them under the clk side.
    always @(posedge cfg_clk) begin
        if (start) begin
            port_we    <= cfg_we;
            port_addr  <= cfg_addr;
            port_wdata <= cfg_wdata;
        end
    end

    // internal request, dropped once its acknowledge is back
    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            port_req <= 1'b0;
        end else if (start) begin
            port_req <= 1'b1;
        end else if (done) begin
            port_req <= 1'b0;
        end
    end

    // acknowledge and read data
    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            cfg_ack <= 1'b0;
        end else if (done) begin
            cfg_ack <= 1'b1;
        end else if (!request) begin
            cfg_ack <= 1'b0;
        end
    end

    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            cfg_rdata <= 32'd0;
        end else if (done) begin
            cfg_rdata <= port_rdata;
        end
    end

endmodule
