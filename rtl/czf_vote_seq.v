// ============================================================================
// czf_vote_seq.v : candidate order and broadcast to the lanes
// ============================================================================

module czf_vote_seq #(
    parameter LANES = 8
) (
    input  wire                                clk,
    input  wire                                rst_centre_n,
    input  wire                                rst_col01_n,
    input  wire                                rst_col23_n,

    input  wire                                init_done,
    input  wire [3:0]                          slot_busy,
    input  wire [15:0]                         xf_count,
    input  wire [3:0]                          slot_done,

    output reg  [1:0]                          vs_slot,
    output wire [2:0]                          vs_index,
    input  wire [15:0]                         vs_s,
    input  wire [15:0]                         vs_zl,
    input  wire [15:0]                         vs_zr,
    input  wire [1:0]                          vs_sl,

    input  wire                                scan_req,
    output reg                                 scan_grant,

    output reg                                 voted_we,
    output reg  [1:0]                          voted_slot,

    output wire [3:0]                          bc_valid,
    output wire [63:0]                         bc_z,
    output wire [63:0]                         bc_s,
    output wire [7:0]                          bc_sl,
    output wire [7:0]                          bc_slot,
    output wire [4*(LANES == 4 ? 3 : 2)-1:0]   bc_step
);

    localparam STEP_BITS = (LANES == 4) ? 3 : 2;
    localparam LAST_STEP = 32 / LANES - 1;

    // Broadcast, lane V1 to V3 and the bank read and write stages.
    localparam FLIGHT = 6;

    reg  [3:0]           hit;
    reg                  right;
    reg  [STEP_BITS-1:0] step;
    reg  [3:0]           voted;
    reg  [FLIGHT-1:0]    flight;

    wire [3:0]           transformed;
    wire                 current;
    wire                 issue;
    wire                 last_step;
    wire                 complete;

    assign vs_index    = hit[2:0];
    assign transformed = xf_count[4*vs_slot +: 4];

    // A slot is served once per allocation. voted is cleared when the slot
    // is freed, so a slot still busy with an old track is not voted again.
    assign current   = slot_busy[vs_slot] & ~voted[vs_slot];
    assign issue     = init_done & ~scan_req & ~scan_grant & current & (hit < transformed);
    assign last_step = (step == LAST_STEP[STEP_BITS-1:0]);
    assign complete  = current & slot_done[vs_slot] & (hit == transformed) & ~(|flight);

    // candidate order
    always @(posedge clk or negedge rst_centre_n) begin
        if (!rst_centre_n) begin
            vs_slot <= 2'd0;
            hit     <= 4'd0;
            right   <= 1'b0;
            step    <= {STEP_BITS{1'b0}};
        end else if (complete) begin
            vs_slot <= vs_slot + 2'd1;
            hit     <= 4'd0;
            right   <= 1'b0;
            step    <= {STEP_BITS{1'b0}};
        end else if (issue) begin
            step <= step + 1'b1;
            if (last_step) begin
                right <= ~right;
                if (right) begin
                    hit <= hit + 4'd1;
                end
            end
        end
    end

    // slot flags
    always @(posedge clk or negedge rst_centre_n) begin
        if (!rst_centre_n) begin
            voted <= 4'd0;
        end else begin
            voted <= (voted & slot_busy) | ({3'd0, complete} << vs_slot);
        end
    end

    // votes in flight
    always @(posedge clk or negedge rst_centre_n) begin
        if (!rst_centre_n) begin
            flight <= {FLIGHT{1'b0}};
        end else begin
            flight <= {flight[FLIGHT-2:0], issue};
        end
    end

    always @(posedge clk or negedge rst_centre_n) begin
        if (!rst_centre_n) begin
            voted_we   <= 1'b0;
            voted_slot <= 2'd0;
        end else begin
            voted_we   <= complete;
            voted_slot <= vs_slot;
        end
    end

    // bank hand-over to the scan
    // A vote broadcast four or more cycles ago has left port B and the write
    // stage before the first scan read, so only the newer ones are waited for.
    always @(posedge clk or negedge rst_centre_n) begin
        if (!rst_centre_n) begin
            scan_grant <= 1'b0;
        end else begin
            scan_grant <= scan_req & ~(|flight[2:0]);
        end
    end

    // centre broadcast register
    reg                  hit_valid;
    reg  [15:0]          hit_z;
    reg  [15:0]          hit_s;
    reg  [1:0]           hit_sl;
    reg  [1:0]           hit_slot;
    reg  [STEP_BITS-1:0] hit_step;

    always @(posedge clk or negedge rst_centre_n) begin
        if (!rst_centre_n) begin
            hit_valid <= 1'b0;
            hit_z     <= 16'd0;
            hit_s     <= 16'd0;
            hit_sl    <= 2'd0;
            hit_slot  <= 2'd0;
            hit_step  <= {STEP_BITS{1'b0}};
        end else begin
            hit_valid <= issue;
            hit_z     <= right ? vs_zr : vs_zl;
            hit_s     <= vs_s;
            hit_sl    <= vs_sl;
            hit_slot  <= vs_slot;
            hit_step  <= step;
        end
    end

    // copy per bank column
    genvar col;

    generate
        for (col = 0; col < 4; col = col + 1) begin : g_col
            wire                 col_rst_n;
            reg                  valid_q;
            reg  [15:0]          z_q;
            reg  [15:0]          s_q;
            reg  [1:0]           sl_q;
            reg  [1:0]           slot_q;
            reg  [STEP_BITS-1:0] step_q;

            if (col < 2) begin : g_west
                assign col_rst_n = rst_col01_n;
            end else begin : g_east
                assign col_rst_n = rst_col23_n;
            end

            always @(posedge clk or negedge col_rst_n) begin
                if (!col_rst_n) begin
                    valid_q <= 1'b0;
                    z_q     <= 16'd0;
                    s_q     <= 16'd0;
                    sl_q    <= 2'd0;
                    slot_q  <= 2'd0;
                    step_q  <= {STEP_BITS{1'b0}};
                end else begin
                    valid_q <= hit_valid;
                    z_q     <= hit_z;
                    s_q     <= hit_s;
                    sl_q    <= hit_sl;
                    slot_q  <= hit_slot;
                    step_q  <= hit_step;
                end
            end

            assign bc_valid[col]                         = valid_q;
            assign bc_z[16*col+15:16*col]                = z_q;
            assign bc_s[16*col+15:16*col]                = s_q;
            assign bc_sl[2*col+1:2*col]                  = sl_q;
            assign bc_slot[2*col+1:2*col]                = slot_q;
            assign bc_step[STEP_BITS*col +: STEP_BITS]   = step_q;
        end
    endgenerate

endmodule
