// ============================================================================
// czf_bank_ctrl.v : bank port select, read register and write-back
// ============================================================================

module czf_bank_ctrl (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        vt_valid,
    input  wire [7:0]  vt_addr,
    input  wire [3:0]  vt_bit,

    input  wire        sc_read,
    input  wire        sc_clear,
    input  wire [7:0]  sc_addr,

    output wire        mem_rd_en,
    output wire [7:0]  mem_rd_addr,
    input  wire [15:0] mem_rd_data,
    output wire        mem_wr_en,
    output wire [7:0]  mem_wr_addr,
    output wire [15:0] mem_wr_data,

    output reg  [15:0] rd_q
);

    reg         r_valid;
    reg  [7:0]  r_addr;
    reg  [3:0]  r_bit;

    reg         wr_en_q;
    reg  [7:0]  wr_addr_q;
    reg  [15:0] wr_mask_q;
    reg         fwd_sel_q;
    reg  [15:0] fwd_q;

    reg         wb1_valid;
    reg  [7:0]  wb1_addr;
    reg  [15:0] wb1_data;

    wire        scan_entry;
    wire        hit_new;
    wire        hit_old;
    wire [15:0] fwd_word;
    wire [15:0] merged;

    // port B
    assign mem_rd_en   = vt_valid | sc_read;
    assign mem_rd_addr = sc_read ? sc_addr : vt_addr;

    // vote read stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r_valid <= 1'b0;
            r_addr  <= 8'd0;
            r_bit   <= 4'd0;
        end else begin
            r_valid <= vt_valid;
            r_addr  <= vt_addr;
            r_bit   <= vt_bit;
        end
    end

    // Nothing but this register may follow DOUT, because clock to DOUT
    // leaves about 1.3 ns of the cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_q <= 16'd0;
        end else begin
            rd_q <= mem_rd_data;
        end
    end

    // forwarding select, one cycle ahead
    // The read in the read stage misses the write now at port A and the one
    // registered in wb1, so the newest matching one is chosen here and the
    // write-back cycle keeps only one mux and one OR.
    assign hit_new  = wr_en_q & (wr_addr_q == r_addr);
    assign hit_old  = wb1_valid & (wb1_addr == r_addr);
    assign fwd_word = hit_new ? mem_wr_data : wb1_data;

    // write stage
    // A scan read or the initial clear writes zero one cycle after its read.
    assign scan_entry = sc_read | sc_clear;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en_q   <= 1'b0;
            wr_addr_q <= 8'd0;
            wr_mask_q <= 16'd0;
            fwd_sel_q <= 1'b0;
            fwd_q     <= 16'd0;
        end else if (scan_entry) begin
            wr_en_q   <= 1'b1;
            wr_addr_q <= sc_addr;
            wr_mask_q <= 16'd0;
            fwd_sel_q <= 1'b1;
            fwd_q     <= 16'd0;
        end else begin
            wr_en_q   <= r_valid;
            wr_addr_q <= r_addr;
            wr_mask_q <= 16'd1 << r_bit;
            fwd_sel_q <= hit_new | hit_old;
            fwd_q     <= fwd_word;
        end
    end

    // port A
    assign merged      = fwd_sel_q ? fwd_q : rd_q;
    assign mem_wr_en   = wr_en_q;
    assign mem_wr_addr = wr_addr_q;
    assign mem_wr_data = merged | wr_mask_q;

    // last port A write
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wb1_valid <= 1'b0;
            wb1_addr  <= 8'd0;
            wb1_data  <= 16'd0;
        end else begin
            wb1_valid <= wr_en_q;
            wb1_addr  <= wr_addr_q;
            wb1_data  <= mem_wr_data;
        end
    end

endmodule
