// ============================================================================
// czf_trk_in.v : track input buffer, parser and raw hit queue
// ============================================================================

module czf_trk_in (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        trk_valid,
    output reg         trk_ready,
    input  wire        trk_last,
    input  wire [31:0] trk_data,

    input  wire        init_done,
    input  wire        ctl_enable,
    input  wire [3:0]  slot_busy,

    output wire        hdr_we,
    output wire [1:0]  hdr_slot,
    output wire [7:0]  hdr_id,
    output wire [11:0] hdr_phi0,
    output wire [11:0] hdr_curv,

    output wire        end_we,
    output wire [1:0]  end_slot,
    output wire [3:0]  end_hits,

    output wire        raw_valid,
    input  wire        raw_ready,
    output wire [1:0]  raw_slot,
    output wire [2:0]  raw_index,
    output wire [3:0]  raw_layer,
    output wire [9:0]  raw_wire,
    output wire [8:0]  raw_drift,

    output wire        drop_pulse,
    output wire        busy
);

    localparam QUEUE_DEPTH = 8;
    localparam HIT_WIDTH   = 28;

    genvar k;

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------

    reg  [32:0] buffer_head;
    reg  [32:0] buffer_tail;
    reg         head_valid;
    reg         tail_valid;
    wire        buffer_push;
    wire        buffer_pop;
    wire        tail_valid_next;
    wire        head_load;
    wire        tail_load;
    wire [32:0] beat_in;

    assign beat_in     = {trk_last, trk_data};
    assign buffer_push = trk_valid & trk_ready;

    assign head_load = buffer_pop | ~head_valid;
    assign tail_load = buffer_push & head_valid & ~buffer_pop;

    assign tail_valid_next = tail_valid ? ~buffer_pop : tail_load;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_head <= 33'd0;
        end else if (head_load) begin
            buffer_head <= tail_valid ? buffer_tail : beat_in;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_tail <= 33'd0;
        end else if (tail_load) begin
            buffer_tail <= beat_in;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
            trk_ready  <= 1'b0;
        end else begin
            head_valid <= tail_valid | buffer_push | (head_valid & ~buffer_pop);
            tail_valid <= tail_valid_next;
            trk_ready  <= init_done & ctl_enable & ~tail_valid_next;
        end
    end

    // ------------------------------------------------------------------------
    // Parser
    // ------------------------------------------------------------------------

    reg        in_track;
    reg  [1:0] alloc_slot;
    reg  [1:0] track_slot;
    reg  [3:0] hit_beats;
    reg  [3:0] hit_count;
    reg  [1:0] layer_hits [0:3];
    wire       head_last;
    wire [1:0] head_sl;
    wire       hit_room;
    wire       hit_drop;
    wire       hit_accept;
    wire       header_pop;
    wire       hit_pop;
    wire       queue_push;
    wire       queue_full;

    assign head_last = buffer_head[32];
    assign head_sl   = buffer_head[3:2];

    // drop rules
    assign hit_room   = (layer_hits[head_sl] != 2'd2);
    assign hit_drop   = (hit_beats == 4'd8) | ~hit_room;
    assign hit_accept = ~hit_drop;

    // a dropped hit leaves without queue room
    assign header_pop = head_valid & ~in_track & ~slot_busy[alloc_slot];
    assign hit_pop    = head_valid & in_track & (hit_drop | ~queue_full);
    assign buffer_pop = header_pop | hit_pop;
    assign queue_push = hit_pop & hit_accept;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_track   <= 1'b0;
            alloc_slot <= 2'd0;
            track_slot <= 2'd0;
        end else if (header_pop) begin
            in_track   <= ~head_last;
            alloc_slot <= alloc_slot + 2'd1;
            track_slot <= alloc_slot;
        end else if (hit_pop && head_last) begin
            in_track   <= 1'b0;
        end
    end

    // beats saturate at eight
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_beats <= 4'd0;
        end else if (header_pop) begin
            hit_beats <= 4'd0;
        end else if (hit_pop && hit_beats != 4'd8) begin
            hit_beats <= hit_beats + 4'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_count <= 4'd0;
        end else if (header_pop) begin
            hit_count <= 4'd0;
        end else if (queue_push) begin
            hit_count <= hit_count + 4'd1;
        end
    end

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_layer_hits
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    layer_hits[k] <= 2'd0;
                end else if (header_pop) begin
                    layer_hits[k] <= 2'd0;
                end else if (queue_push && head_sl == k) begin
                    layer_hits[k] <= layer_hits[k] + 2'd1;
                end
            end
        end
    endgenerate

    // header and end pulses
    assign hdr_we   = header_pop;
    assign hdr_slot = alloc_slot;
    assign hdr_id   = buffer_head[7:0];
    assign hdr_phi0 = buffer_head[19:8];
    assign hdr_curv = buffer_head[31:20];

    assign end_we   = buffer_pop & head_last;
    assign end_slot = in_track ? track_slot : alloc_slot;
    assign end_hits = in_track ? hit_count + {3'd0, hit_accept} : 4'd0;

    assign drop_pulse = hit_pop & hit_drop;

    // ------------------------------------------------------------------------
    // Raw hit queue
    // ------------------------------------------------------------------------

    // Entry 0 is the head, so the raw_* outputs come straight from flops.
    // Entries beyond the valid ones may take any value.
    reg  [HIT_WIDTH-1:0] queue_entry [0:QUEUE_DEPTH-1];
    reg  [QUEUE_DEPTH-1:0] queue_valid;
    wire [HIT_WIDTH-1:0] hit_in;
    wire                 queue_pop;
    wire [QUEUE_DEPTH-1:0] valid_above;

    assign hit_in     = {track_slot, hit_count[2:0], buffer_head[22:0]};
    assign queue_pop  = queue_valid[0] & raw_ready;
    assign queue_full = queue_valid[QUEUE_DEPTH-1];

    assign valid_above = {1'b0, queue_valid[QUEUE_DEPTH-1:1]};

    generate
        for (k = 0; k < QUEUE_DEPTH; k = k + 1) begin : g_queue
            wire entry_load;
            wire shift_in;

            assign entry_load = queue_pop | (queue_push & ~queue_valid[k]);
            assign shift_in   = queue_pop & valid_above[k];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    queue_entry[k] <= {HIT_WIDTH{1'b0}};
                end else if (entry_load) begin
                    if (shift_in) begin
                        queue_entry[k] <= queue_entry[(k+1) % QUEUE_DEPTH];
                    end else begin
                        queue_entry[k] <= hit_in;
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_valid <= {QUEUE_DEPTH{1'b0}};
        end else if (queue_pop && !queue_push) begin
            queue_valid <= {1'b0, queue_valid[QUEUE_DEPTH-1:1]};
        end else if (queue_push && !queue_pop) begin
            queue_valid <= {queue_valid[QUEUE_DEPTH-2:0], 1'b1};
        end
    end

    assign raw_valid = queue_valid[0];
    assign raw_slot  = queue_entry[0][27:26];
    assign raw_index = queue_entry[0][25:23];
    assign raw_drift = queue_entry[0][22:14];
    assign raw_wire  = queue_entry[0][13:4];
    assign raw_layer = queue_entry[0][3:0];

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    assign busy = head_valid | queue_valid[0] | (|slot_busy);

endmodule
