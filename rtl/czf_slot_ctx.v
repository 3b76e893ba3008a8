// ============================================================================
// czf_slot_ctx.v : slot states, headers and hit contexts
// ============================================================================

module czf_slot_ctx (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         hdr_we,
    input  wire [1:0]   hdr_slot,
    input  wire [7:0]   hdr_id,
    input  wire [11:0]  hdr_phi0,
    input  wire [11:0]  hdr_curv,

    input  wire         end_we,
    input  wire [1:0]   end_slot,
    input  wire [3:0]   end_hits,

    input  wire         xf_we,
    input  wire [1:0]   xf_slot,
    input  wire [2:0]   xf_index,
    input  wire [15:0]  xf_s,
    input  wire [15:0]  xf_zl,
    input  wire [15:0]  xf_zr,
    input  wire [1:0]   xf_sl,

    input  wire         free_we,
    input  wire [1:0]   free_slot,

    output wire [3:0]   slot_busy,
    output wire [15:0]  xf_count,
    output wire [3:0]   slot_done,

    input  wire [1:0]   raw_slot,
    output wire [11:0]  ctx_phi0,
    output wire [11:0]  ctx_curv,

    input  wire [1:0]   vs_slot,
    input  wire [2:0]   vs_index,
    output wire [15:0]  vs_s,
    output wire [15:0]  vs_zl,
    output wire [15:0]  vs_zr,
    output wire [1:0]   vs_sl,

    input  wire [1:0]   rf_slot,
    output wire [127:0] rf_s,
    output wire [127:0] rf_zl,
    output wire [127:0] rf_zr,
    output wire [15:0]  rf_sl,
    output wire [7:0]   rf_valid,
    output wire [7:0]   rf_id
);

    localparam HIT_WIDTH = 50;

    genvar slot;
    genvar hit;

    // hit word: s, zL, zR, superlayer
    wire [HIT_WIDTH-1:0] hit_word  [0:31];
    wire [31:0]          header    [0:3];
    wire [7:0]           hit_valid [0:3];
    wire [HIT_WIDTH-1:0] xf_word;

    assign xf_word = {xf_s, xf_zl, xf_zr, xf_sl};

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
            wire header_write;
            wire slot_end;
            wire slot_xf;
            wire slot_free;
            wire header_clk;
            reg  [31:0] header_q;
            reg         busy;
            reg         end_seen;
            reg  [3:0]  hit_total;
            reg  [3:0]  done_count;

            assign header_write = hdr_we & (hdr_slot == slot);
            assign slot_end     = end_we & (end_slot == slot);
            assign slot_xf      = xf_we & (xf_slot == slot);
            assign slot_free    = free_we & (free_slot == slot);

            // header
            czf_clock_gate header_gate (
                .clk     (clk),
                .enable  (header_write),
                .scan_en (scan_en),
                .gclk    (header_clk)
            );

            always @(posedge header_clk or negedge rst_n) begin
                if (!rst_n) begin
                    header_q <= 32'd0;
                end else begin
                    header_q <= {hdr_curv, hdr_phi0, hdr_id};
                end
            end

            // state
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    busy <= 1'b0;
                end else if (header_write) begin
                    busy <= 1'b1;
                end else if (slot_free) begin
                    busy <= 1'b0;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    end_seen  <= 1'b0;
                    hit_total <= 4'd0;
                end else if (slot_end) begin
                    end_seen  <= 1'b1;
                    hit_total <= end_hits;
                end else if (header_write || slot_free) begin
                    end_seen  <= 1'b0;
                    hit_total <= 4'd0;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    done_count <= 4'd0;
                end else if (header_write || slot_free) begin
                    done_count <= 4'd0;
                end else if (slot_xf) begin
                    done_count <= done_count + 4'd1;
                end
            end

            assign header[slot]              = header_q;
            assign slot_busy[slot]           = busy;
            assign xf_count[4*slot+3:4*slot] = done_count;
            assign slot_done[slot]           = end_seen & (done_count == hit_total);

            // hits
            for (hit = 0; hit < 8; hit = hit + 1) begin : g_hit
                wire hit_write;
                wire hit_clk;
                reg  valid_q;
                reg  [HIT_WIDTH-1:0] word_q;

                assign hit_write = slot_xf & (xf_index == hit);

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        valid_q <= 1'b0;
                    end else if (hit_write) begin
                        valid_q <= 1'b1;
                    end else if (header_write || slot_free) begin
                        valid_q <= 1'b0;
                    end
                end

                czf_clock_gate hit_gate (
                    .clk     (clk),
                    .enable  (hit_write),
                    .scan_en (scan_en),
                    .gclk    (hit_clk)
                );

                always @(posedge hit_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        word_q <= {HIT_WIDTH{1'b0}};
                    end else begin
                        word_q <= xf_word;
                    end
                end

                assign hit_valid[slot][hit] = valid_q;
                assign hit_word[8*slot+hit] = word_q;
            end
        end
    endgenerate

    // transform read
    assign ctx_phi0 = header[raw_slot][19:8];
    assign ctx_curv = header[raw_slot][31:20];

    // vote read
    wire [HIT_WIDTH-1:0] vs_word;

    assign vs_word = hit_word[{vs_slot, vs_index}];
    assign vs_s    = vs_word[49:34];
    assign vs_zl   = vs_word[33:18];
    assign vs_zr   = vs_word[17:2];
    assign vs_sl   = vs_word[1:0];

    // refit read
    generate
        for (hit = 0; hit < 8; hit = hit + 1) begin : g_refit
            localparam [2:0] HIT_INDEX = hit;

            wire [HIT_WIDTH-1:0] rf_word;

            assign rf_word = hit_word[{rf_slot, HIT_INDEX}];

            assign rf_s[16*hit+15:16*hit]  = rf_word[49:34];
            assign rf_zl[16*hit+15:16*hit] = rf_word[33:18];
            assign rf_zr[16*hit+15:16*hit] = rf_word[17:2];
            assign rf_sl[2*hit+1:2*hit]    = rf_word[1:0];
        end
    endgenerate

    assign rf_valid = hit_valid[rf_slot];
    assign rf_id    = header[rf_slot][7:0];

endmodule
