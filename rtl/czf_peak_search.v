// ============================================================================
// czf_peak_search.v : memory clear, row scan and peak capture
// ============================================================================

module czf_peak_search (
    input  wire         clk,
    input  wire         rst_centre_n,
    input  wire         rst_col01_n,
    input  wire         rst_col23_n,

    input  wire         voted_we,
    input  wire [1:0]   voted_slot,

    output reg          scan_req,
    input  wire         scan_grant,
    output reg          init_done,

    output wire [3:0]   sc_read,
    output wire [3:0]   sc_clear,
    output wire [31:0]  sc_addr,
    input  wire [127:0] rd_q,

    output reg          pk_valid,
    input  wire         pk_ready,
    output reg  [1:0]   pk_slot,
    output reg  [2:0]   pk_count,
    output reg  [4:0]   pk_col,
    output reg  [5:0]   pk_bin,
    output reg  [26:0]  pk_nbr
);

    localparam S_INIT_REQ  = 3'd0;
    localparam S_INIT_RUN  = 3'd1;
    localparam S_INIT_WAIT = 3'd2;
    localparam S_IDLE      = 3'd3;
    localparam S_SCAN_REQ  = 3'd4;
    localparam S_SCAN_RUN  = 3'd5;
    localparam S_SCAN_WAIT = 3'd6;

    // The request falls this many issues before the last one. Votes resumed
    // then reach port B just after the last scan read.
    localparam RELEASE = 8'd4;

    // count window of a row, neighbours outside the histogram read zero
    function automatic [8:0] window;
        input [95:0] row;
        input [4:0]  col;
        reg   [101:0] padded;
        begin
            padded = {3'd0, row, 3'd0};
            window = padded[3*col +: 9];
        end
    endfunction

    // index of the lowest set bit
    function automatic [2:0] lowest;
        input [7:0] bits;
        integer     n;
        begin
            lowest = 3'd0;
            for (n = 7; n >= 0; n = n - 1) begin
                if (bits[n]) begin
                    lowest = n[2:0];
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    reg  [2:0]  state;
    reg  [7:0]  count;
    reg  [1:0]  scan_slot;
    reg  [3:0]  voted;
    reg         out_go;

    reg         iss_read;
    reg         iss_clear;
    reg         iss_last;
    reg  [7:0]  iss_addr;
    reg  [5:1]  tag_read;
    reg  [5:1]  tag_last;

    wire        init_phase;
    wire        requesting;
    wire        issuing;
    wire        start;
    wire [7:0]  last;

    assign init_phase = (state == S_INIT_REQ) | (state == S_INIT_RUN);
    assign requesting = (state == S_INIT_REQ) | (state == S_SCAN_REQ);
    assign issuing    = (state == S_INIT_RUN) | (state == S_SCAN_RUN) | (requesting & scan_grant);
    assign start      = (state == S_IDLE) & voted[scan_slot] & ~pk_valid;
    assign last       = init_phase ? 8'd255 : 8'd63;

    always @(posedge clk or negedge rst_centre_n) begin
        if (!rst_centre_n) begin
            state <= S_INIT_REQ;
        end else begin
            case (state)
                S_INIT_REQ:  if (scan_grant)               state <= S_INIT_RUN;
                S_INIT_RUN:  if (count == last)            state <= S_INIT_WAIT;
                S_INIT_WAIT: if (tag_last[3])              state <= S_IDLE;
                S_IDLE:      if (start)                    state <= S_SCAN_REQ;
                S_SCAN_REQ:  if (scan_grant)               state <= S_SCAN_RUN;
                S_SCAN_RUN:  if (count == last)            state <= S_SCAN_WAIT;
                S_SCAN_WAIT: if (out_go)                   state <= S_IDLE;
                default:                                   state <= S_IDLE;
            endcase
        end
    end

    always @(posedge clk or negedge rst_centre_n) begin
        if (!rst_centre_n) begin
            count <= 8'd0;
        end else if (issuing) begin
            count <= (count == last) ? 8'd0 : count + 8'd1;
        end
    end

    always @(posedge clk or negedge rst_centre_n) begin
        if (!rst_centre_n) begin
            scan_req <= 1'b0;
        end else if (issuing & (count == last - RELEASE)) begin
            scan_req <= 1'b0;
        end else if ((state == S_INIT_REQ) | start) begin
            scan_req <= 1'b1;
        end
    end

    // The last clear is written three edges after its issue.
    always @(posedge clk or negedge rst_centre_n) begin
        if (!rst_centre_n) begin
            init_done <= 1'b0;
        end else if ((state == S_INIT_WAIT) & tag_last[3]) begin
            init_done <= 1'b1;
        end
    end

    // voted slots, scanned in order
    always @(posedge clk or negedge rst_centre_n) begin
        if (!rst_centre_n) begin
            voted <= 4'd0;
        end else begin
            voted <= (voted | ({3'd0, voted_we} << voted_slot)) & ~({3'd0, start} << scan_slot);
        end
    end

    always @(posedge clk or negedge rst_centre_n) begin
        if (!rst_centre_n) begin
            scan_slot <= 2'd0;
        end else if (out_go) begin
            scan_slot <= scan_slot + 2'd1;
        end
    end

    // issue and row tags
    always @(posedge clk or negedge rst_centre_n) begin
        if (!rst_centre_n) begin
            iss_read  <= 1'b0;
            iss_clear <= 1'b0;
            iss_last  <= 1'b0;
            iss_addr  <= 8'd0;
            tag_read  <= 5'd0;
            tag_last  <= 5'd0;
        end else begin
            iss_read  <= issuing & ~init_phase;
            iss_clear <= issuing & init_phase;
            iss_last  <= issuing & (count == last);
            iss_addr  <= init_phase ? count : {scan_slot, count[5:0]};
            tag_read  <= {tag_read[4:1], iss_read};
            tag_last  <= {tag_last[4:1], iss_last};
        end
    end

    // ------------------------------------------------------------------------
    // Bank columns
    // ------------------------------------------------------------------------

    wire [23:0] col_counts [0:3];
    wire [2:0]  col_best   [0:3];
    wire [2:0]  col_index  [0:3];

    genvar col;
    genvar k;

    generate
        for (col = 0; col < 4; col = col + 1) begin : g_col
            wire        col_rst_n;
            wire [15:0] north;
            wire [15:0] south;
            wire [7:0]  ge1;
            wire [7:0]  ge2;
            wire [7:0]  ge3;
            wire [7:0]  ge4;
            wire [23:0] counts;
            wire [3:0]  any;
            wire [2:0]  best;
            wire [7:0]  match;
            wire [2:0]  index;

            reg         read_q;
            reg         clear_q;
            reg  [7:0]  addr_q;
            reg  [23:0] counts_q;
            reg  [2:0]  best_q;
            reg  [2:0]  index_q;

            if (col < 2) begin : g_west
                assign col_rst_n = rst_col01_n;
            end else begin : g_east
                assign col_rst_n = rst_col23_n;
            end

            // scan address copy
            always @(posedge clk or negedge col_rst_n) begin
                if (!col_rst_n) begin
                    read_q  <= 1'b0;
                    clear_q <= 1'b0;
                    addr_q  <= 8'd0;
                end else begin
                    read_q  <= iss_read;
                    clear_q <= iss_clear;
                    addr_q  <= iss_addr;
                end
            end

            assign sc_read[col]             = read_q;
            assign sc_clear[col]            = clear_q;
            assign sc_addr[8*col+7:8*col]   = addr_q;

            // cell k = 2j + p is column 8j + 2 col + p, bank 2 col + p, cell j
            assign north = rd_q[32*col+15:32*col];
            assign south = rd_q[32*col+31:32*col+16];

            for (k = 0; k < 8; k = k + 1) begin : g_cell
                wire [3:0] mask;

                assign mask = (k % 2 == 1) ? south[4*(k/2)+3:4*(k/2)] : north[4*(k/2)+3:4*(k/2)];

                // superlayer count as a thermometer and in binary
                assign ge1[k] = |mask;
                assign ge2[k] = (mask[0] & mask[1]) | (mask[0] & mask[2]) | (mask[0] & mask[3]) | (mask[1] & mask[2]) | (mask[1] & mask[3]) | (mask[2] & mask[3]);
                assign ge3[k] = (mask[0] & mask[1] & mask[2]) | (mask[0] & mask[1] & mask[3]) | (mask[0] & mask[2] & mask[3]) | (mask[1] & mask[2] & mask[3]);
                assign ge4[k] = &mask;

                assign counts[3*k+2:3*k] = {ge4[k], ge2[k] & ~ge4[k], (ge1[k] & ~ge2[k]) | (ge3[k] & ~ge4[k])};

                assign match[k] = (ge1[k] | ~any[0]) & (ge2[k] | ~any[1]) & (ge3[k] | ~any[2]) & (ge4[k] | ~any[3]);
            end

            // best cell, lowest column on a tie
            assign any   = {|ge4, |ge3, |ge2, |ge1};
            assign best  = {any[3], any[1] & ~any[3], (any[0] & ~any[1]) | (any[2] & ~any[3])};
            assign index = lowest(match);

            always @(posedge clk or negedge col_rst_n) begin
                if (!col_rst_n) begin
                    counts_q <= 24'd0;
                    best_q   <= 3'd0;
                    index_q  <= 3'd0;
                end else begin
                    counts_q <= counts;
                    best_q   <= best;
                    index_q  <= index;
                end
            end

            assign col_counts[col] = counts_q;
            assign col_best[col]   = best_q;
            assign col_index[col]  = index_q;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Centre gather
    // ------------------------------------------------------------------------

    reg  [23:0] ctr_counts [0:3];
    reg  [2:0]  ctr_best   [0:3];
    reg  [2:0]  ctr_index  [0:3];

    integer i;

    always @(posedge clk or negedge rst_centre_n) begin
        if (!rst_centre_n) begin
            for (i = 0; i < 4; i = i + 1) begin
                ctr_counts[i] <= 24'd0;
                ctr_best[i]   <= 3'd0;
                ctr_index[i]  <= 3'd0;
            end
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                ctr_counts[i] <= col_counts[i];
                ctr_best[i]   <= col_best[i];
                ctr_index[i]  <= col_index[i];
            end
        end
    end

    // row in column order
    wire [95:0] row;
    wire [4:0]  col_num [0:3];
    wire [7:0]  key     [0:3];

    genvar c;

    generate
        for (c = 0; c < 32; c = c + 1) begin : g_row
            assign row[3*c+2:3*c] = ctr_counts[(c % 8) / 2][3*(2*(c / 8) + c % 2)+2:3*(2*(c / 8) + c % 2)];
        end

        for (col = 0; col < 4; col = col + 1) begin : g_key
            assign col_num[col] = {ctr_index[col][2:1], col[1:0], ctr_index[col][0]};
            assign key[col]     = {ctr_best[col], ~col_num[col]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Running best
    // ------------------------------------------------------------------------

    reg  [2:0]  best_cnt;
    reg  [4:0]  best_col;
    reg  [5:0]  best_bin;
    reg  [5:0]  fin_row;
    reg  [95:0] prev_row;
    reg  [95:0] cap_above;
    reg  [95:0] cap_peak;
    reg  [8:0]  cap_below;
    reg         pending;

    // Keys are distinct across columns, so exactly one column wins the row.
    // Every comparison runs in parallel to keep the stage shallow.
    wire [7:0]  key_run;
    wire [3:0]  beats_run;
    wire [3:0]  row_win;
    wire [3:0]  take;
    wire        update;
    wire [2:0]  new_cnt;
    wire [4:0]  new_col;

    assign key_run = {best_cnt, ~best_col};

    generate
        for (col = 0; col < 4; col = col + 1) begin : g_win
            assign beats_run[col] = key[col] > key_run;
            assign row_win[col]   = ((col == 0) | (key[col] > key[0])) &
                                    ((col == 1) | (key[col] > key[1])) &
                                    ((col == 2) | (key[col] > key[2])) &
                                    ((col == 3) | (key[col] > key[3]));
            assign take[col]      = tag_read[5] & row_win[col] & beats_run[col];
        end
    endgenerate

    assign update  = |take;
    assign new_cnt = ({3{take[0]}} & ctr_best[0]) | ({3{take[1]}} & ctr_best[1]) | ({3{take[2]}} & ctr_best[2]) | ({3{take[3]}} & ctr_best[3]);
    assign new_col = ({5{take[0]}} & col_num[0]) | ({5{take[1]}} & col_num[1]) | ({5{take[2]}} & col_num[2]) | ({5{take[3]}} & col_num[3]);

    // The row above a new best is the previous row, and the row below is
    // taken from the next row as a window around the best column.
    always @(posedge clk or negedge rst_centre_n) begin
        if (!rst_centre_n) begin
            best_cnt  <= 3'd0;
            best_col  <= 5'd0;
            best_bin  <= 6'd0;
            fin_row   <= 6'd0;
            prev_row  <= 96'd0;
            cap_above <= 96'd0;
            cap_peak  <= 96'd0;
            cap_below <= 9'd0;
            pending   <= 1'b0;
        end else if (start) begin
            best_cnt  <= 3'd0;
            best_col  <= 5'd0;
            best_bin  <= 6'd0;
            fin_row   <= 6'd0;
            prev_row  <= 96'd0;
            cap_above <= 96'd0;
            cap_peak  <= 96'd0;
            cap_below <= 9'd0;
            pending   <= 1'b0;
        end else if (tag_read[5]) begin
            fin_row  <= fin_row + 6'd1;
            prev_row <= row;
            if (update) begin
                best_cnt  <= new_cnt;
                best_col  <= new_col;
                best_bin  <= fin_row;
                cap_above <= prev_row;
                cap_peak  <= row;
                cap_below <= 9'd0;
                pending   <= 1'b1;
            end else if (pending) begin
                cap_below <= window(row, best_col);
                pending   <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Peak output
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_centre_n) begin
        if (!rst_centre_n) begin
            out_go <= 1'b0;
        end else begin
            out_go <= tag_read[5] & tag_last[5];
        end
    end

    always @(posedge clk or negedge rst_centre_n) begin
        if (!rst_centre_n) begin
            pk_valid <= 1'b0;
            pk_slot  <= 2'd0;
            pk_count <= 3'd0;
            pk_col   <= 5'd0;
            pk_bin   <= 6'd0;
            pk_nbr   <= 27'd0;
        end else if (out_go) begin
            pk_valid <= 1'b1;
            pk_slot  <= scan_slot;
            pk_count <= best_cnt;
            pk_col   <= best_col;
            pk_bin   <= best_bin;
            pk_nbr   <= {cap_below, window(cap_peak, best_col), window(cap_above, best_col)};
        end else if (pk_ready) begin
            pk_valid <= 1'b0;
        end
    end

endmodule
