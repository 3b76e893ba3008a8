// ============================================================================
// caulk_zf.v : Caulk-ZF top, reset distribution and unit wiring
// ============================================================================

module caulk_zf #(
    parameter LANES = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cfg_clk,
    input  wire        cfg_rst_n,

    input  wire        trk_valid,
    output wire        trk_ready,
    input  wire        trk_last,
    input  wire [31:0] trk_data,

    output wire        res_valid,
    input  wire        res_ready,
    output wire [63:0] res_data,

    input  wire        cfg_req,
    input  wire        cfg_we,
    input  wire [11:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ack,
    output wire [31:0] cfg_rdata,

    input  wire        test_mode,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0] scan_out
);

    // Scan chains are stitched by the flow.
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------------
    // Reset distribution
    // ------------------------------------------------------------------------

    wire clk_sync_rst_n;
    wire cfg_sync_rst_n;
    wire rst_west_n;
    wire rst_col01_n;
    wire rst_centre_n;
    wire rst_col23_n;
    wire rst_cfg_n;

    czf_reset_sync clk_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .sync_rst_n (clk_sync_rst_n)
    );

    // distribution stages, zone order west, col01, centre, col23
    // The four chains are equal logic. Keep stops synthesis from merging
    // them, because each chain is placed along the way to its own zone.
    wire [3:0] zone_stage_n;

    genvar zone;

    generate
        for (zone = 0; zone < 4; zone = zone + 1) begin : g_reset_zone
            reg stage1;
            reg stage2;

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    stage1 <= 1'b0;
                end else begin
                    stage1 <= clk_sync_rst_n;
                end
            end

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    stage2 <= 1'b0;
                end else begin
                    stage2 <= stage1;
                end
            end

            assign zone_stage_n[zone] = stage2;
        end
    endgenerate

    // test bypass after the last stage
    // In test mode the pin drives every zone, so no scan flip-flop drives a
    // reset during shift.
    assign rst_west_n   = test_mode ? rst_n : zone_stage_n[0];
    assign rst_col01_n  = test_mode ? rst_n : zone_stage_n[1];
    assign rst_centre_n = test_mode ? rst_n : zone_stage_n[2];
    assign rst_col23_n  = test_mode ? rst_n : zone_stage_n[3];

    czf_reset_sync cfg_reset_sync (
        .clk        (cfg_clk),
        .rst_n      (cfg_rst_n),
        .sync_rst_n (cfg_sync_rst_n)
    );

    assign rst_cfg_n = test_mode ? cfg_rst_n : cfg_sync_rst_n;

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    wire        port_req;
    wire        port_we;
    wire [11:0] port_addr;
    wire [31:0] port_wdata;
    wire        port_ack;
    wire [31:0] port_rdata;

    wire        ctl_enable;
    wire        lt_we;
    wire        lt_re;
    wire [5:0]  lt_addr;
    wire [31:0] lt_wdata;
    wire [31:0] lt_rdata;

    wire        init_done;
    wire        busy;
    wire [3:0]  slot_busy;
    wire        hdr_we;
    wire        drop_pulse;
    wire        res_pulse;

    czf_cfg_port cfg_port (
        .cfg_clk    (cfg_clk),
        .cfg_rst_n  (rst_cfg_n),
        .clk_rst_n  (rst_n),
        .cfg_req    (cfg_req),
        .cfg_we     (cfg_we),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_ack    (cfg_ack),
        .cfg_rdata  (cfg_rdata),
        .port_req   (port_req),
        .port_we    (port_we),
        .port_addr  (port_addr),
        .port_wdata (port_wdata),
        .port_ack   (port_ack),
        .port_rdata (port_rdata)
    );

    czf_cfg_regs cfg_regs (
        .clk        (clk),
        .rst_n      (rst_west_n),
        .port_req   (port_req),
        .port_we    (port_we),
        .port_addr  (port_addr),
        .port_wdata (port_wdata),
        .port_ack   (port_ack),
        .port_rdata (port_rdata),
        .init_done  (init_done),
        .busy       (busy),
        .slot_busy  (slot_busy),
        .hdr_we     (hdr_we),
        .res_pulse  (res_pulse),
        .drop_pulse (drop_pulse),
        .ctl_enable (ctl_enable),
        .lt_we      (lt_we),
        .lt_re      (lt_re),
        .lt_addr    (lt_addr),
        .lt_wdata   (lt_wdata),
        .lt_rdata   (lt_rdata)
    );

    // ------------------------------------------------------------------------
    // Track input, slot context, layer table and transform
    // ------------------------------------------------------------------------

    wire [1:0]   hdr_slot;
    wire [7:0]   hdr_id;
    wire [11:0]  hdr_phi0;
    wire [11:0]  hdr_curv;
    wire         end_we;
    wire [1:0]   end_slot;
    wire [3:0]   end_hits;
    wire         raw_valid;
    wire         raw_ready;
    wire [1:0]   raw_slot;
    wire [2:0]   raw_index;
    wire [3:0]   raw_layer;
    wire [9:0]   raw_wire;
    wire [8:0]   raw_drift;

    wire         xf_we;
    wire [1:0]   xf_slot;
    wire [2:0]   xf_index;
    wire [15:0]  xf_s;
    wire [15:0]  xf_zl;
    wire [15:0]  xf_zr;
    wire [1:0]   xf_sl;

    wire [15:0]  xf_count;
    wire [3:0]   slot_done;
    wire [11:0]  ctx_phi0;
    wire [11:0]  ctx_curv;
    wire [1:0]   vs_slot;
    wire [2:0]   vs_index;
    wire [15:0]  vs_s;
    wire [15:0]  vs_zl;
    wire [15:0]  vs_zr;
    wire [1:0]   vs_sl;
    wire [1:0]   rf_slot;
    wire [127:0] rf_s;
    wire [127:0] rf_zl;
    wire [127:0] rf_zr;
    wire [15:0]  rf_sl;
    wire [7:0]   rf_valid;
    wire [7:0]   rf_id;

    wire [15:0]  lc_s0;
    wire [15:0]  lc_ks;
    wire [15:0]  lc_w0;
    wire [15:0]  lc_wp;
    wire [15:0]  lc_kp;
    wire [15:0]  lc_kz;
    wire [15:0]  lc_kd;

    wire         free_we;
    wire [1:0]   free_slot;

    czf_trk_in trk_in (
        .clk        (clk),
        .rst_n      (rst_centre_n),
        .trk_valid  (trk_valid),
        .trk_ready  (trk_ready),
        .trk_last   (trk_last),
        .trk_data   (trk_data),
        .init_done  (init_done),
        .ctl_enable (ctl_enable),
        .slot_busy  (slot_busy),
        .hdr_we     (hdr_we),
        .hdr_slot   (hdr_slot),
        .hdr_id     (hdr_id),
        .hdr_phi0   (hdr_phi0),
        .hdr_curv   (hdr_curv),
        .end_we     (end_we),
        .end_slot   (end_slot),
        .end_hits   (end_hits),
        .raw_valid  (raw_valid),
        .raw_ready  (raw_ready),
        .raw_slot   (raw_slot),
        .raw_index  (raw_index),
        .raw_layer  (raw_layer),
        .raw_wire   (raw_wire),
        .raw_drift  (raw_drift),
        .drop_pulse (drop_pulse),
        .busy       (busy)
    );

    czf_slot_ctx slot_ctx (
        .clk       (clk),
        .rst_n     (rst_centre_n),
        .scan_en   (scan_en),
        .hdr_we    (hdr_we),
        .hdr_slot  (hdr_slot),
        .hdr_id    (hdr_id),
        .hdr_phi0  (hdr_phi0),
        .hdr_curv  (hdr_curv),
        .end_we    (end_we),
        .end_slot  (end_slot),
        .end_hits  (end_hits),
        .xf_we     (xf_we),
        .xf_slot   (xf_slot),
        .xf_index  (xf_index),
        .xf_s      (xf_s),
        .xf_zl     (xf_zl),
        .xf_zr     (xf_zr),
        .xf_sl     (xf_sl),
        .free_we   (free_we),
        .free_slot (free_slot),
        .slot_busy (slot_busy),
        .xf_count  (xf_count),
        .slot_done (slot_done),
        .raw_slot  (raw_slot),
        .ctx_phi0  (ctx_phi0),
        .ctx_curv  (ctx_curv),
        .vs_slot   (vs_slot),
        .vs_index  (vs_index),
        .vs_s      (vs_s),
        .vs_zl     (vs_zl),
        .vs_zr     (vs_zr),
        .vs_sl     (vs_sl),
        .rf_slot   (rf_slot),
        .rf_s      (rf_s),
        .rf_zl     (rf_zl),
        .rf_zr     (rf_zr),
        .rf_sl     (rf_sl),
        .rf_valid  (rf_valid),
        .rf_id     (rf_id)
    );

    czf_layer_table layer_table (
        .clk       (clk),
        .rst_n     (rst_centre_n),
        .scan_en   (scan_en),
        .lt_we     (lt_we),
        .lt_re     (lt_re),
        .lt_addr   (lt_addr),
        .lt_wdata  (lt_wdata),
        .lt_rdata  (lt_rdata),
        .raw_valid (raw_valid),
        .raw_ready (raw_ready),
        .raw_layer (raw_layer),
        .lc_s0     (lc_s0),
        .lc_ks     (lc_ks),
        .lc_w0     (lc_w0),
        .lc_wp     (lc_wp),
        .lc_kp     (lc_kp),
        .lc_kz     (lc_kz),
        .lc_kd     (lc_kd)
    );

    czf_hit_xform hit_xform (
        .clk       (clk),
        .rst_n     (rst_centre_n),
        .raw_valid (raw_valid),
        .raw_ready (raw_ready),
        .raw_slot  (raw_slot),
        .raw_index (raw_index),
        .raw_layer (raw_layer),
        .raw_wire  (raw_wire),
        .raw_drift (raw_drift),
        .ctx_phi0  (ctx_phi0),
        .ctx_curv  (ctx_curv),
        .lc_s0     (lc_s0),
        .lc_ks     (lc_ks),
        .lc_w0     (lc_w0),
        .lc_wp     (lc_wp),
        .lc_kp     (lc_kp),
        .lc_kz     (lc_kz),
        .lc_kd     (lc_kd),
        .xf_we     (xf_we),
        .xf_slot   (xf_slot),
        .xf_index  (xf_index),
        .xf_s      (xf_s),
        .xf_zl     (xf_zl),
        .xf_zr     (xf_zr),
        .xf_sl     (xf_sl)
    );

    // ------------------------------------------------------------------------
    // Vote sequencer, lanes and banks
    // ------------------------------------------------------------------------

    localparam STEP_BITS = (LANES == 4) ? 3 : 2;
    localparam BANKS_PER_LANE = 8 / LANES;

    wire                     scan_req;
    wire                     scan_grant;
    wire                     voted_we;
    wire [1:0]               voted_slot;

    wire [3:0]               bc_valid;
    wire [63:0]              bc_z;
    wire [63:0]              bc_s;
    wire [7:0]               bc_sl;
    wire [7:0]               bc_slot;
    wire [4*STEP_BITS-1:0]   bc_step;

    wire [7:0]               vt_valid;
    wire [8*LANES-1:0]       vt_addr;
    wire [4*LANES-1:0]       vt_bit;

    wire [3:0]               sc_read;
    wire [3:0]               sc_clear;
    wire [31:0]              sc_addr;
    wire [127:0]             bank_rd_q;

    czf_vote_seq #(
        .LANES (LANES)
    ) vote_seq (
        .clk          (clk),
        .rst_centre_n (rst_centre_n),
        .rst_col01_n  (rst_col01_n),
        .rst_col23_n  (rst_col23_n),
        .init_done    (init_done),
        .slot_busy    (slot_busy),
        .xf_count     (xf_count),
        .slot_done    (slot_done),
        .vs_slot      (vs_slot),
        .vs_index     (vs_index),
        .vs_s         (vs_s),
        .vs_zl        (vs_zl),
        .vs_zr        (vs_zr),
        .vs_sl        (vs_sl),
        .scan_req     (scan_req),
        .scan_grant   (scan_grant),
        .voted_we     (voted_we),
        .voted_slot   (voted_slot),
        .bc_valid     (bc_valid),
        .bc_z         (bc_z),
        .bc_s         (bc_s),
        .bc_sl        (bc_sl),
        .bc_slot      (bc_slot),
        .bc_step      (bc_step)
    );

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            // bank column of this lane
            localparam COLUMN = lane * BANKS_PER_LANE / 2;

            wire lane_rst_n;

            if (COLUMN < 2) begin : g_west
                assign lane_rst_n = rst_col01_n;
            end else begin : g_east
                assign lane_rst_n = rst_col23_n;
            end

            czf_vote_lane #(
                .LANES (LANES),
                .LANE  (lane)
            ) vote_lane (
                .clk      (clk),
                .rst_n    (lane_rst_n),
                .scan_en  (scan_en),
                .in_valid (bc_valid[COLUMN]),
                .in_z     (bc_z[16*COLUMN +: 16]),
                .in_s     (bc_s[16*COLUMN +: 16]),
                .in_sl    (bc_sl[2*COLUMN +: 2]),
                .in_slot  (bc_slot[2*COLUMN +: 2]),
                .in_step  (bc_step[STEP_BITS*COLUMN +: STEP_BITS]),
                .vt_valid (vt_valid[BANKS_PER_LANE*lane +: BANKS_PER_LANE]),
                .vt_addr  (vt_addr[8*lane +: 8]),
                .vt_bit   (vt_bit[4*lane +: 4])
            );
        end
    endgenerate

    genvar bank;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            localparam LANE = bank / BANKS_PER_LANE;

            wire        bank_rst_n;
            wire        mem_rd_en;
            wire [7:0]  mem_rd_addr;
            wire [15:0] mem_rd_data;
            wire        mem_wr_en;
            wire [7:0]  mem_wr_addr;
            wire [15:0] mem_wr_data;

            if (bank < 4) begin : g_west
                assign bank_rst_n = rst_col01_n;
            end else begin : g_east
                assign bank_rst_n = rst_col23_n;
            end

            czf_bank_ctrl bank_ctrl (
                .clk         (clk),
                .rst_n       (bank_rst_n),
                .vt_valid    (vt_valid[bank]),
                .vt_addr     (vt_addr[8*LANE +: 8]),
                .vt_bit      (vt_bit[4*LANE +: 4]),
                .sc_read     (sc_read[bank / 2]),
                .sc_clear    (sc_clear[bank / 2]),
                .sc_addr     (sc_addr[8*(bank / 2) +: 8]),
                .mem_rd_en   (mem_rd_en),
                .mem_rd_addr (mem_rd_addr),
                .mem_rd_data (mem_rd_data),
                .mem_wr_en   (mem_wr_en),
                .mem_wr_addr (mem_wr_addr),
                .mem_wr_data (mem_wr_data),
                .rd_q        (bank_rd_q[16*bank +: 16])
            );

            czf_sram_2p256x16 sram (
                .clk     (clk),
                .wr_en   (mem_wr_en),
                .wr_addr (mem_wr_addr),
                .wr_data (mem_wr_data),
                .rd_en   (mem_rd_en),
                .rd_addr (mem_rd_addr),
                .rd_data (mem_rd_data)
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Peak search, centroid, refit and result output
    // ------------------------------------------------------------------------

    wire         pk_valid;
    wire         pk_ready;
    wire [1:0]   pk_slot;
    wire [2:0]   pk_count;
    wire [4:0]   pk_col;
    wire [5:0]   pk_bin;
    wire [26:0]  pk_nbr;

    wire         ct_valid;
    wire         ct_ready;
    wire [1:0]   ct_slot;
    wire [2:0]   ct_count;
    wire [15:0]  ct_z0;
    wire [15:0]  ct_cot;

    wire         rs_valid;
    wire         rs_ready;
    wire [63:0]  rs_word;

    czf_peak_search peak_search (
        .clk          (clk),
        .rst_centre_n (rst_centre_n),
        .rst_col01_n  (rst_col01_n),
        .rst_col23_n  (rst_col23_n),
        .voted_we     (voted_we),
        .voted_slot   (voted_slot),
        .scan_req     (scan_req),
        .scan_grant   (scan_grant),
        .init_done    (init_done),
        .sc_read      (sc_read),
        .sc_clear     (sc_clear),
        .sc_addr      (sc_addr),
        .rd_q         (bank_rd_q),
        .pk_valid     (pk_valid),
        .pk_ready     (pk_ready),
        .pk_slot      (pk_slot),
        .pk_count     (pk_count),
        .pk_col       (pk_col),
        .pk_bin       (pk_bin),
        .pk_nbr       (pk_nbr)
    );

    czf_centroid centroid (
        .clk      (clk),
        .rst_n    (rst_centre_n),
        .scan_en  (scan_en),
        .pk_valid (pk_valid),
        .pk_ready (pk_ready),
        .pk_slot  (pk_slot),
        .pk_count (pk_count),
        .pk_col   (pk_col),
        .pk_bin   (pk_bin),
        .pk_nbr   (pk_nbr),
        .ct_valid (ct_valid),
        .ct_ready (ct_ready),
        .ct_slot  (ct_slot),
        .ct_count (ct_count),
        .ct_z0    (ct_z0),
        .ct_cot   (ct_cot)
    );

    czf_refit refit (
        .clk      (clk),
        .rst_n    (rst_centre_n),
        .scan_en  (scan_en),
        .ct_valid (ct_valid),
        .ct_ready (ct_ready),
        .ct_slot  (ct_slot),
        .ct_count (ct_count),
        .ct_z0    (ct_z0),
        .ct_cot   (ct_cot),
        .rf_slot  (rf_slot),
        .rf_s     (rf_s),
        .rf_zl    (rf_zl),
        .rf_zr    (rf_zr),
        .rf_sl    (rf_sl),
        .rf_valid (rf_valid),
        .rf_id    (rf_id),
        .rs_valid (rs_valid),
        .rs_ready (rs_ready),
        .rs_word  (rs_word)
    );

    czf_res_out res_out (
        .clk       (clk),
        .rst_n     (rst_centre_n),
        .rs_valid  (rs_valid),
        .rs_ready  (rs_ready),
        .rs_word   (rs_word),
        .res_valid (res_valid),
        .res_ready (res_ready),
        .res_data  (res_data),
        .free_we   (free_we),
        .free_slot (free_slot),
        .res_pulse (res_pulse)
    );

endmodule
